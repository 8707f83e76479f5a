#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
UTILIZATION_TARGET = 0.56
PLAN_TOLERANCE = 0.01
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
PIN_EDGE = "south"
PIN_LAYERS = {"M3", "M5"}
CENTRE_END_SHARE = 1 / 3   # memory, probe and result pins within this share of the edge from its east end
SIGNAL_LAYERS = ("M2", "M6")
SUPPLY_PIN_LAYER = "M6"
TOP_LAYER_INDEX = 6
CHAINS = 3
SCAN_EN_FANOUT = 100       # largest load count of one net in the scan_en tree

# Pin groups in their order from the memory-port end of the edge. The first
# two stand together at the end toward the centre channel.
PIN_ORDER = [
    ("memory", ["ar_*", "r_*"]),
    ("probe and result", ["wake", "probe_*", "res_*"]),
    ("ring and test", ["ring_*", "clk_ring", "rst_ring_n", "scan_*", "test_mode"]),
]

SYNC_FIRST_STAGE = "*sync_stage1*"
LAYER_INDEX = {f"M{i}": i for i in range(1, 10)}


class Failure(Exception):
    pass


def need(path):
    if not path or not Path(path).is_file():
        raise Failure(f"missing file {path}")
    return Path(path)


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in need(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF
def def_statements(lines, start):
    statement = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            return
        statement.append(line)
        if line.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    lines = need(path).read_text().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "net_layers": set(), "rows": [], "die": None, "dbu": 1000}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(v) for v in re.findall(r"-?\d+", line)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
            sections[words[0]] = index + 1

    for statement in def_statements(lines, sections.get("COMPONENTS", len(lines))):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orientation": placed.group(4) if placed else None,
            "status": placed.group(1) if placed else "UNPLACED",
        }

    for statement in def_statements(lines, sections.get("PINS", len(lines))):
        words = statement.split()
        name = unescape(words[1])
        net = re.search(r"\+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][name] = {
            "net": unescape(net.group(1)) if net else name,
            "layer": layer.group(1) if layer else None,
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
            "shape": tuple(int(layer.group(i)) for i in range(2, 6)) if layer else None,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
        }

    for statement in def_statements(lines, sections.get("NETS", len(lines))):
        words = statement.split()
        name = unescape(words[1])
        head = statement.split("+")[0]
        design["nets"][name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", statement):
            design["net_layers"].add(layer)

    design["supply"] = {}
    for statement in def_statements(lines, sections.get("SPECIALNETS", len(lines))):
        head = statement.split("+")[0]
        design["supply"][unescape(statement.split()[1])] = {
            (unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)}
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", statement):
            design["special_layers"].add(layer)
    return design


# CONFIG
# A settings file may include the one that it extends, named from its own
# folder. Other includes, such as the generated floorplan, are not read.
def read_config(path):
    settings = {}
    folder = Path(path).parent
    for line in need(path).read_text().splitlines():
        include = re.match(r"\s*include\s+(.*)$", line)
        if include:
            name = include.group(1).strip()
            if name.startswith("$(dir $(DESIGN_CONFIG))"):
                settings.update(read_config(name.replace("$(dir $(DESIGN_CONFIG))", f"{folder}/")))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def figure(settings, key):
    if key not in settings:
        raise Failure(f"the flow's settings have no {key}")
    return settings[key]


# CHECKS
def check_utilization(design, masters, plan):
    dbu = design["dbu"]
    die = design["die"]
    if die is None:
        raise Failure("the DEF has no DIEAREA")
    planned_die = [round(v * dbu) for v in plan["die_area"]]
    if list(die) != planned_die:
        raise Failure(f"die {die} differs from the floorplan's {planned_die}")
    llx, lly, urx, ury = plan["core_area"]
    core_area = (urx - llx) * (ury - lly)
    used = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure(f"no LEF for {component['master']}")
        if master["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")) or "DECAP" in component["master"]:
            continue
        used += master["size"][0] * master["size"][1]
    measured = used / core_area
    planned = plan["utilization_planned"]
    if abs(planned - UTILIZATION_TARGET) > PLAN_TOLERANCE:
        raise Failure(f"planned utilization {100 * planned:.1f}% is not {100 * UTILIZATION_TARGET:.0f}%")
    if measured > UTILIZATION_TARGET:
        raise Failure(f"placed utilization {100 * measured:.1f}% is over {100 * UTILIZATION_TARGET:.0f}%")
    return f"placed {100 * measured:.1f}%, planned {100 * planned:.1f}% of a {core_area:.0f} um2 core"


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        if component["location"] is None:
            raise Failure(f"macro {name} is not placed")
        width, height = (round(v * design["dbu"]) for v in master["size"])
        x, y = component["location"]
        boxes[name] = (x, y, x + width, y + height, component["orientation"])
    if not boxes:
        raise Failure("the DEF holds no macro")
    return boxes


