"""Read the engine's abstract and timing views back against its layout and sign-off."""
import argparse
import fnmatch
import math
import re
from pathlib import Path

from check_common import Failure, main_guard, need, run

CORNERS = ("slow", "typical", "fast")
CLOCKS = ("clk_core", "clk_ring", "tck")
ROUTING_LAYERS = [f"M{i}" for i in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


# DEF
def rotate(box, orient, x, y):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a),
            "W": lambda a, b: (-b, a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}[orient]
    points = [turn(a, b) for a, b in corners]
    xs = [x + a for a, _ in points]
    ys = [y + b for _, b in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = need(path, "DEF").read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Failure(f"{path}: no units, die area or pins")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        if "+ USE SIGNAL" not in entry:
            continue
        head = re.search(r"- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (head and shape and place):
            raise Failure(f"{path}: cannot read the pin '{entry.strip()[:60]}'")
        box = rotate(tuple(int(value) for value in shape.groups()[1:]), place.group(3),
                     int(place.group(1)), int(place.group(2)))
        pins[head.group(1)] = (head.group(2).lower(), shape.group(1), tuple(value / scale for value in box))
    if not pins:
        raise Failure(f"{path}: no signal pins")
    return die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    sides = [side for side, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                        ("south", y0 <= die[1]), ("north", y1 >= die[3])) if touches]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


# LEF
def read_lef(path, macro):
    text = need(path, "abstract").read_text(errors="replace")
    block = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
    if not block:
        raise Failure(f"{path}: no MACRO {macro}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise Failure(f"{path}: {macro} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", match.group(2))
        use = re.search(r"USE (\w+)", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[match.group(1)] = (direction.group(1).lower() if direction else None,
                                use.group(1) if use else None, shapes)
    obstruction = {}
    found = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if found:
        layer = None
        for line in found.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstruction.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))), pins, obstruction


def check_lef(results, path, die, def_pins):
    size, pins, obstruction = read_lef(path, "hjp_engine")
    results.check(abs(size[0] - (die[2] - die[0])) < 1e-3 and abs(size[1] - (die[3] - die[1])) < 1e-3,
                  f"LEF size {size[0]} by {size[1]} equals the die of the DEF")
    missing = sorted(set(def_pins) - set(pins))
    results.check(not missing, f"every signal pin of the DEF is in the LEF ({len(def_pins)} pins)"
                  + (f", missing {', '.join(missing[:5])}" if missing else ""))
    extra = sorted(name for name, pin in pins.items() if pin[1] == "SIGNAL" and name not in def_pins)
    results.check(not extra, "the LEF has no signal pin that the DEF lacks"
                  + (f": {', '.join(extra[:5])}" if extra else ""))
    wrong = []
    for name, (direction, layer, box) in sorted(def_pins.items()):
        if name not in pins:
            continue
        lef_direction, _, shapes = pins[name]
        sides = {edge_of(shape, (0.0, 0.0) + size) for _, shape in shapes}
        layers = {shape_layer for shape_layer, _ in shapes}
        if lef_direction != direction or layers != {layer} or sides != {edge_of(box, die)}:
            wrong.append(f"{name} ({lef_direction} {'/'.join(sorted(layers))} {'/'.join(sorted(sides))}"
                         f" against {direction} {layer} {edge_of(box, die)})")
    results.check(not wrong, "every LEF pin has the DEF's direction, layer and edge"
                  + (f": {'; '.join(wrong[:3])}" if wrong else ""))
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        layers = sorted({layer for layer, _ in pin[2]}) if pin else []
        results.check(pin is not None and pin[1] == use and layers == SUPPLY_LAYERS,
                      f"{supply} is a {use} pin on {' and '.join(SUPPLY_LAYERS)}"
                      + (f" (found {pin[1]} on {' '.join(layers)})" if pin else " (missing)"))
    outline = (0.0, 0.0) + size
    closed = [layer for layer in ROUTING_LAYERS if outline in obstruction.get(layer, [])]
    results.check(closed == ROUTING_LAYERS, f"obstructions cover the die on {' '.join(ROUTING_LAYERS)}"
                  + ("" if closed == ROUTING_LAYERS else f" (only {' '.join(closed)})"))
    above = sorted(layer for layer in obstruction if layer in SUPPLY_LAYERS)
    results.check(not above, "no obstruction on M8 or M9" + (f" ({' '.join(above)})" if above else ""))


