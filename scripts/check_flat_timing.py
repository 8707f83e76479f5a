#!/usr/bin/env python3
import argparse
import os
import re
from collections import defaultdict
from pathlib import Path

from check_common import OUTPUT_PINS, Connectivity, Failure, main_guard, need, read_netlists, run

# DRIVER CLASSES
TIE = "tie cell"
UNLOADED = "unloaded output"
BOUNDARY = "net across the partition boundary"
SLICE = "net of a slice copy"
TOP = "net of the top"
UNTIMED = {
    TIE: "it drives a constant",
    UNLOADED: "nothing reads its net",
}
EXAMPLES = 3


def counted(number, noun):
    plural = {"half": "halves"}.get(noun, noun + "s")
    return f"{number} {noun if number == 1 else plural}"


# ENGINE OUTPUT
SECTIONS = ("units", "annotation", "setup", "hold", "paths", "end")
UNREAD = {"paths"}
UNIT = re.compile(r"^\s*(\w+) 1(\w+)$")
FOUND = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
LISTED = re.compile(r"^ (\S+)$")
SLACK = re.compile(r"^(worst slack max|tns max|worst slack min) (-?\d+(?:\.\d+)?)$")
PARASITIC_WARNING = re.compile(r"^\[WARNING STA-(3192|3366)\] ")


def sections_of(log, corner):
    sections = {}
    current = None
    for line in log.splitlines():
        if line.startswith("[ERROR"):
            raise Failure(f"{corner}: the timing engine reported '{line.strip()}'")
        if line.startswith("FLAT "):
            current = line.split()[1]
            if current not in SECTIONS or current in sections:
                raise Failure(f"{corner}: unexpected section '{line.strip()}'")
            sections[current] = []
        elif current and line.strip():
            sections[current].append(line)
    for name in SECTIONS:
        if name not in sections:
            raise Failure(f"{corner}: no {name} section in the timing run's output")
    return sections


def parse(log, corner):
    sections = sections_of(log, corner)

    def unparsed(section, line):
        return Failure(f"{corner}: unparsed line in the {section} section: '{line.strip()}'")

    figures = {}
    for section in SECTIONS:
        if section in UNREAD:
            continue
        lists = {}
        listing = None
        for line in sections[section]:
            if PARASITIC_WARNING.match(line):
                continue
            if section == "units":
                match = UNIT.match(line)
                if not match:
                    raise unparsed(section, line)
                figures[f"unit_{match.group(1)}"] = match.group(2)
            elif section == "annotation":
                found = FOUND.match(line)
                listed = LISTED.match(line)
                if found:
                    listing = found.group(2)
                    lists[listing] = (int(found.group(1)), [])
                elif listed and listing:
                    lists[listing][1].append(listed.group(1).replace("\\", ""))
                else:
                    raise unparsed(section, line)
            elif section in ("setup", "hold"):
                match = SLACK.match(line)
                if not match or match.group(1) in figures:
                    raise unparsed(section, line)
                figures[match.group(1)] = float(match.group(2))
            else:
                raise unparsed(section, line)
        for kind, (count, pins) in lists.items():
            if count != len(pins):
                raise Failure(f"{corner}: {count} {kind} drivers reported, {len(pins)} listed")
            figures[kind] = pins

    if figures.get("unit_time") != "ps":
        raise Failure(f"{corner}: time unit is not ps")
    for key in ("unannotated", "partially unannotated"):
        if key not in figures:
            raise Failure(f"{corner}: no count of {key} drivers")
    for key in ("worst slack max", "tns max", "worst slack min"):
        if key not in figures:
            raise Failure(f"{corner}: no '{key}' in the results")
    return {
        "setup": figures["worst slack max"],
        "tns": figures["tns max"],
        "hold": figures["worst slack min"],
        "unannotated": figures["unannotated"],
        "partial": figures["partially unannotated"],
    }


# NET LOADS
class Level:
    """Drivers and readers of every bit of one module."""

    def __init__(self, module, modules):
        self.module = module
        self.connectivity = Connectivity(module, modules)
        self.instances = {instance.name: instance for instance in module.instances}
        self.readers = defaultdict(list)
        for instance in module.instances:
            child = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is None and pin in OUTPUT_PINS:
                    continue
                if child is not None and child.direction.get(pin) == "output":
                    continue
                for bit in bits:
                    self.readers[self.connectivity.resolve(bit)].append((instance, pin, child))
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.bits(port):
                    self.readers[self.connectivity.resolve(bit)].append((None, port, None))

    def driver_name(self, bit, prefix=""):
        source = self.connectivity.source(bit)
        if isinstance(source, tuple):
            return f"{prefix}{source[0].name}/{source[1]}"
        return f"{prefix}{source}"