def check_orientation(design, masters, plan):
    boxes = macro_boxes(design, masters)
    dbu = design["dbu"]
    core = [round(v * dbu) for v in plan["core_area"]]
    notes = []
    for name, (llx, lly, urx, ury, orientation) in sorted(boxes.items()):
        if orientation not in ALLOWED_ORIENTATIONS:
            raise Failure(f"macro {name} is {orientation}, not R0 or MY")
        # The pins are on the west edge in R0 and on the east edge in MY. That
        # edge must face the core, not its boundary.
        facing = llx - core[0] if orientation == "N" else core[2] - urx
        if facing <= 0:
            raise Failure(f"macro {name} has its pins against the core edge")
        if llx < core[0] or lly < core[1] or urx > core[2] or ury > core[3]:
            raise Failure(f"macro {name} lies outside the core")
        notes.append(f"{name.split('/')[0]} {ALLOWED_ORIENTATIONS[orientation]}")
    if len(boxes) != len(plan["macro_instances"]):
        raise Failure(f"{len(boxes)} macros placed, {len(plan['macro_instances'])} in the netlist")
    return ", ".join(notes)


def check_keepouts(design, masters, settings):
    dbu = design["dbu"]
    halo_x = round(float(figure(settings, "MACRO_ROWS_HALO_X").split()[0]) * dbu)
    halo_y = round(float(figure(settings, "MACRO_ROWS_HALO_Y").split()[0]) * dbu)
    boxes = macro_boxes(design, masters)
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] + halo_x and b[0] < a[2] + halo_x and a[1] < b[3] + halo_y and b[1] < a[3] + halo_y:
                raise Failure(f"macros {first} and {second} are closer than their halos")
    zones = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y) for x0, y0, x1, y1, _ in boxes.values()]
    inside = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["location"] is None:
            continue
        x, y = component["location"]
        width, height = (round(v * dbu) for v in master["size"])
        for zx0, zy0, zx1, zy1 in zones:
            if x < zx1 and x + width > zx0 and y < zy1 and y + height > zy0:
                inside += 1
                if inside <= 3:
                    print(f"  cell {name} lies in a macro halo")
    if inside:
        raise Failure(f"{inside} cells in macro halos")
    for _, x, y, count, step in design["rows"]:
        for zx0, zy0, zx1, zy1 in zones:
            if x < zx1 and x + count * step > zx0 and zy0 < y + 1 < zy1:
                raise Failure(f"a row at ({x}, {y}) runs into a macro halo")
    return f"halos {halo_x / dbu} x {halo_y / dbu} um clear around {len(boxes)} macros"


