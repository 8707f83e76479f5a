#!/usr/bin/env python3
import argparse
import fnmatch
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# The repair after placement also puts clock inverters (CKINVDC) on data nets
REPEATER = re.compile(r"^(BUF|INV|HB|CKINVDC)")
SEQUENTIAL = (("flop", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
              ("latch", re.compile(r"^(DHL|DLL)")),
              ("clock gate", re.compile(r"^ICG")))
MACRO = re.compile(r"^(fakeram|fakeregfile)")
REGISTER_KINDS = ("flop", "latch", "clock gate", "block", "macro")

# Pin roles by name, used only for masters that no LEF describes
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CLOCK_PINS = re.compile(r"^(CLK|clk)($|_)")

# DEF orientations as (xx, xy, yx, yy), applied about the placement point
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0)}

COLUMNS = ["port", "direction", "edge", "pin_x_um", "pin_y_um", "cell", "cell_master", "cell_x_um", "cell_y_um",
           "cell_um", "loads", "end_kind", "end_cell", "end_master", "end_x_um", "end_y_um", "end_um", "repeaters",
           "registers", "tree_repeaters", "groups"]


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def rotate(orientation, x, y, where):
    if orientation not in ORIENTATIONS:
        raise Failure(f"{where}: unknown orientation '{orientation}'")
    xx, xy, yx, yy = ORIENTATIONS[orientation]
    return xx * x + xy * y, yx * x + yy * y


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.block = False
        self.directions = {}
        self.uses = {}
        self.shapes = {}


def numbers(words, where):
    values = []
    for word in words:
        if word == ";":
            break
        try:
            values.append(float(word))
        except ValueError:
            raise Failure(f"{where}: expected a number, read '{word}'") from None
    return values


def read_lef(path, masters):
    if not Path(path).is_file():
        raise Failure(f"missing LEF {path}")
    master = None
    pin = None
    in_port = False
    in_obs = False
    in_properties = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            keyword = words[0]

            # Property definitions name MACRO as an object type
            if keyword == "PROPERTYDEFINITIONS":
                in_properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                in_properties = False
            elif in_properties:
                continue
            elif keyword == "MACRO" and master is None:
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif keyword == "END" and len(words) == 1:
                in_port = False
                in_obs = False
            elif keyword == "END" and pin is not None and words[1] == pin:
                pin = None
            elif keyword == "END" and words[1] == master.name:
                if master.size is None:
                    raise Failure(f"{where}: macro {master.name} has no SIZE")
                master = None
            elif keyword == "OBS":
                in_obs = True
            elif in_obs:
                continue
            elif keyword == "PIN":
                pin = words[1]
            elif pin is None:
                if keyword == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Failure(f"{where}: cannot read '{line.strip()}'")
                    master.size = (numbers([words[1]], where)[0], numbers([words[3]], where)[0])
                elif keyword == "ORIGIN":
                    origin = numbers(words[1:], where)
                    master.origin = (origin[0], origin[1])
                elif keyword == "CLASS":
                    master.block = words[1] == "BLOCK"
            elif keyword == "DIRECTION":
                master.directions[pin] = words[1]
            elif keyword == "USE":
                master.uses[pin] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif in_port and pin not in master.shapes and keyword in ("RECT", "POLYGON"):
                rest = words[3:] if words[1] == "MASK" else words[1:]
                values = numbers(rest, where)
                if len(values) < 4 or len(values) % 2:
                    raise Failure(f"{where}: cannot read '{line.strip()}'")
                xs, ys = values[0::2], values[1::2]
                master.shapes[pin] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    if master is not None:
        raise Failure(f"{path}: macro {master.name} has no END")


# DEF
class Component:
    def __init__(self, name, master, point, orientation):
        self.name = name
        self.master = master
        self.point = point
        self.orientation = orientation


class Port:
    def __init__(self, name, net, direction):
        self.name = name
        self.net = net
        self.direction = direction
        self.position = None
        self.edge = None


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.name = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.sections = set()