# LIBERTY
def read_liberty(path, cell):
    text = need(path, "timing view").read_text(errors="replace")
    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not start:
        raise Failure(f"{path}: no cell {cell}")
    pins = {}
    depth = 0
    stack = []
    position = start.end()
    depth = 1
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    current_pin = None
    current_timing = None
    for match in token.finditer(text, position):
        if match.group(0) == "}":
            depth -= 1
            kind = stack.pop() if stack else None
            if kind == "timing" and current_pin is not None:
                pins[current_pin]["arcs"].append((current_timing.get("related_pin"), current_timing.get("timing_type", "combinational")))
                current_timing = None
            elif kind == "pin":
                current_pin = None
            if depth == 0:
                break
        elif match.group(1):
            depth += 1
            stack.append(match.group(1))
            if match.group(1) == "pin":
                current_pin = match.group(2)
                pins[current_pin] = {"direction": None, "arcs": []}
            elif match.group(1) == "timing":
                current_timing = {}
        elif current_timing is not None and match.group(3) in ("related_pin", "timing_type"):
            current_timing[match.group(3)] = match.group(4).strip()
        elif current_pin is not None and current_timing is None and match.group(3) == "direction":
            pins[current_pin]["direction"] = match.group(4).strip()
    if depth != 0:
        raise Failure(f"{path}: cell {cell} does not end")
    if not pins:
        raise Failure(f"{path}: cell {cell} has no pins")
    return pins


def has_check(arcs, check):
    kinds = {"setup": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
             "hold": ("hold_rising", "hold_falling", "removal_rising", "removal_falling")}[check]
    return any(kind in kinds for _, kind in arcs)