def check_pins(design):
    die = design["die"]
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    supply = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    if not signal:
        raise Failure("the DEF has no signal pins")
    for name, pin in signal.items():
        if pin["location"] is None or pin["shape"] is None:
            raise Failure(f"pin {name} is not placed")
        if pin["location"][1] + pin["shape"][1] != die[1]:
            raise Failure(f"pin {name} is not on the {PIN_EDGE} edge")
        if pin["layer"] not in PIN_LAYERS:
            raise Failure(f"pin {name} is on {pin['layer']}, not on {' or '.join(sorted(PIN_LAYERS))}")
    spans = []
    for group, patterns in PIN_ORDER:
        xs = [p["location"][0] for n, p in signal.items() if any(fnmatch.fnmatchcase(n, pat) for pat in patterns)]
        if not xs:
            raise Failure(f"no pins of the {group} group")
        spans.append((group, min(xs), max(xs)))
    for (group, low, _), (next_group, _, next_high) in zip(spans, spans[1:]):
        if next_high >= low:
            raise Failure(f"{next_group} pins reach east of the {group} pins")
    centre_end = die[2] - CENTRE_END_SHARE * (die[2] - die[0])
    dbu = design["dbu"]
    for group, low, _ in spans[:2]:
        if low < centre_end:
            raise Failure(f"{group} pins reach {(die[2] - low) / dbu:.1f} um from the east end, "
                          f"past {(die[2] - centre_end) / dbu:.1f} um")
    if not supply:
        raise Failure("the DEF has no supply pins")
    for name, pin in supply.items():
        if pin["layers"] != {SUPPLY_PIN_LAYER}:
            raise Failure(f"supply pin {name} is on {', '.join(sorted(pin['layers']))}, not {SUPPLY_PIN_LAYER}")
    reach = (die[2] - spans[1][1]) / design["dbu"]
    return (f"{len(signal)} signal pins on the {PIN_EDGE} edge, memory, probe and result pins "
            f"within {reach:.1f} um of the east end")