def statements(path, lines, section):
    """Token lists of a section's statements, each with its first line."""
    tokens = []
    first = None
    for number, line in lines:
        words = line.replace(";", " ; ").split()
        if words[:2] == ["END", section]:
            if tokens:
                raise Failure(f"{path}:{first}: statement without ';' before END {section}")
            return
        for word in words:
            if first is None:
                first = number
            if word == ";":
                yield first, tokens
                tokens = []
                first = None
            else:
                tokens.append(word)
    raise Failure(f"{path}: {section} has no END")


def placement(words, where):
    """The point and orientation of a PLACED, FIXED or COVER statement, or None."""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                raise Failure(f"{where}: cannot read the placement '{' '.join(words[index:index + 6])}'")
            return (int(words[index + 2]), int(words[index + 3])), words[index + 5]
    return None


def read_components(path, lines, design):
    for number, words in statements(path, lines, "COMPONENTS"):
        where = f"{path}:{number}"
        if len(words) < 3 or words[0] != "-":
            raise Failure(f"{where}: unparsed component statement '{' '.join(words[:6])}'")
        placed = placement(words, where)
        point, orientation = placed if placed else (None, None)
        design.components[words[1]] = Component(words[1], words[2], point, orientation)


def first_shape(words, where):
    """Centre of the pin's first shape in its own frame, in database units."""
    for index, word in enumerate(words):
        if word == "LAYER":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words[index:index + 12]))
            if len(points) < 2:
                raise Failure(f"{where}: cannot read the pin's first LAYER shape")
            (x1, y1), (x2, y2) = points[:2]
            return (int(x1) + int(x2)) / 2, (int(y1) + int(y2)) / 2
        if word == "POLYGON":
            end = words.index("+", index + 1) if "+" in words[index + 1:] else len(words)
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words[index:end]))
            if len(points) < 3:
                raise Failure(f"{where}: cannot read the pin's first POLYGON")
            xs = [int(x) for x, _ in points]
            ys = [int(y) for _, y in points]
            return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        if word == "VIA":
            return 0.0, 0.0
    return 0.0, 0.0


def read_pins(path, lines, design):
    for number, words in statements(path, lines, "PINS"):
        where = f"{path}:{number}"
        if len(words) < 2 or words[0] != "-":
            raise Failure(f"{where}: unparsed pin statement '{' '.join(words[:6])}'")
        options = {}
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] in ("NET", "DIRECTION", "USE") and index + 2 < len(words):
                options[words[index + 1]] = words[index + 2]
        if "SPECIAL" in words or options.get("USE", "SIGNAL") in ("POWER", "GROUND"):
            continue

        # Only the first port of a pin is measured
        if "PORT" in words:
            start = words.index("PORT")
            stop = words.index("PORT", start + 1) if "PORT" in words[start + 1:] else len(words)
            body = words[start:stop]
        else:
            body = words
        placed = placement(body, where)
        if placed is None:
            raise Failure(f"{where}: pin {plain(words[1])} has no placement")
        (x, y), orientation = placed
        dx, dy = rotate(orientation, *first_shape(body, where), where)
        port = Port(words[1], options.get("NET", words[1]), options.get("DIRECTION", "INPUT"))
        port.position = ((x + dx) / design.dbu, (y + dy) / design.dbu)
        design.ports[port.name] = port


