#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|HB|INV)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
REGISTER_BIT = re.compile(r"^(.*)\[(\d+)\]\$")
WIRE_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "SHAPE": 1, "MASK": 1}
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "PATTERN": 1, "ESTCAP": 1,
               "ORIGINAL": 1, "FIXEDBUMP": 0}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ROUTED DEF
class Layout:
    def __init__(self):
        self.dbu = None
        self.tracks = defaultdict(set)
        self.masters = {}
        self.pins = defaultdict(list)
        self.segments = defaultdict(list)
        self.routed = set()


def records(path, lines, first):
    """Statements of a DEF section, each with the number of its first line."""
    text = []
    start = None
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise Failure(f"{path}:{start}: statement without ';' before line {number}")
            return
        if not stripped:
            continue
        if not text:
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)[:-1].split()
            text = []
    raise Failure(f"{path}: section from line {first} has no END")


def wiring(path, number, name, words, at, layout):
    """Segments of one ROUTED, FIXED or COVER statement and its NEW paths."""
    layer = None
    previous = None
    after_via = False
    while at < len(words) and words[at] != "+":
        word = words[at]
        if word == "NEW" or layer is None:
            at += 1 if word == "NEW" else 0
            layer = words[at]
            previous = None
            after_via = False
            at += 1
        elif word in WIRE_OPTIONS:
            at += 1 + WIRE_OPTIONS[word]
        elif word == "(":
            close = words.index(")", at)
            point = words[at + 1:close]
            if len(point) not in (2, 3):
                raise Failure(f"{path}:{number}: net {name}: bad point '( {' '.join(point)} )'")
            if after_via:
                raise Failure(f"{path}:{number}: net {name}: wire continues after a via, which is not read")
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None:
                segment(path, number, name, layer, previous, (x, y), layout)
            previous = (x, y)
            at = close + 1
        elif word == "RECT":
            at = words.index(")", at) + 1
        elif word == "VIRTUAL":
            at = words.index(")", at) + 1
            previous = None
        elif previous is not None:
            # A via name after a point.
            after_via = True
            at += 1
        else:
            raise Failure(f"{path}:{number}: net {name}: cannot read '{word}' in its wiring")
    return at


def segment(path, number, name, layer, start, end, layout):
    (x1, y1), (x2, y2) = start, end
    if y1 == y2 and x1 != x2:
        layout.segments[(layer, "Y")].append((y1, min(x1, x2), max(x1, x2), name))
    elif x1 == x2 and y1 != y2:
        layout.segments[(layer, "X")].append((x1, min(y1, y2), max(y1, y2), name))
    elif (x1, y1) != (x2, y2):
        raise Failure(f"{path}:{number}: net {name}: diagonal wire on {layer}")


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"missing DEF {path}")
    layout = Layout()
    with open(path, errors="replace") as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout.dbu = int(words[3])
            elif words[0] == "TRACKS":
                # TRACKS X|Y start DO count STEP step LAYER name ...
                if len(words) < 10 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                for layer in words[8:]:
                    if layer == ";":
                        break
                    layout.tracks[(layer, words[1])].update(start + i * step for i in range(count))
            elif words[0] == "COMPONENTS":
                for record_line, record in records(path, lines, number):
                    if record[0] != "-" or len(record) < 3:
                        raise Failure(f"{path}:{record_line}: cannot read component '{' '.join(record)[:60]}'")
                    layout.masters[plain(record[1])] = record[2]
            elif words[0] == "NETS":
                for record_line, record in records(path, lines, number):
                    read_net(path, record_line, record, layout)
    if layout.dbu is None:
        raise Failure(f"{path}: no UNITS line")
    if not layout.routed:
        raise Failure(f"{path}: no routed nets")
    return layout


def read_net(path, number, words, layout):
    if words[0] != "-" or len(words) < 2:
        raise Failure(f"{path}:{number}: cannot read net '{' '.join(words)[:60]}'")
    name = plain(words[1])
    at = 2
    while at < len(words) and words[at] == "(":
        if at + 3 >= len(words) or words[at + 3] != ")":
            raise Failure(f"{path}:{number}: net {name}: cannot read its connection list")
        layout.pins[name].append((plain(words[at + 1]), words[at + 2]))
        at += 4
    while at < len(words):
        if words[at] != "+":
            raise Failure(f"{path}:{number}: net {name}: cannot read '{words[at]}'")
        keyword = words[at + 1] if at + 1 < len(words) else ""
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layout.routed.add(name)
            at = wiring(path, number, name, words, at + 2, layout)
        elif keyword in NET_OPTIONS:
            at += 2 + NET_OPTIONS[keyword]
        else:
            raise Failure(f"{path}:{number}: net {name}: unknown option '+ {keyword}'")