def check_layers(design, settings):
    low = figure(settings, "MIN_ROUTING_LAYER")
    high = figure(settings, "MAX_ROUTING_LAYER")
    if (low, high) != SIGNAL_LAYERS:
        raise Failure(f"signal layers {low} to {high}, not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    used = design["special_layers"] | design["net_layers"]
    for pin in design["pins"].values():
        used |= pin["layers"]
    above = sorted(layer for layer in used if LAYER_INDEX.get(layer, 99) > TOP_LAYER_INDEX)
    if above:
        raise Failure(f"shapes on {', '.join(above)}")
    if SUPPLY_PIN_LAYER not in design["special_layers"]:
        raise Failure(f"no supply straps on {SUPPLY_PIN_LAYER}")
    return f"signals {low} to {high}, supply up to {max(design['special_layers'], key=LAYER_INDEX.get)}"


def check_supply(design, masters):
    # The DEF writer gives "( * PIN )" only when every instance's pin is on the net.
    joined = set()
    for pins in design["supply"].values():
        joined |= pins
    loose = []
    for name, component in design["components"].items():
        for pin in masters[component["master"]]["pins"]:
            if pin in ("VDD", "VSS") and ("*", pin) not in joined and (name, pin) not in joined:
                loose.append(f"{name}/{pin}")
    if loose:
        raise Failure(f"{len(loose)} supply pins on no supply net, such as {loose[0]}")
    return f"every cell and macro on {', '.join(sorted(design['supply']))}"


def connections(design):
    by_pin = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    return by_pin


def driver(design, masters, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = masters[design["components"][inst]["master"]]
        if master["pins"].get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def clock_root(design, masters, by_pin, inst):
    net = by_pin.get((inst, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        source = driver(design, masters, net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        cell = source[0]
        net = by_pin.get((cell, "CLK")) or by_pin.get((cell, "A"))
    return None


def check_chains(design, masters):
    by_pin = connections(design)
    components = design["components"]
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    plain_flops = [n for n, c in components.items() if re.match(r"DFF[HL]QN", c["master"])]
    if plain_flops:
        raise Failure(f"{len(plain_flops)} flops were not swapped, such as {plain_flops[0]}")
    if not scan_flops:
        raise Failure("no scan flops")
    loads = defaultdict(list)
    for (inst, pin), net in by_pin.items():
        loads[net].append((inst, pin))

    def through_buffers(net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in loads.get(current, []):
                if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                    pending.append(by_pin.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    seen = set()
    lengths = []
    for chain in range(CHAINS):
        port_in = f"scan_in[{chain}]"
        if port_in not in design["pins"]:
            raise Failure(f"no port {port_in}")
        net = design["pins"][port_in]["net"]
        previous_clock = None
        last_flop = None
        count = 0
        while True:
            scan_next = [(i, p) for i, p in through_buffers(net) if i != "PIN" and (
                (p == "SI" and components[i]["master"].startswith("SDF"))
                or (p == "D" and components[i]["master"].startswith("DLL")))]
            if not scan_next:
                break
            if len(scan_next) > 1:
                raise Failure(f"chain {chain} forks at net {net}")
            inst, pin = scan_next[0]
            if components[inst]["master"].startswith("DLL"):
                clock = clock_root(design, masters, by_pin, inst)
                if clock != previous_clock:
                    raise Failure(f"lockup {inst} is not on the clock {previous_clock} that launches into it")
                net = by_pin.get((inst, "Q"))
                previous_clock = "lockup"
                continue
            if inst in seen:
                raise Failure(f"flop {inst} is on two chains")
            seen.add(inst)
            clock = clock_root(design, masters, by_pin, inst)
            if clock is None:
                raise Failure(f"flop {inst} has no clock port")
            if previous_clock not in (None, "lockup") and clock != previous_clock:
                raise Failure(f"chain {chain} changes from {previous_clock} to {clock} at {inst} without a lockup latch")
            previous_clock = clock
            last_flop = inst
            count += 1
            net = by_pin.get((inst, "QN"))
        if last_flop is None:
            raise Failure(f"chain {chain} holds no flop")
        if fnmatch.fnmatchcase(last_flop, SYNC_FIRST_STAGE):
            raise Failure(f"chain {chain} ends on the synchronizer stage {last_flop}")
        out_net = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        ends = through_buffers(net)
        gates = [i for i, p in ends if i != "PIN" and components[i]["master"].startswith("AND")]
        reached = any(("PIN", f"scan_out[{chain}]") in through_buffers(by_pin.get((g, "Y"))) for g in gates)
        if not reached:
            raise Failure(f"chain {chain} does not reach scan_out[{chain}] through its test_mode gate")
        lengths.append(count)
    missing = scan_flops - seen
    if missing:
        raise Failure(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if max(lengths) - min(lengths) > 1:
        raise Failure(f"chains of {lengths} flops are not balanced")

    # SCAN ENABLE TREE
    enable_net = design["pins"].get("scan_en", {}).get("net")
    direct = [i for i, p in loads.get(enable_net, []) if p == "SE"]
    if direct:
        raise Failure(f"the scan_en port drives {len(direct)} scan enables itself")
    worst = 0
    pending = [enable_net]
    reached = 0
    while pending:
        net = pending.pop()
        sinks = [(i, p) for i, p in loads[net] if i != "PIN"]
        se_loads = [(i, p) for i, p in sinks if p == "SE"]
        reached += len(se_loads)
        worst = max(worst, len(sinks))
        for inst, pin in sinks:
            if pin == "A" and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                pending.append(by_pin.get((inst, "Y")))
    if reached < len(scan_flops):
        raise Failure(f"scan_en reaches {reached} of {len(scan_flops)} scan enables through buffers")
    if worst > SCAN_EN_FANOUT:
        raise Failure(f"a scan_en net drives {worst} pins; the tree is missing")
    return f"{CHAINS} chains of {lengths} flops, scan_en tree fanout at most {worst}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    checks = [
        ("utilization", lambda: check_utilization(design, masters, plan)),
        ("macro orientation", lambda: check_orientation(design, masters, plan)),
        ("keep-outs", lambda: check_keepouts(design, masters, settings)),
        ("pin sides", lambda: check_pins(design)),
        ("routing layers", lambda: check_layers(design, settings)),
        ("supply pins", lambda: check_supply(design, masters)),
        ("scan chains", lambda: check_chains(design, masters)),
    ]
    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        settings = read_config(args.config)
        plan = json.loads(need(args.plan).read_text())
    except Failure as failure:
        print(f"FAIL inputs: {failure}")
        print(f"0 passed, {len(checks)} failed")
        return 1

    passed = failed = 0
    for name, check in checks:
        try:
            print(f"PASS {name}: {check()}")
            passed += 1
        except (Failure, KeyError, TypeError, ValueError) as failure:
            print(f"FAIL {name}: {failure}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