def classify(pin, top, block, copies):
    words = pin.split("/")
    level = top
    if len(words) > 2 and words[0] in copies:
        level = block
        words = words[1:]
    instance = None
    cell = None
    bits = [words[0]]
    if len(words) > 1:
        instance = level.instances.get("/".join(words[:-1]))
        if instance is None:
            raise Failure(f"no instance for driver {pin} in the netlists")
        cell = instance.cell
        bits = instance.pins.get(words[-1], [])
    if cell and re.match(r"TIE(HI|LO)", cell):
        return TIE
    readers = [reader for bit in bits for reader in level.readers.get(level.connectivity.resolve(bit), [])
               if reader[:2] != (instance, words[-1])]
    if not readers:
        return UNLOADED
    if level is block and any(reader[0] is None for reader in readers):
        return BOUNDARY
    if level is top and any(reader[2] is block.module for reader in readers):
        return BOUNDARY
    return SLICE if level is block else TOP


# BOUNDARY HALVES
# The timing engine joins the two halves of a boundary net at the slice pin,
# but it counts the driver as annotated when either half is missing. Each
# half is therefore looked up in its own SPEF here.
def spef_pins(path, instances):
    """The slice pins named in one SPEF: instance pins of the given copies and ports."""
    names = {}
    pins = set()
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith("*I "):
                node = line.split()[1].replace("\\", "")
                owner, _, pin = node.rpartition(":")
                if owner in names:
                    pins.add((names[owner], pin))
            elif line.startswith("*P "):
                pins.add(("", line.split()[1].replace("\\", "")))
            elif not line.startswith("*D_NET") and line.startswith("*") and not pins:
                words = line.split()
                if len(words) == 2 and words[1].replace("\\", "") in instances:
                    names[words[0]] = words[1].replace("\\", "")
    return pins


def missing_halves(top, block, copies, top_spef, block_spef):
    top_pins = spef_pins(top_spef, set(copies))
    block_pins = spef_pins(block_spef, set())
    used = set(block.readers) | {block.connectivity.resolve(bit) for bit in block.connectivity.driver}
    missing = []
    crossings = 0
    for instance in top.module.instances:
        if instance.name not in copies:
            continue
        for pin, bits in instance.pins.items():
            child_bits = block.module.bits(pin)
            output = block.module.direction.get(pin) == "output"
            for offset, bit in enumerate(bits):
                if bit.startswith("'") or offset >= len(child_bits):
                    continue
                child_bit = child_bits[offset]
                if output:
                    driver = block.driver_name(child_bit, instance.name + "/")
                else:
                    driver = top.driver_name(bit)
                crossings += 1
                if (instance.name, child_bit) not in top_pins:
                    missing.append(("top", driver, f"{instance.name}/{child_bit}"))
                if block.connectivity.resolve(child_bit) in used and ("", child_bit) not in block_pins:
                    missing.append(("slice", driver, f"{instance.name}/{child_bit}"))
    return crossings, missing