def read_nets(path, lines, design):
    """Connections of each net. The wiring after them is skipped unread."""
    statement = None
    connecting = False
    for number, line in lines:
        stripped = line.strip()
        if stripped == "END NETS":
            if statement is not None:
                raise Failure(f"{path}:{number}: net statement without ';' before END NETS")
            return
        if not stripped:
            continue
        if statement is None:
            if not stripped.startswith("- "):
                raise Failure(f"{path}:{number}: unparsed net statement '{stripped[:60]}'")
            words = stripped.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
            statement = (words[1], number)
            design.nets[words[1]] = []
            connecting = True
            words = words[2:]
        elif connecting:
            words = stripped.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
        else:
            if stripped.endswith(";"):
                statement = None
            continue

        net, first = statement
        index = 0
        while connecting and index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index) if ")" in words[index:] else -1
                if close < index + 3:
                    raise Failure(f"{path}:{first}: unparsed net statement of {plain(net)} "
                                  f"at '{' '.join(words[index:index + 5])}'")
                if words[index + 1] == "*":
                    raise Failure(f"{path}:{first}: net {plain(net)} has a '*' connection, which is not read")
                design.nets[net].append((words[index + 1], words[index + 2]))
                index = close + 1
            elif word in ("+", ";"):
                connecting = False
            else:
                raise Failure(f"{path}:{first}: unparsed net statement of {plain(net)} at '{word}'")
        if words and words[-1] == ";":
            statement = None
    raise Failure(f"{path}: NETS has no END")


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"missing DEF {path}")
    design = Design()
    readers = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}
    with open(path, errors="replace") as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in readers and len(words) >= 2 and words[-1] == ";":
                if design.dbu is None or design.die is None:
                    raise Failure(f"{path}:{number}: {words[0]} before UNITS and DIEAREA")
                readers[words[0]](path, lines, design)
                design.sections.add(words[0])
            elif words[0] == "DESIGN" and len(words) >= 2:
                design.name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                if design.dbu is None:
                    raise Failure(f"{path}:{number}: DIEAREA before UNITS")
                values = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                xs, ys = values[0::2], values[1::2]
                design.die = tuple(value / design.dbu for value in (min(xs), min(ys), max(xs), max(ys)))
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design.sections:
            raise Failure(f"{path} has no {section} section")
    if not design.ports:
        raise Failure(f"{path} has no signal pins")
    return design


# CONNECTIVITY
class Netlist:
    def __init__(self, design, masters, blocks):
        self.design = design
        self.masters = masters
        self.blocks = blocks
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.net_of = {}
        self.pins = defaultdict(list)
        for net, connections in design.nets.items():
            undecided = []
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                self.pins[instance].append(pin)
                if instance == "PIN":
                    continue
                if instance not in design.components:
                    raise Failure(f"net {plain(net)} connects {plain(instance)}, which is not a component")
                role = self.role(instance, pin)
                if role == "output":
                    self.drivers[net].append((instance, pin))
                elif role == "input":
                    self.sinks[net].append((instance, pin))
                else:
                    undecided.append((instance, pin))

            # Without a LEF, a block pin drives its net when nothing else does
            if undecided and not self.drivers[net]:
                self.drivers[net].append(undecided.pop(0))
            self.sinks[net].extend(undecided)

    def master(self, instance):
        return self.masters.get(self.design.components[instance].master)

    def role(self, instance, pin):
        master = self.master(instance)
        if master is not None and pin in master.directions:
            return {"OUTPUT": "output", "INPUT": "input"}.get(master.directions[pin], "inout")
        if self.kind(instance) in ("block", "macro"):
            return "inout"
        return "output" if pin in OUTPUT_PINS else "input"

    def kind(self, instance):
        name = self.design.components[instance].master
        if MACRO.match(name):
            return "macro"
        master = self.masters.get(name)
        if name in self.blocks or (master is not None and master.block):
            return "block"
        for kind, pattern in SEQUENTIAL:
            if pattern.match(name):
                return kind
        if REPEATER.match(name):
            return "repeater"
        return "logic"

    def clock_pin(self, instance, pin):
        master = self.master(instance)
        if master is not None and master.uses.get(pin) == "CLOCK":
            return True
        return bool(CLOCK_PINS.match(pin))

    def repeater_input(self, instance):
        pins = [pin for pin in self.pins[instance] if self.role(instance, pin) == "input"]
        if len(pins) != 1:
            raise Failure(f"repeater {plain(instance)} has {len(pins)} connected inputs")
        return self.net_of[(instance, pins[0])]

    def repeater_outputs(self, instance):
        return [self.net_of[(instance, pin)] for pin in self.pins[instance] if self.role(instance, pin) == "output"]

    def position(self, instance, pin):
        component = self.design.components[instance]
        if component.point is None:
            raise Failure(f"component {plain(instance)} is not placed")
        dbu = self.design.dbu
        x, y = component.point[0] / dbu, component.point[1] / dbu
        if not self.masters:
            return x, y
        master = self.master(instance)
        if master is None:
            raise Failure(f"no LEF macro for {component.master} ({plain(instance)})")
        width, height = master.size
        if self.kind(instance) in ("block", "macro") and pin in master.shapes:
            shape = master.shapes[pin]
            local = (shape[0] + master.origin[0], shape[1] + master.origin[1])
        else:
            local = (width / 2, height / 2)
        where = f"component {plain(instance)}"
        corners = [rotate(component.orientation, cx, cy, where) for cx, cy in ((0, 0), (width, height))]
        dx, dy = rotate(component.orientation, *local, where)
        return (x + dx - min(corner[0] for corner in corners),
                y + dy - min(corner[1] for corner in corners))


