import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path


class Failure(Exception):
    pass


# RESULTS
class Results:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def figure(self, name, value):
        if isinstance(value, float):
            value = f"{value:.4g}"
        print(f"FIGURE {name} {value}", flush=True)

    def note(self, text):
        print(f"note: {text}", flush=True)

    def check(self, ok, text):
        if ok:
            self.passed += 1
            print(f"PASS {text}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {text}", flush=True)
        return ok

    def fail(self, text):
        return self.check(False, text)

    def finish(self):
        # A run that judged nothing has not passed.
        if self.passed == 0 and self.failed == 0:
            self.fail(f"{self.name}: nothing was judged")
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed else 0


def main_guard(name, body):
    results = Results(name)
    try:
        body(results)
    except SystemExit as error:
        if error.code:
            results.fail(f"{name}: bad arguments")
    except Failure as error:
        results.fail(str(error))
    except Exception as error:
        results.fail(f"{name} stopped: {type(error).__name__}: {error}")
    sys.exit(results.finish())


def need(path, what="file"):
    if not path:
        raise Failure(f"missing {what}: none given")
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Failure(f"missing {what} {path}")
    return Path(path)


# TOOL RUNS
def run(command, log, timeout_s, cwd=None, env=None):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    with open(log, "w") as out:
        out.write("# " + " ".join(str(word) for word in command) + "\n")
        out.flush()
        process = subprocess.Popen([str(word) for word in command], stdout=out, stderr=subprocess.STDOUT,
                                   cwd=cwd, env=env, start_new_session=True)
        try:
            status = process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{Path(command[0]).name} timed out after {timeout_s} s, see {log}")
    seconds = time.time() - started
    return status, log.read_text(errors="replace"), seconds


# STRUCTURAL VERILOG
# Flat gate-level netlists as synthesis and the router write them: one level
# of hierarchy at most, named port connections, and assigns between bits.
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE)

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    length = len(text)
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise Failure(f"netlist: cannot read '{gap.strip()[:40]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if text[position:length].strip():
        raise Failure(f"netlist: cannot read '{text[position:].strip()[:40]}'")


def constant_bits(text):
    text = text.replace("_", "").replace(" ", "")
    if "'" not in text:
        value = int(text)
        return ["'1" if value >> i & 1 else "'0" for i in range(31, -1, -1)]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    width = int(size) if size else 32
    if base == "d":
        value = int(digits)
        bits = ["'1" if value >> i & 1 else "'0" for i in range(width - 1, -1, -1)]
        return bits
    per = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["'" + ("x" if digit != "z" else "z")] * per)
        else:
            value = int(digit, 16)
            bits.extend(["'1" if value >> i & 1 else "'0" for i in range(per - 1, -1, -1)])
    bits = bits[-width:]
    fill = bits[0] if bits and bits[0] in ("'x", "'z") else "'0"
    return [fill] * (width - len(bits)) + bits


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise Failure(f"{self.path}: unexpected end")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise Failure(f"{self.path}: expected '{expected}', found '{value}' at token {self.index}")
        self.index += 1
        return value

    def modules(self):
        result = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise Failure(f"{self.path}: parameters of {module.name} are not read")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif word in ("specify", "initial", "always"):
                raise Failure(f"{self.path}: {module.name} is not a gate-level netlist ({word})")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise Failure(f"{self.path}: bad declaration near {name}")

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            right = right[-len(left):] if len(right) > len(left) else ["'0"] * (len(left) - len(right)) + right
        module.assigns.extend(zip(left, right))

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                part = self.expression(module)
                if self.peek() == "{":
                    raise Failure(f"{self.path}: replication in a concatenation is not read")
                bits.extend(part)
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise Failure(f"{self.path}: bad concatenation")
        kind = self.items[self.index][0]
        self.take()
        if kind == "number":
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}[{i}]" for i in range(high, low + step, step)]
        return module.bits(word)


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = need(path, "netlist").read_text(errors="replace")
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise Failure(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


class Connectivity:
    """The driver of every bit in one module."""

    def __init__(self, module, modules, outputs=None):
        outputs = outputs or {}
        self.module = module
        self.modules = modules
        self.driver = {}
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        for instance in module.instances:
            child = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is not None:
                    child_bits = child.bits(pin)
                    is_output = child.direction.get(pin) == "output"
                    if is_output:
                        for offset, bit in enumerate(bits):
                            self.driver[bit] = (instance, child_bits[offset] if offset < len(child_bits) else pin)
                else:
                    if pin in outputs.get(instance.cell, OUTPUT_PINS):
                        for offset, bit in enumerate(bits):
                            name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                            self.driver[bit] = (instance, name)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit

    def source(self, bit):
        """The cell pin or port that drives a bit, after assigns."""
        bit = self.resolve(bit)
        if bit in self.driver:
            return self.driver[bit]
        return bit


# CELL KINDS (ASAP7 names)
def cell_kind(cell):
    if re.match(r"(DFF|SDF)", cell):
        return "flop"
    if re.match(r"(DHL|DLL)", cell):
        return "latch"
    if cell.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(BUF|HB\d|CKBUF)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "other"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return match.group(1) if match else None


# CELL MODELS
# The kit ships behavioural Verilog for the RVT cells only. The LVT and SLVT
# cells have the same function, so their modules are cut from the RVT text
# under their own names. The copy lives in build/ and is never committed.
# Every flop and latch output gets a delay of 0.1 ps in the copy. Without it a
# flop behind more clock buffers than its neighbour takes the neighbour's new
# value, and chains and pipelines shift two places in one edge. The delay
# stays under the 1 ps after which the benches look at outputs.
CLOCK_TO_Q_NS = 0.0001
FLOP_OUTPUT = re.compile(r"\bbuf\s*\((QN?),\s*(\w+)\);")
KIT_VERILOG_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                     "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                     "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
MODULE_TEXT = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.S | re.M)
PRIMITIVE_TEXT = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", re.S | re.M)