def body(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True, help="OpenSTA or a tool that takes its commands")
    parser.add_argument("--script", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB,LIB,...")
    parser.add_argument("--reference", action="append", required=True, metavar="NAME=TSV",
                        help="the engine's reference register of each clock at this corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--min-setup-ps", type=float, help="least setup slack at every corner (default 0)")
    parser.add_argument("--min-hold-ps", type=float, help="least hold slack at every corner (default 0)")
    args = parser.parse_args()

    if not args.sta.strip():
        raise Failure("no timing tool given; it is set in the tools' make include")
    for option, bound in (("--min-setup-ps", args.min_setup_ps), ("--min-hold-ps", args.min_hold_ps)):
        if bound is not None and bound < 0:
            raise Failure(f"{option} {bound:g} is below the 0 ps that every corner must meet")
    inputs = [args.script, args.top_netlist, args.top_spef, args.block_netlist, args.block_spef, args.sdc]
    for path in inputs:
        need(path)
    corners = []
    for item in args.corner:
        name, libs = item.split("=", 1)
        libs = [lib for lib in libs.split(",") if lib]
        if not libs:
            raise Failure(f"corner {name} has no Liberty")
        for lib in libs:
            need(lib, "Liberty")
        corners.append((name, libs))

    references = {}
    for item in args.reference:
        name, path = item.split("=", 1)
        need(path, "reference registers")
        pins = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 4:
                raise Failure(f"{path}: unparsed line '{line}'")
            pins[fields[0]] = fields[1]
        for clock in ("clk_core", "clk_ring", "tck"):
            if clock not in pins:
                raise Failure(f"{path}: no reference register for {clock}")
        references[name] = " ".join(f"{clock} {{{pin}}}" for clock, pin in pins.items())
    for name, libs in corners:
        if name not in references:
            raise Failure(f"corner {name} has no reference registers")

    modules = read_netlists([args.top_netlist, args.block_netlist])
    if args.top not in modules:
        raise Failure(f"no module {args.top} in {args.top_netlist}")
    blocks = {instance.cell for instance in modules[args.top].instances if instance.name in args.instance}
    if len(blocks) != 1 or not blocks <= set(modules):
        raise Failure(f"the instances {', '.join(args.instance)} are not copies of one module of {args.block_netlist}")
    block_cells = sum(len(module.instances) for name, module in modules.items() if name != args.top)
    cells = len(modules[args.top].instances) + len(args.instance) * block_cells
    top = Level(modules[args.top], modules)
    block = Level(modules[blocks.pop()], modules)

    crossings, missing = missing_halves(top, block, args.instance, args.top_spef, args.block_spef)
    halves = counted(len(missing), "half")
    results.note(f"{crossings} nets cross into the slices, with {halves} missing from the SPEF files")

    work = Path(args.work).resolve()
    for name, libs in corners:
        environment = dict(os.environ,
                           FLAT_LIBS=" ".join(str(Path(lib).resolve()) for lib in libs),
                           FLAT_NETLISTS=f"{Path(args.top_netlist).resolve()} {Path(args.block_netlist).resolve()}",
                           FLAT_TOP=args.top,
                           FLAT_TOP_SPEF=str(Path(args.top_spef).resolve()),
                           FLAT_BLOCK_SPEF=str(Path(args.block_spef).resolve()),
                           FLAT_BLOCK_INSTANCES=" ".join(args.instance),
                           FLAT_SDC=str(Path(args.sdc).resolve()),
                           FLAT_REFERENCE=references[name],
                           SIGNOFF_MODE=args.mode)
        command = [args.sta, "-threads", str(args.threads), "-exit", str(Path(args.script).resolve())]
        status, log, seconds = run(command, work / f"{name}.log", args.timeout, cwd=work, env=environment)
        if status != 0:
            raise Failure(f"{name}: the timing run ended with {status}, see {work / (name + '.log')}")
        figures = parse(log, name)
        results.note(f"{name}: {cells} cells timed flat in {seconds:.0f} s")

        # DRIVERS WITHOUT PARASITICS
        classes = defaultdict(list)
        for pin in figures["unannotated"]:
            classes[classify(pin, top, block, args.instance)].append(pin)
        for pin in figures["partial"]:
            classes[classify(pin, top, block, args.instance) + " in part"].append(pin)
        for half, driver, crossing in missing:
            classes[f"{BOUNDARY} without its {half} half"].append(f"{driver} at {crossing}")
        timed = 0
        for kind, pins in sorted(classes.items(), key=lambda item: -len(item[1])):
            inside = [pin for pin in pins if pin.split("/")[0] in args.instance]
            outside = [pin for pin in pins if pin not in inside]
            examples = (outside[:1] + inside[:1] + outside[1:] + inside[1:])[:EXAMPLES]
            where = f"{len(outside)} at the top, {len(inside)} in the slice copies"
            if kind in UNTIMED:
                verdict = f"no timing because {UNTIMED[kind]}"
            else:
                verdict = "carries timing"
                timed += len(pins)
            results.note(f"{name}: {kind}: {counted(len(pins), 'driver')} ({where}), "
                         f"such as {', '.join(examples)}, {verdict}")

        results.figure(f"setup_slack_ps_{name}", figures["setup"])
        results.figure(f"setup_tns_ps_{name}", figures["tns"])
        results.figure(f"hold_slack_ps_{name}", figures["hold"])
        results.figure(f"unannotated_drivers_{name}", len(figures["unannotated"]))
        results.figure(f"timed_drivers_without_parasitics_{name}", timed)
        timed_kinds = "; ".join(f"{kind}: {', '.join(pins[:EXAMPLES])}" for kind, pins in classes.items()
                                if kind not in UNTIMED)
        verb = "carries" if timed == 1 else "carry"
        results.check(timed == 0, f"{name}: {counted(timed, 'driver')} {verb} timing without parasitics"
                      + (f" ({timed_kinds})" if timed else ""))
        for kind, bound in (("setup", args.min_setup_ps), ("hold", args.min_hold_ps)):
            least = f" (at least {bound:.2f} ps)" if bound is not None else ""
            results.check(figures[kind] >= (bound or 0), f"{name}: worst {kind} slack {figures[kind]} ps{least}")


if __name__ == "__main__":
    main_guard("check_flat_timing", body)