# TRACING
class Trace:
    def __init__(self, port):
        self.port = port
        self.cell = None
        self.cell_um = None
        self.loads = 0
        self.end_kind = "open"
        self.end = None
        self.end_um = None
        self.repeaters = 0
        self.registers = 0
        self.tree_repeaters = 0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def trace_input(netlist, port):
    trace = Trace(port)
    loads = [(instance, pin) for instance, pin in netlist.sinks[port.net]]
    others = [pin for instance, pin in netlist.design.nets[port.net] if instance == "PIN" and pin != port.name]
    trace.loads = len(loads)
    if loads:
        trace.cell = min(loads, key=lambda load: distance(port.position, netlist.position(*load)))
        trace.cell_um = distance(port.position, netlist.position(*trace.cell))
    elif others:
        trace.end_kind = "port"
        trace.end = ("PIN", others[0])
        return trace

    registers = []
    logic = []
    clocks = 0
    repeaters = set()
    frontier = [(load, 0) for load in loads]
    while frontier:
        (instance, pin), depth = frontier.pop()
        kind = netlist.kind(instance)
        if kind in REGISTER_KINDS and netlist.clock_pin(instance, pin):
            clocks += 1
        elif kind in REGISTER_KINDS:
            registers.append(((instance, pin), depth))
        elif kind == "repeater":
            if instance in repeaters:
                continue
            repeaters.add(instance)
            for net in netlist.repeater_outputs(instance):
                frontier.extend((load, depth + 1) for load in netlist.sinks[net])
        else:
            logic.append(((instance, pin), depth))
    trace.tree_repeaters = len(repeaters)
    trace.registers = len(registers)

    if clocks:
        trace.end_kind = "clock"
    elif logic:
        nearest, depth = min(logic, key=lambda item: distance(port.position, netlist.position(*item[0])))
        trace.end_kind = "logic"
        trace.end = nearest
        trace.end_um = distance(port.position, netlist.position(*nearest))
        trace.repeaters = depth
    elif registers:
        farthest, depth = max(registers, key=lambda item: distance(port.position, netlist.position(*item[0])))
        trace.end_kind = netlist.kind(farthest[0])
        trace.end = farthest
        trace.end_um = distance(port.position, netlist.position(*farthest))
        trace.repeaters = depth
    return trace