# PARALLEL LENGTH
# Two wires run in parallel where they lie on the same layer and direction,
# belong to different nets and have centre lines at most one track pitch
# apart. The pitch is the widest gap between neighbouring tracks of that
# layer and direction. Each side of a wire counts on its own, so a wire
# flanked on both sides over 10 um adds 20 um.
def pitches(layout):
    result = {}
    for key, coordinates in layout.tracks.items():
        ordered = sorted(coordinates)
        gaps = [b - a for a, b in zip(ordered, ordered[1:])]
        if gaps:
            result[key] = max(gaps)
    return result


def covered(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def parallel_lengths(layout):
    pitch = pitches(layout)
    lengths = defaultdict(float)
    wire = defaultdict(float)
    for key, segments in layout.segments.items():
        if key not in pitch:
            raise Failure(f"no {key[1]} tracks on layer {key[0]} to measure its {len(segments)} wires against")
        step = pitch[key]
        tracks = defaultdict(list)
        for coordinate, low, high, name in segments:
            tracks[coordinate].append((low, high, name))
            wire[name] += (high - low) / layout.dbu
        positions = sorted(tracks)
        starts = {}
        longest = {}
        for position in positions:
            tracks[position].sort()
            starts[position] = [low for low, _, _ in tracks[position]]
            longest[position] = max(high - low for low, high, _ in tracks[position])
        for index, position in enumerate(positions):
            below = bisect.bisect_left(positions, position - step)
            above = bisect.bisect_right(positions, position + step)
            for side in (positions[below:index], positions[index + 1:above]):
                for low, high, name in tracks[position]:
                    overlaps = []
                    for other in side:
                        first = bisect.bisect_left(starts[other], low - longest[other])
                        last = bisect.bisect_left(starts[other], high)
                        for other_low, other_high, other_name in tracks[other][first:last]:
                            if other_name != name and other_high > low:
                                overlaps.append((max(low, other_low), min(high, other_high)))
                    if overlaps:
                        lengths[name] += covered(overlaps) / layout.dbu
    return lengths, wire


# SPEF
class Parasitics:
    def __init__(self):
        self.total = {}
        self.coupling = defaultdict(float)
        self.partners = defaultdict(lambda: defaultdict(float))


def spef_value(text, path, number):
    try:
        if ":" in text:
            return float(text.split(":")[1])
        return float(text)
    except ValueError:
        raise Failure(f"{path}:{number}: cannot read value '{text}'") from None


def read_spef(path):
    if not Path(path).is_file():
        raise Failure(f"missing SPEF {path}")
    parasitics = Parasitics()
    names = {}
    owner = {}
    couplings = []
    scale = None
    divider = "/"
    delimiter = ":"
    section = "header"
    net = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or line.startswith("//"):
                continue
            head = words[0]
            if section == "header" and head == "*C_UNIT":
                units = {"PF": 1000.0, "FF": 1.0}
                if len(words) != 3 or words[2] not in units:
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                scale = float(words[1]) * units[words[2]]
            elif section == "header" and head == "*DIVIDER":
                divider = words[1]
            elif section == "header" and head == "*DELIMITER":
                delimiter = words[1]
            elif head == "*NAME_MAP":
                section = "names"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif head == "*D_NET":
                if len(words) != 3:
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                net = plain(names.get(words[1], words[1]))
                parasitics.total[net] = spef_value(words[2], path, number) * scale
                section = "net"
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                section = "between"
                net = None
            elif section == "header" and head.startswith("*"):
                continue
            elif section == "names" and len(words) == 2 and head.startswith("*"):
                names[head] = words[1]
            elif section == "ports" and len(words) >= 2:
                continue
            elif section == "conn" and head in ("*P", "*I") and len(words) >= 3:
                owner[words[1]] = net
            elif section == "cap" and len(words) == 3:
                continue
            elif section == "cap" and len(words) == 4:
                value = spef_value(words[3], path, number) * scale
                parasitics.coupling[net] += value
                node = words[2] if owner.get(words[1]) == net or node_net(words[1], names) == net else words[1]
                couplings.append((net, node, value))
            elif section == "res" and len(words) == 4:
                continue
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()[:80]}' in the {section} section")
    if scale is None:
        raise Failure(f"{path}: no *C_UNIT line")
    if not parasitics.total:
        raise Failure(f"{path}: no nets")
    for net, node, value in couplings:
        other = owner.get(node) or node_net(node, names, delimiter)
        parasitics.partners[net][other] += value
    return parasitics


def node_net(node, names, delimiter=":"):
    """The net of an internal node such as *12:3."""
    stem = node.rsplit(delimiter, 1)[0]
    return plain(names.get(stem, stem))