# WRAPPER
def write_wrapper(path, def_pins, top, cell, instance):
    buses = {}
    for name, (direction, _, _) in def_pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, set()])
        if bit is not None:
            entry[1].add(bit)
    lines = [f"module {top} ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    lines += [f"  {cell} {instance} (\n{connections}\n  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def read_slack(path):
    found = {}
    for line in need(path, "read-back table").read_text().splitlines():
        words = line.split("\t")
        if len(words) != 4:
            raise Failure(f"{path}: cannot read '{line[:60]}'")
        values = []
        for word in words[2:]:
            try:
                value = float(word)
            except ValueError:
                raise Failure(f"{path}: cannot read the slack '{word}' of {words[0]}")
            values.append(value if abs(value) < 1e20 else math.inf)
        found[words[0]] = (words[1], values[0], values[1])
    return found


def read_expected(path):
    expected = {}
    source = None
    for line in need(path, "expected port slack").read_text().splitlines():
        if line.startswith("#") and source is None:
            source = line.lstrip("# ").strip()
        if line.startswith("#") or not line.strip():
            continue
        words = line.split("\t")
        if len(words) != 4:
            raise Failure(f"{path}: cannot read '{line[:60]}'")
        expected[(words[0], words[1], words[2])] = float(words[3])
    if not expected:
        raise Failure(f"{path} holds no figures")
    return expected, source


def reference_spread(path, corner):
    """The widest spread of early and late reference arrival of the corner, in ps."""
    text = need(path, "die-level constraints").read_text()
    line = re.search(rf"^  {corner} \{{(.*)\}}$", text, re.M)
    if not line:
        raise Failure(f"{path}: no reference arrivals for the {corner} corner")
    pairs = re.findall(r"(\w+) \{(-?[\d.]+) (-?[\d.]+)\}", line.group(1))
    if len(pairs) != len(CLOCKS):
        raise Failure(f"{path}: cannot read the {corner} reference arrivals")
    return max(float(late) - float(early) for _, early, late in pairs)


def body(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the engine's abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=engine view")
    parser.add_argument("--kit-lib", action="append", required=True, help="CORNER=kit Liberty with the port drivers")
    parser.add_argument("--sdc", required=True, help="the die-level constraints of the mode")
    parser.add_argument("--mode", default="func", help="the mode of the views and constraints")
    parser.add_argument("--expected", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-share", type=float, default=0.0,
                        help="share of a figure allowed where it exceeds --tolerance-ps")
    parser.add_argument("--unused", nargs="*", default=[],
                        help="port patterns that the views' mode does not use, left out of the comparison")
    parser.add_argument("--uncredited", action="store_true",
                        help="the expected figures give no common clock path credit at the outputs")
    parser.add_argument("--required", nargs="*", default=[],
                        help="port patterns that need a setup and a hold figure at every corner")
    parser.add_argument("--asynchronous", nargs="*", default=[],
                        help="resets whose bound ignores the clock latency, which a view cannot hold")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    die, def_pins = read_def(args.def_path)
    results.figure("signal_pins", len(def_pins))

    # ABSTRACT
    check_lef(results, args.lef, die, def_pins)

    views = dict(item.split("=", 1) for item in args.lib)
    kit = dict(item.split("=", 1) for item in args.kit_lib)
    expected, source = read_expected(args.expected)
    results.note(f"{args.mode}: expected figures from {args.expected}: {source or 'no header'}")
    top = "hjp_engine_wrapper"
    instance = "u_engine"
    wrapper = work / f"{top}.v"
    write_wrapper(wrapper, def_pins, top, "hjp_engine", instance)

    for corner in CORNERS:
        if corner not in views or corner not in kit:
            raise Failure(f"no view or kit Liberty given for the {corner} corner")
        label = f"{args.mode} {corner}"
        prefix = corner if args.mode == "func" else f"{args.mode}_{corner}"

        # TIMING VIEW
        pins = read_liberty(views[corner], "hjp_engine")
        missing = sorted(set(def_pins) - set(pins))
        results.check(not missing, f"{label}: every signal pin of the DEF is in the Liberty"
                      + (f", missing {', '.join(missing[:5])}" if missing else ""))
        turned = sorted(name for name in def_pins if name in pins and pins[name]["direction"] != def_pins[name][0])
        results.check(not turned, f"{label}: every Liberty pin has the DEF's direction"
                      + (f", not {', '.join(turned[:5])}" if turned else ""))

        # A port that must be judged in this mode may not lack a figure, or
        # its comparison would be skipped without a word.
        if args.required:
            unfigured = sorted(f"{port} {check}" for port in def_pins for check in ("setup", "hold")
                               if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.required)
                               and (port, corner, check) not in expected)
            results.check(not unfigured, f"{label}: every port of {' '.join(args.required)} has an expected"
                          " setup and hold figure"
                          + (f", {len(unfigured)} lack one: {', '.join(unfigured[:4])}" if unfigured else ""))

        # Each check that sign-off timed at a port needs its arc in the view.
        absent = []
        for (port, figure_corner, check), _ in sorted(expected.items()):
            if figure_corner != corner or port not in pins:
                continue
            arcs = pins[port]["arcs"]
            if def_pins[port][0] == "input" and not has_check(arcs, check):
                absent.append(f"no {check} check at {port}")
            if def_pins[port][0] == "output" and not any(kind in ("rising_edge", "falling_edge") for _, kind in arcs):
                absent.append(f"no clock-to-output arc at {port}")
        absent = sorted(set(absent))
        results.check(not absent, f"{label}: every port check with an expected figure has its arc in the view"
                      + (f": {'; '.join(absent[:4])}" if absent else ""))

        # READ-BACK
        out = work / f"slack_{corner}.tsv"
        out.unlink(missing_ok=True)
        env = dict(__import__("os").environ, VIEW_LEFS=f"{args.tech_lef} {args.lef}",
                   VIEW_LIBS=f"{kit[corner]} {views[corner]}", VIEW_NETLIST=str(wrapper), VIEW_TOP=top,
                   VIEW_INSTANCE=instance, VIEW_CORNER=corner, VIEW_SDC=args.sdc, VIEW_OUT=str(out))
        status, log, seconds = run([args.sta, "-exit", "-no_splash", "-threads", "1", args.script],
                                   work / f"readback_{corner}.log", args.timeout, env=env)
        if status != 0 or not out.is_file():
            tail = " | ".join(log.strip().splitlines()[-3:])
            raise Failure(f"{label}: the views could not be read back (exit {status}): {tail}")
        errors = [line for line in log.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
        if errors:
            raise Failure(f"{label}: the read-back reports {errors[0][:100]}")
        slack = read_slack(out)
        gone = sorted(set(def_pins) - set(slack))
        results.check(not gone, f"{label}: every port of the engine is a port of the wrapper"
                      + (f", missing {', '.join(gone[:5])}" if gone else ""))

        # COMPARISON
        # Sign-off lists the worst path of each endpoint, so an input's figure
        # there may be a better path than its worst, and only an optimistic
        # read-back is a fault. An output's reference register shares the tree
        # with its launch register, whose common part sign-off credits and the
        # view cannot, so an output may also read up to the reference's spread
        # of early and late arrival worse.
        spread = reference_spread(args.sdc, corner)
        optimistic = []
        pessimistic = []
        below = 0
        compared = 0
        worst = {}
        for (port, figure_corner, check), figure in sorted(expected.items()):
            if figure_corner != corner or port not in slack or port in args.asynchronous:
                continue
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.unused):
                continue
            direction, setup, hold = slack[port]
            value = setup if check == "setup" else hold
            compared += 1
            if math.isinf(value):
                optimistic.append(f"{port} {check}: no check in the read-back, expected {figure:.1f} ps")
                continue
            side = f"{direction}_{check}"
            if value < worst.get(side, (math.inf, ""))[0]:
                worst[side] = (value, port)
            # The slices' arcs are tables of their whole inner paths, so the
            # read-back's error grows with the path: a port with hundreds of
            # ps of slack may read a few percent better than sign-off.
            allowance = max(args.tolerance_ps, args.tolerance_share * abs(figure))
            # Figures from the layout's own timing lack sign-off's credit for
            # the tree that an output's launch register shares with the
            # reference register, so an output may read up to the spread
            # better than them. In func they read 10 to 51 ps below sign-off.
            if args.uncredited and direction == "output":
                allowance = spread + args.tolerance_ps
            if value > figure + allowance:
                optimistic.append(f"{port} {check}: {value:.1f} ps against expected {figure:.1f} ps")
            elif direction == "output" and value < figure - spread - args.tolerance_ps:
                pessimistic.append(f"{port} {check}: {value:.1f} ps against expected {figure:.1f} ps")
            elif value < figure - args.tolerance_ps:
                below += 1
        if not compared:
            raise Failure(f"{label}: no expected port figure to compare")
        for side, (value, port) in sorted(worst.items()):
            results.figure(f"{prefix}_{side}_ps", round(value, 1))
            results.note(f"{label}: worst {side.replace('_', ' ')} {value:.1f} ps at {port}")
        results.check(not optimistic, f"{label}: no port of {compared} reads more than {args.tolerance_ps:g} ps"
                      f" (or {100 * args.tolerance_share:g}% of its slack) better than expected"
                      + (f", outputs {spread + args.tolerance_ps:.1f} ps" if args.uncredited else "") + (f", {len(optimistic)} do: " + "; ".join(optimistic[:3])
                                                  if optimistic else ""))
        results.check(not pessimistic, f"{label}: no output reads worse than expected by more than the "
                      f"reference spread of {spread:.1f} ps and {args.tolerance_ps:g} ps"
                      + (f", {len(pessimistic)} do: " + "; ".join(pessimistic[:3]) if pessimistic else ""))
        results.figure(f"{prefix}_ports_below", below)
        results.note(f"{label}: {below} port figures read more than {args.tolerance_ps:g} ps worse than expected,"
                     " within the bounds above; asynchronous resets "
                     f"{' '.join(args.asynchronous)} and ports {' '.join(args.unused)} are not compared")
        unjudged = sum(1 for port in def_pins if not any((port, corner, check) in expected for check in ("setup", "hold")))
        results.note(f"{label}: {unjudged} ports have no expected figure and are not compared")


if __name__ == "__main__":
    main_guard("check_views", body)