def trace_output(netlist, port):
    trace = Trace(port)
    net = port.net
    others = [pin for instance, pin in netlist.design.nets[net] if instance == "PIN" and pin != port.name]
    seen = set()
    while True:
        drivers = netlist.drivers[net]
        if len(drivers) > 1:
            raise Failure(f"net {plain(net)} of port {plain(port.name)} has {len(drivers)} drivers")
        if not drivers:
            if others and trace.cell is None:
                trace.end_kind = "port"
                trace.end = ("PIN", others[0])
            return trace
        instance, pin = drivers[0]
        if trace.cell is None:
            trace.cell = (instance, pin)
            trace.cell_um = distance(port.position, netlist.position(instance, pin))
            trace.loads = len(netlist.sinks[net])
        kind = netlist.kind(instance)
        if kind != "repeater":
            trace.end_kind = kind
            trace.end = (instance, pin)
            trace.end_um = distance(port.position, netlist.position(instance, pin))
            trace.registers = 1 if kind in REGISTER_KINDS else 0
            return trace
        if instance in seen:
            raise Failure(f"port {plain(port.name)} is driven by a loop of repeaters through {plain(instance)}")
        seen.add(instance)
        trace.repeaters += 1
        trace.tree_repeaters += 1
        net = netlist.repeater_input(instance)


# REPORT
def edge_of(position, die):
    left, bottom, right, top = die
    x, y = position
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(gaps, key=gaps.get)


def pairs(values, option, number):
    result = {}
    for value in values:
        if "=" not in value:
            raise Failure(f"{option} {value}: NAME=VALUE expected")
        name, text = value.split("=", 1)
        if name in result:
            raise Failure(f"{option} {name} is given twice")
        if number:
            try:
                result[name] = float(text)
            except ValueError:
                raise Failure(f"{option} {value}: {text} is not a number") from None
        else:
            result[name] = text
    return result


def cell_label(netlist, connection):
    if connection is None:
        return "", ""
    instance, pin = connection
    if instance == "PIN":
        return plain(pin), "port"
    master = netlist.design.components[instance].master
    if netlist.kind(instance) in ("block", "macro"):
        return f"{plain(instance)}/{plain(pin)}", master
    return plain(instance), master


def figure(value):
    return "" if value is None else f"{value:.1f}"


def coordinates(netlist, connection):
    if connection is None or connection[0] == "PIN":
        return ["", ""]
    return [f"{value:.3f}" for value in netlist.position(*connection)]