def cut_cell_models(cells, kit_dir, out_path):
    modules = {}
    primitives = {}
    for name in KIT_VERILOG_FILES:
        text = need(Path(kit_dir) / name, "cell model file").read_text(errors="replace")
        for match in MODULE_TEXT.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE_TEXT.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    wanted = sorted({cell for cell in cells if vt_of(cell) is not None})
    pieces = []
    missing = []
    for cell in wanted:
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        text = modules[base].replace(base, cell, 1)
        if cell_kind(cell) in ("flop", "latch"):
            text, outputs = FLOP_OUTPUT.subn(rf"assign #{CLOCK_TO_Q_NS} \1 = \2;", text)
            if outputs != 1:
                raise Failure(f"cannot find the output of the kit model of {cell}")
        pieces.append(text)
    if missing:
        raise Failure(f"no kit model for {', '.join(missing[:8])}")

    used = "\n".join(pieces)
    lines = ["`timescale 1ns/10fs", ""]
    lines += [text for name, text in sorted(primitives.items()) if re.search(rf"\b{name}\b", used)]
    lines += ["`celldefine"] + pieces + ["`endcelldefine", ""]
    Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    Path(out_path).write_text("\n\n".join(lines))
    return wanted


def netlist_cells(paths):
    cells = set()
    for module in read_netlists(paths).values():
        cells.update(instance.cell for instance in module.instances)
    return cells


# BENCH OUTPUT
def bench_verdict(log):
    """A bench run passes on its last line alone, with no failure before it."""
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    failed = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")
              or "assertion failed" in line.lower()]
    passed = bool(lines) and lines[-1] == "BENCH PASS"
    return passed and not failed, failed[:5]


def bench_figures(log):
    figures = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                raise Failure(f"cannot read '{line.strip()}'")
    return figures


MODEL_OUTPUT = re.compile(r"\boutput\s+(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)")
MODEL_MODULE = re.compile(r"\bmodule\s+(\w+)")


def model_outputs(paths):
    """Output port names of behavioural macro models, by module."""
    outputs = {}
    for path in paths:
        text = need(path, "model").read_text(errors="replace")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for chunk in text.split("endmodule"):
            module = MODEL_MODULE.search(chunk)
            if module:
                outputs[module.group(1)] = set(MODEL_OUTPUT.findall(chunk))
    return outputs