# BUSES
# Nets joined through buffers and inverters form one signal. It takes the
# name of the block or macro pins it reaches, else of the level's ports, else
# of a bus-named net or register that it touches.
def signals(layout):
    parent = {}

    def find(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    ends = defaultdict(dict)
    for net, pins in layout.pins.items():
        find(net)
        for instance, pin in pins:
            master = layout.masters.get(instance, "")
            if REPEATER.match(master) and pin in ("A", "Y"):
                ends[instance][pin] = net
    for instance, pins in ends.items():
        if "A" in pins and "Y" in pins:
            parent[find(pins["A"])] = find(pins["Y"])
    groups = defaultdict(list)
    for net in layout.pins:
        groups[find(net)].append(net)
    return groups


def bus_of(nets, layout):
    blocks = defaultdict(set)
    ports = set()
    named = set()
    registers = set()
    for net in nets:
        match = BIT.match(net)
        if match and not net.startswith("_"):
            named.add(match.group(1))
        for instance, pin in layout.pins[net]:
            if instance == "PIN":
                match = BIT.match(pin)
                ports.add(match.group(1) if match else pin)
                continue
            master = layout.masters.get(instance, "")
            if master and not STANDARD_CELL.search(master):
                match = BIT.match(pin)
                blocks[match.group(1) if match else pin].add(instance)
            match = REGISTER_BIT.match(instance)
            if match:
                registers.add(match.group(1))
    if blocks:
        return " ".join(f"{'+'.join(sorted(instances))}/{port}" for port, instances in sorted(blocks.items()))
    if ports:
        return " ".join(sorted(ports))
    if named:
        return " ".join(sorted(named))
    if len(registers) == 1:
        return registers.pop()
    return None


def exposure(layout, parasitics):
    lengths, wire = parallel_lengths(layout)
    missing = sorted(layout.routed - set(parasitics.total))
    extra = sorted(set(parasitics.total) - set(layout.pins))
    if missing or extra:
        raise Failure(f"the SPEF is not of this DEF: {len(missing)} routed nets without parasitics "
                      f"(such as {', '.join(missing[:3]) or 'none'}), {len(extra)} extracted nets not in the DEF "
                      f"(such as {', '.join(extra[:3]) or 'none'})")
    buses = {}
    member = {}
    for nets in signals(layout).values():
        name = bus_of(nets, layout)
        if name is None:
            continue
        bus = buses.setdefault(name, {"nets": [], "signals": 0})
        bus["nets"] += nets
        bus["signals"] += 1
        for net in nets:
            member[net] = name
    rows = []
    for name, bus in buses.items():
        nets = bus["nets"]
        coupling = sum(parasitics.coupling.get(net, 0.0) for net in nets)
        total = sum(parasitics.total.get(net, 0.0) for net in nets)
        within = sum(value for net in nets for other, value in parasitics.partners.get(net, {}).items()
                     if member.get(other) == name)
        rows.append({
            "bus": name,
            "signals": bus["signals"],
            "nets": len(nets),
            "wire_um": sum(wire.get(net, 0.0) for net in nets),
            "parallel_um": sum(lengths.get(net, 0.0) for net in nets),
            "coupling_ff": coupling,
            "total_ff": total,
            "coupling_share": coupling / total if total else 0.0,
            "within_bus_share": within / coupling if coupling else 0.0,
        })
    rows.sort(key=lambda row: -row["coupling_ff"])
    return rows


COLUMNS = ("bus", "signals", "nets", "wire_um", "parallel_um", "coupling_ff", "total_ff", "coupling_share",
           "within_bus_share")


def main():
    parser = argparse.ArgumentParser(description="Buses of a routed level ranked by their coupling capacitance.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the same layout, with coupling")
    parser.add_argument("--top", type=int, default=10, help="buses to print")
    parser.add_argument("--out", help="TSV of every bus")
    args = parser.parse_args()

    layout = read_def(args.layout)
    rows = exposure(layout, read_spef(args.spef))
    if not rows:
        raise Failure("no buses found")

    formats = {"wire_um": "{:.1f}", "parallel_um": "{:.1f}", "coupling_ff": "{:.2f}", "total_ff": "{:.2f}",
               "coupling_share": "{:.3f}", "within_bus_share": "{:.3f}"}
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w") as table:
            table.write(f"# written by scripts/coupling_exposure.py from {args.layout} and {args.spef}\n")
            table.write("\t".join(COLUMNS) + "\n")
            for row in rows:
                table.write("\t".join(formats.get(key, "{}").format(row[key]) for key in COLUMNS) + "\n")
    print(f"{'bus':48} {'signals':>7} {'parallel um':>11} {'coupling fF':>11} {'share':>6} {'within':>6}")
    for row in rows[:args.top]:
        print(f"{row['bus'][:48]:48} {row['signals']:7d} {row['parallel_um']:11.1f} {row['coupling_ff']:11.2f} "
              f"{row['coupling_share']:6.1%} {row['within_bus_share']:6.1%}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"coupling_exposure: {error}", file=sys.stderr)
        sys.exit(1)