def write_tsv(path, netlist, traces, membership):
    with open(path, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for trace in traces:
            port = trace.port
            cell, cell_master = cell_label(netlist, trace.cell)
            end, end_master = cell_label(netlist, trace.end)
            row = ([plain(port.name), port.direction.lower(), port.edge, f"{port.position[0]:.3f}",
                    f"{port.position[1]:.3f}", cell, cell_master] + coordinates(netlist, trace.cell)
                   + [figure(trace.cell_um), str(trace.loads), trace.end_kind, end, end_master]
                   + coordinates(netlist, trace.end)
                   + [figure(trace.end_um), str(trace.repeaters), str(trace.registers), str(trace.tree_repeaters),
                      ",".join(membership[port.name])])
            handle.write("\t".join(row) + "\n")


def summarize(name, traces):
    cells = [trace.cell_um for trace in traces if trace.cell_um is not None]
    registers = [trace.end_um for trace in traces if trace.end_kind in REGISTER_KINDS]
    others = defaultdict(int)
    for trace in traces:
        if trace.end_kind not in REGISTER_KINDS:
            others[trace.end_kind] += 1
    row = [name, str(len(traces)),
           figure(statistics.median(cells)) if cells else "-", figure(max(cells)) if cells else "-",
           str(len(registers)),
           figure(statistics.median(registers)) if registers else "-", figure(max(registers)) if registers else "-",
           f"{sum(trace.tree_repeaters for trace in traces) / len(traces):.2f}",
           ", ".join(f"{count} {kind}" for kind, count in sorted(others.items())) or "-"]
    return row


def main():
    parser = argparse.ArgumentParser(
        description="Distances from each signal pin of a placed DEF to the first cell on its net and to its "
                    "register through buffers and inverters.",
        epilog="Registers are flops (DFF*, SDF*, ASYNC_DFF*), latches (DHL*, DLL*), clock gates (ICG*), "
               "macros (fakeram*, fakeregfile*) and blocks (--block, or CLASS BLOCK in a LEF). Repeaters are "
               "BUF*, INV*, HB* and CKINVDC*. Any other cell is logic and ends the trace. An input reports the "
               "farthest register of its buffer tree, or the nearest logic cell if the tree reaches one. "
               "rep/bit is the mean number of repeaters in each port's tree.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF for cell sizes and pin directions. Without any, cells are taken at their "
                             "placement points.")
    parser.add_argument("--block", action="append", default=None,
                        help="master of a hardened block, default hjp_slice")
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=GLOB[,GLOB...] on port names")
    parser.add_argument("--max-cell", action="append", default=[], help="NAME=UM, per group")
    parser.add_argument("--max-register", action="append", default=[], help="NAME=UM, per group")
    parser.add_argument("--out", help="TSV with a row per port")
    args = parser.parse_args()

    groups = pairs(args.group, "--group", False)
    max_cell = pairs(args.max_cell, "--max-cell", True)
    max_register = pairs(args.max_register, "--max-register", True)
    for option, limits in (("--max-cell", max_cell), ("--max-register", max_register)):
        for name in limits:
            if name not in groups:
                raise Failure(f"{option} {name}: no --group of that name")

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    design = read_def(args.def_path)
    blocks = set(args.block if args.block is not None else ["hjp_slice"])
    netlist = Netlist(design, masters, blocks)

    # GROUPS
    membership = defaultdict(list)
    members = {}
    for name, globs in groups.items():
        members[name] = []
        for pattern in globs.split(","):
            matched = [port for port in design.ports if fnmatch.fnmatchcase(plain(port), pattern)]
            if not matched:
                raise Failure(f"--group {name}: '{pattern}' matches no signal port of {design.name}")
            for port in matched:
                if port not in members[name]:
                    members[name].append(port)
                    membership[port].append(name)

    # TRACES
    traces = {}
    for name, port in sorted(design.ports.items()):
        port.edge = edge_of(port.position, design.die)
        if port.direction == "OUTPUT":
            traces[name] = trace_output(netlist, port)
        else:
            traces[name] = trace_input(netlist, port)
    if args.out:
        write_tsv(args.out, netlist, traces.values(), membership)

    # SUMMARY
    where = ("cells at their centres from the LEF sizes, blocks and macros at their pin's first shape"
             if masters else "cells, blocks and macros at their placement points (no LEF)")
    print(f"{design.name}: {len(design.ports)} signal ports, {where}; distances are Manhattan, in um")
    header = ["group", "ports", "cell med", "cell max", "reg ports", "reg med", "reg max", "rep/bit", "other ends"]
    rows = [header] + [summarize(name, [traces[port] for port in members[name]]) for name in groups]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header) - 1)]
    for row in rows:
        print("  ".join(value.rjust(width) if column else value.ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))) + "  " + row[-1])

    # LIMITS
    failures = []
    for name in groups:
        for port in members[name]:
            trace = traces[port]
            label = f"{plain(port)} ({name})"
            if name in max_cell and (trace.cell_um is None or trace.cell_um > max_cell[name]):
                cell, _ = cell_label(netlist, trace.cell)
                measured = figure(trace.cell_um) or "-"
                failures.append((port, f"{label}: first cell {cell or 'none'} at {measured} um, "
                                       f"limit {max_cell[name]:g} um"))
            if name in max_register:
                end, _ = cell_label(netlist, trace.end)
                if trace.end_kind not in REGISTER_KINDS:
                    failures.append((port, f"{label}: no register through repeaters alone, "
                                           f"the path ends at {trace.end_kind} {end}".rstrip()))
                elif trace.end_um > max_register[name]:
                    failures.append((port, f"{label}: register {end} at {figure(trace.end_um)} um, "
                                           f"limit {max_register[name]:g} um"))
    for port, line in failures:
        print(f"OVER {line}")
    if failures:
        print(f"port_distances: {len(set(port for port, _ in failures))} ports over their limits")
        sys.exit(1)
    if max_cell or max_register:
        print("port_distances: every port within its limits")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"port_distances: {error}", file=sys.stderr)
        sys.exit(2)
