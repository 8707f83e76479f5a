#!/usr/bin/env python3
"""Repeaters of a top level by bus: the step that put them in, the layers of
the bus's wires, and what the bus breaks once they are taken out."""

import argparse
import collections
import re
import sys

import cell_classes as cc

STEPS = [("rebuffer", "placement"), ("max_length", "wire length"), ("load_slew", "slew and load"),
         ("split", "fanout"), ("input", "ports"), ("output", "ports"), ("", "other")]


def fail(message):
    print(f"repeater_causes: {message}", file=sys.stderr)
    sys.exit(1)


def read_layers(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    layers = {}
    for record in match.group(1).split(";"):
        fields = record.split()
        if not fields:
            continue
        per_layer = collections.Counter()
        for layer, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)[^)]*\)", record):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            per_layer[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / dbu
        layers[fields[1]] = per_layer
    return layers


class Level:
    """Drivers and sinks of a DEF, with each net traced back through the
    repeaters, hold and port buffers and inverters to the bus that it carries."""

    def __init__(self, path, blocks):
        self.cells, self.nets = cc.read_def(path)
        self.blocks = blocks
        self.driver = {}
        self.net_of = {}
        self.input_net = {}
        for net, pins, _ in self.nets:
            block_pins = []
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                elif self.cells.get(inst) in blocks:
                    block_pins.append((inst, pin))
                elif pin in cc.OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.input_net[(inst, pin)] = net
            if net not in self.driver and block_pins:
                self.driver[net] = ("BLOCK", block_pins[0][1])

    def passes(self, inst):
        return (cc.cell_class(inst, self.cells[inst], self.blocks) in ("repeaters", "hold buffers")
                or self.cells[inst].startswith("INV"))

    def net_source(self, net):
        for _ in range(200):
            if net not in self.driver:
                return None, None
            source, pin = self.driver[net]
            if source == "PIN":
                return "port " + cc.bus_name(pin), pin
            if source == "BLOCK":
                return "block output " + cc.bus_name(pin), net
            if not self.passes(source):
                return cc.bus_name(source), source
            net = self.input_net.get((source, "A"))
        return None, None

    def net_bus(self, net):
        return self.net_source(net)[0]

    def pin_bus(self, pin):
        inst, _, name = pin.rpartition("/")
        net = self.net_of.get((inst, name))
        return self.net_bus(net) if net else None


def limit_violations(path, level):
    """Slew and capacitance misses by bus, from report_check_types -violators."""
    text = open(path).read()
    counts = {"slew": collections.Counter(), "cap": collections.Counter()}
    kind = None
    for line in text.splitlines():
        if line.startswith("max slew"):
            kind = "slew"
        elif line.startswith("max capacitance"):
            kind = "cap"
        elif line.startswith("max fanout"):
            kind = None
        elif kind and line.endswith("(VIOLATED)"):
            pin = line.split()[0]
            counts[kind][level.pin_bus(pin) or "other"] += 1
    if not counts["slew"] and not counts["cap"] and "VIOLATED" in text:
        fail(f"{path}: violations found but none parsed")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--built", required=True, help="final DEF as built")
    parser.add_argument("--stripped", required=True, help="DEF with the repeaters taken out")
    parser.add_argument("--stripped-limits", required=True, help="limit report of the stripped DEF")
    parser.add_argument("--design", required=True, help="DEF after repair_design on the stripped one")
    parser.add_argument("--setup", required=True, help="DEF after setup repair on that")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--buses", type=int, default=14)
    args = parser.parse_args()
    blocks = set(args.block)

    built = Level(args.built, blocks)
    steps = collections.defaultdict(collections.Counter)
    bits = collections.defaultdict(set)
    for inst in built.cells:
        if cc.cell_class(inst, built.cells[inst], blocks) != "repeaters":
            continue
        net = built.input_net.get((inst, "A"))
        bus = built.net_bus(net) if net else None
        bus = bus or "other"
        step = next(label for prefix, label in STEPS if inst.startswith(prefix))
        steps[bus][step] += 1
    layers = collections.defaultdict(collections.Counter)
    for net, per_layer in read_layers(args.built).items():
        bus = built.net_bus(net)
        if bus:
            layers[bus].update(per_layer)

    stripped = Level(args.stripped, blocks)
    violations = limit_violations(args.stripped_limits, stripped)
    for net in stripped.driver:
        bus, source = stripped.net_source(net)
        if bus:
            bits[bus].add(source)
    again = {}
    for name, path in (("design", args.design), ("setup", args.setup)):
        cells, nets = cc.read_def(path)
        again[name] = cc.repeater_buses(cells, nets, blocks)

    total = collections.Counter()
    for bus in steps:
        total.update(steps[bus])
    print(f"repeaters as built: {sum(total.values())} "
          + ", ".join(f"{label} {total[label]}" for label in dict.fromkeys(label for _, label in STEPS)))
    header = ("bus", "bits", "repeaters", "placement", "length", "slew", "ports",
              "M2-M3 %", "M4-M5 %", "M6-M7 %", "slew out", "cap out", "design", "setup")
    print("\t".join(header))
    ranked = sorted(steps, key=lambda bus: -sum(steps[bus].values()))
    for bus in ranked[:args.buses]:
        wire = layers[bus]
        length = sum(wire.values()) or 1.0
        share = lambda names: 100.0 * sum(wire[name] for name in names) / length
        design = again["design"].get(bus, [0])[0]
        setup = again["setup"].get(bus, [0])[0]
        row = [bus, len(bits[bus]), sum(steps[bus].values()), steps[bus]["placement"],
               steps[bus]["wire length"], steps[bus]["slew and load"], steps[bus]["ports"],
               f"{share(('M2', 'M3')):.0f}", f"{share(('M4', 'M5')):.0f}", f"{share(('M6', 'M7')):.0f}",
               violations["slew"][bus], violations["cap"][bus], design, setup]
        print("\t".join(str(item) for item in row))


if __name__ == "__main__":
    main()
