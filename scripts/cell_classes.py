#!/usr/bin/env python3
"""Placed cells of a DEF by class, and the buses that carry its repeaters."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REPEATER_PREFIXES = ("rebuffer", "max_length", "load_slew", "split")
CLOCK_PREFIXES = ("clkbuf", "clkload", "clk_core_", "clk_ring_", "macro_clock_", "filter_clock_")

CLASSES = ["logic", "flops", "clock gates", "clock tree", "repeaters", "hold buffers",
           "tie cells", "scan outputs", "macros", "fill, taps and decaps"]
BUFFER_MASTERS = ("BUF", "INV", "HB")


def fail(message):
    print(f"cell_classes: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = int(units.group(1))
    cells = {}
    for record in section(text, "COMPONENTS", path).split(";"):
        fields = record.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail(f"{path}: unparsed component record '{record.strip()[:60]}'")
        cells[fields[1]] = fields[2]
    nets = []
    for record in section(text, "NETS", path).split(";"):
        fields = record.split()
        if not fields:
            continue
        if fields[0] != "-":
            fail(f"{path}: unparsed net record '{record.strip()[:60]}'")
        head = record.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        length = 0
        for route in re.findall(r"(?:ROUTED|NEW)\s+\S+\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)[^)]*\)", record):
            x1, y1, x2, y2 = route
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
        nets.append((fields[1], pins, length / dbu))
    return cells, nets


def cell_class(name, master, blocks):
    if master in blocks or master.startswith("fake"):
        return "macros"
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill, taps and decaps"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("DFF", "SDF", "DLL", "DHL")):
        return "flops"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(CLOCK_PREFIXES) or "_balance" in name:
        return "clock tree"
    if inserted_buffer(name, master):
        return "repeaters"
    if name.startswith("scan_out_gate"):
        return "scan outputs"
    return "logic"


def inserted_buffer(name, master):
    """A buffer or inverter that the layout flow put in, whatever its name:
    synthesis names its cells _N_ or after their register ($)."""
    return master.startswith(BUFFER_MASTERS) and not name.startswith("_") and "$" not in name


def bus_name(name):
    name = name.replace("\\", "").split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", name)


def repeater_buses(cells, nets, blocks):
    driver = {}
    loads = {}
    input_net = {}
    for net, pins, _ in nets:
        sinks = []
        block_pins = []
        for inst, pin in pins:
            if inst == "PIN":
                driver.setdefault(net, ("PIN", pin))
            elif cells.get(inst) in blocks:
                block_pins.append((inst, pin))
            elif pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            else:
                sinks.append(inst)
                input_net[(inst, pin)] = net
        # A net with no cell or port driving it is driven by a block's output.
        if net not in driver and block_pins:
            driver[net] = ("BLOCK", block_pins[0][1])
        loads[net] = sinks
    output_net = {inst: net for net, (inst, _) in driver.items()}
    length = {net: wire for net, _, wire in nets}

    def passes(inst):
        return (cell_class(inst, cells[inst], blocks) in ("repeaters", "hold buffers")
                or cells[inst].startswith("INV"))

    def root(inst):
        for _ in range(200):
            net = input_net.get((inst, "A"))
            if net is None or net not in driver:
                return None, None
            source, pin = driver[net]
            if source == "PIN":
                return "port " + bus_name(pin), pin
            if source == "BLOCK":
                return "block output " + bus_name(pin), net
            if not passes(source):
                return bus_name(source), source
            inst = source
        return None, None

    buses = collections.defaultdict(lambda: [0, 0.0, set()])
    for inst in cells:
        if cell_class(inst, cells[inst], blocks) != "repeaters":
            continue
        name, source = root(inst)
        if name is None:
            name = "other"
        buses[name][0] += 1
        buses[name][1] += length.get(output_net.get(inst), 0.0)
        buses[name][2].add(source)
    return buses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=DEF")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--buses", type=int, default=12, help="buses to list for each level")
    parser.add_argument("--max-repeaters", type=int, help="fail above this many repeaters")
    parser.add_argument("--max-placed", type=int, help="fail above this many placed cells")
    args = parser.parse_args()
    failed = []
    blocks = set(args.block)

    for level in args.level:
        if "=" not in level:
            fail(f"--level {level}: NAME=DEF expected")
        name, path = level.split("=", 1)
        cells, nets = read_def(path)
        counts = collections.Counter(cell_class(inst, master, blocks) for inst, master in cells.items())
        placed = sum(counts[c] for c in CLASSES if c not in ("macros", "fill, taps and decaps"))
        print(f"{name}: {placed} placed cells ({path})")
        for kind in CLASSES:
            print(f"  {kind:24s} {counts[kind]:7d}")
        ports = sum(1 for inst, master in cells.items()
                    if cell_class(inst, master, blocks) == "repeaters" and re.match(r"(input|output)\d+$", inst))
        print(f"  of the repeaters, {ports} buffer ports")
        if args.max_repeaters is not None and counts["repeaters"] > args.max_repeaters:
            failed.append(f"{name}: {counts['repeaters']} repeaters, over {args.max_repeaters}")
        if args.max_placed is not None and placed > args.max_placed:
            failed.append(f"{name}: {placed} placed cells, over {args.max_placed}")
        buses = repeater_buses(cells, nets, blocks)
        total = sum(entry[0] for entry in buses.values())
        print(f"  repeaters by the bus or net that they carry ({total} in all), with the bus's bits"
              " and the wire that the repeaters drive")
        ranked = sorted(buses.items(), key=lambda item: -item[1][0])
        for bus, (count, wire, sources) in ranked[:args.buses]:
            print(f"    {count:6d}  {len(sources):5d} bits  {wire:9.0f} um  {bus}")
    for line in failed:
        print(f"FAIL {line}")
    if failed:
        sys.exit(1)
    if args.max_repeaters is not None or args.max_placed is not None:
        print("PASS repeaters and placed cells within their bounds")


if __name__ == "__main__":
    main()
