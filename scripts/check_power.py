#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
from pathlib import Path

from check_common import (Connectivity, Failure, bench_figures, bench_verdict, cut_cell_models, main_guard,
                          model_outputs, need, netlist_cells, read_netlists, run)

IDLE_LIMIT = 0.15
ONE_SLICE_LIMIT = 0.40
COVERAGE_LIMIT_PCT = 95.0
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


# ACTIVITY ON CELL PINS
# The dump holds the nets of each level, and the power tool takes activity
# only on pins. Each cell output pin is declared in the dump under its
# instance, as an alias of the net that it drives, so the value changes are
# not copied.
def alias_dump(source, target, modules, top, scope, instances, outputs):
    scopes = {scope: top}
    for instance in instances:
        scopes[f"{scope}/{instance}"] = modules[top].instances_by_name[instance].cell
    connectivity = {name: Connectivity(modules[name], modules, outputs) for name in set(scopes.values())}

    declared = 0
    aliased = 0
    with open(source, "rb") as reader, open(target, "wb") as writer:
        stack = []
        codes = []
        for raw in reader:
            line = raw.decode(errors="replace")
            words = line.split()
            if words[:1] == ["$scope"]:
                stack.append(words[2])
                codes.append({})
            elif words[:1] == ["$var"] and len(words) >= 6 and stack:
                width = int(words[2])
                name = words[4] if words[5] == "$end" or width > 1 else words[4] + words[5]
                codes[-1][name] = (words[3], width)
            elif words[:1] == ["$upscope"]:
                path = "/".join(stack)
                if path in scopes:
                    lines, counted, matched = alias_lines(connectivity[scopes[path]], codes[-1])
                    writer.write(lines.encode())
                    declared += counted
                    aliased += matched
                stack.pop()
                codes.pop()
            writer.write(raw)
            if words[:1] == ["$enddefinitions"]:
                break
        else:
            raise Failure(f"{source}: no end of definitions")
        shutil.copyfileobj(reader, writer, 1 << 24)
    if declared == 0:
        raise Failure(f"{source}: no scope {scope} with the design's nets")
    return declared, aliased


def alias_lines(connectivity, codes):
    by_instance = {}
    counted = 0
    matched = 0
    for bit, (instance, pin) in connectivity.driver.items():
        if instance.cell in connectivity.modules:
            continue
        counted += 1
        code, width = codes.get(bit, (None, 0))
        if code is None:
            # A port bit is dumped as part of its bus, which cannot be
            # aliased bit by bit. The port itself carries the activity.
            if codes.get(bit.split("[")[0], (None, 0))[1] > 1:
                matched += 1
            continue
        if width != 1:
            raise Failure(f"net {bit} is dumped {width} bits wide")
        matched += 1
        by_instance.setdefault(instance.name, []).append((pin, code))
    text = []
    for name, pins in by_instance.items():
        text.append(f"$scope module {name} $end\n")
        for pin, code in pins:
            reference = pin.replace("[", " [")
            text.append(f"$var wire 1 {code} {reference} $end\n")
        text.append("$upscope $end\n")
    return "".join(text), counted, matched


# POWER REPORT
def parse_power(log, name):
    if "POWER end" not in log:
        raise Failure(f"{name}: the power run stopped before its results")
    groups = {}
    for group in CELL_GROUPS + ("Macro", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", log, re.M)
        if not match:
            raise Failure(f"{name}: no {group} line in the power report")
        groups[group] = float(match.group(4)) * 1e3
    annotated = re.search(r"^vcd\s+(\d+)", log, re.M)
    if not annotated:
        raise Failure(f"{name}: no activity annotation report")
    groups["annotated_pins"] = int(annotated.group(1))
    return groups


# POWER OF THE TOP ALONE
# The instance reports of the blocks, the macros and the top's own cells.
# Summed, they must give the groups of the total report, or some cell was
# left out or counted twice. The Total line can differ from the sum of the
# groups by about one part in 10,000, so the rows are held to the groups.
SHARE_TOLERANCE = 1e-4
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]\d+)?"
INSTANCE_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})\s+(\S+)$")
INSTANCE_HEADER = re.compile(r"^\s*(Internal\s+Switching\s+Leakage\s+Total|(Power\s+){4}\(Watts\)|-+)\s*$")


def instance_sections(log, name):
    if "POWER total" not in log:
        raise Failure(f"{name}: no total report in the power run's output")
    sections = {}
    current = None
    for line in log[log.index("POWER total"):].splitlines()[1:]:
        if line.startswith("POWER end"):
            break
        if line.startswith("POWER "):
            words = line.split()
            current = " ".join(word for word in words[1:] if not word.isdigit())
            sections[current] = ([], int(words[-1]) if words[-1].isdigit() else None)
        elif current is None or not line.strip() or INSTANCE_HEADER.match(line):
            continue
        else:
            row = INSTANCE_ROW.match(line)
            if not row:
                raise Failure(f"{name}: unparsed line in the {current} report: '{line.strip()}'")
            sections[current][0].append((row.group(2), float(row.group(1)) * 1e3))
    return sections


def top_share(log, name, groups, blocks):
    sections = instance_sections(log, name)
    for section in ("memories", "top cells") + (("blocks",) if blocks else ()):
        if section not in sections:
            raise Failure(f"{name}: no {section} report in the power run's output")
        rows, count = sections[section]
        if count is not None and count != len(rows):
            raise Failure(f"{name}: {count} instances in the {section} report, {len(rows)} rows")
    block_rows = dict(sections["blocks"][0]) if blocks else {}
    if set(block_rows) != set(blocks):
        raise Failure(f"{name}: the blocks report lists {', '.join(sorted(block_rows)) or 'none'}")

    memories = sections["memories"][0]
    top_macros = sum(power for instance, power in memories if instance.split("/")[0] not in blocks)
    top_cells = sum(power for instance, power in sections["top cells"][0])
    macros = sum(power for instance, power in memories)
    cells = sum(groups[group] for group in CELL_GROUPS)
    whole = top_cells + top_macros + sum(block_rows.values())
    if abs(macros - groups["Macro"]) > SHARE_TOLERANCE * groups["Macro"]:
        raise Failure(f"{name}: the macros sum to {macros:.3f} mW against the Macro group's {groups['Macro']:.3f} mW")
    if abs(whole - cells - groups["Macro"]) > SHARE_TOLERANCE * (cells + groups["Macro"]):
        raise Failure(f"{name}: the top's cells, its macros and the blocks sum to {whole:.3f} mW "
                      f"against the groups' {cells + groups['Macro']:.3f} mW")
    return top_cells, top_macros


def body(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} and {top} in its place")
    parser.add_argument("--sta", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--block-instance", action="append", default=[])
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--block-spef", default="")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bench", action="append", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--dump-top", required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--run", action="append", required=True,
                        metavar="NAME=PLUSARGS:FROM_FIGURE:TO_FIGURE")
    parser.add_argument("--libs", required=True, help="Liberty files, comma separated")
    parser.add_argument("--corner", required=True, help="name of the Liberty corner, for the output")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--kit-verilog", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--max-top-cell-power", type=float, metavar="MW",
                        help="the workload run's standard-cell power of the top alone must be below this")
    args = parser.parse_args()

    if not args.sta.strip():
        raise Failure("no timing tool given; it is set in the tools' make include")
    if "{files}" not in args.simulator or "{top}" not in args.simulator:
        raise Failure("the simulator command needs {files} and {top}; it is set in the tools' make include")
    for path in args.netlist + args.model + args.bench + [args.script, args.sdc]:
        need(path)
    if args.top_spef or args.block_spef:
        need(args.top_spef, "SPEF")
        need(args.block_spef, "SPEF")
    libs = [lib for lib in args.libs.split(",") if lib]
    for lib in libs:
        need(lib, "Liberty")

    # The run names workload, idle and one_slice are the ones judged.
    runs = {}
    for item in args.run:
        name, rest = item.split("=", 1)
        plusargs, start, end = rest.rsplit(":", 2)
        runs[name] = (plusargs, start, end)
    for name in ("workload", "idle", "one_slice"):
        if name not in runs:
            raise Failure(f"no run named {name}")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise Failure(f"no module {args.top} in the netlists")
    for module in modules.values():
        module.instances_by_name = {instance.name: instance for instance in module.instances}
    outputs = model_outputs(args.model)
    cut_cell_models(netlist_cells(args.netlist), args.kit_verilog, work / "cells.v")
    sources = [work / "cells.v"] + args.model + args.netlist + args.bench
    includes = "".join(f"+incdir+{Path(path).resolve()}\n" for path in args.include)
    (work / "bench.f").write_text(includes + "".join(f"{Path(path).resolve()}\n" for path in sources))
    (work / "dump.f").write_text(includes + "".join(f"{Path(path).resolve()}\n"
                                                    for path in sources + [args.dump_top]))
    dump_module = Path(args.dump_top).stem
    scope = f"{dump_module}/bench/dut"

    power = {}
    for name, (plusargs, start_figure, end_figure) in runs.items():
        # Window of the run's steady state, from a run without a dump.
        command = shlex.split(args.simulator.format(files=work / "bench.f", top=args.bench_top)) + plusargs.split()
        status, log, seconds = run(command, work / f"{name}_bench.log", args.timeout)
        passed, failures = bench_verdict(log)
        if status != 0 or not passed:
            raise Failure(f"{name}: the bench run failed on the {args.stage} netlists, see {work / (name + '_bench.log')}")
        figures = bench_figures(log)
        if start_figure not in figures or end_figure not in figures:
            raise Failure(f"{name}: the run printed no {start_figure} and {end_figure}")
        start, end = figures[start_figure], figures[end_figure]

        # Activity over the window.
        dump = work / f"{name}.vcd"
        command = shlex.split(args.simulator.format(files=work / "dump.f", top=dump_module)) + plusargs.split() + \
            [f"+dump={dump}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"]
        status, log, seconds = run(command, work / f"{name}_dump.log", args.timeout)
        if status != 0 or "POWER WINDOW" not in log:
            raise Failure(f"{name}: the dump run failed, see {work / (name + '_dump.log')}")
        pins = work / f"{name}_pins.vcd"
        declared, aliased = alias_dump(dump, pins, modules, args.top, scope, args.block_instance, outputs)
        dump.unlink()
        coverage = 100.0 * aliased / declared

        # Power over the window.
        environment = dict(os.environ,
                           POWER_LIBS=" ".join(str(Path(lib).resolve()) for lib in libs),
                           POWER_NETLISTS=" ".join(str(Path(path).resolve()) for path in args.netlist),
                           POWER_TOP=args.top,
                           POWER_SDC=str(Path(args.sdc).resolve()),
                           POWER_TOP_SPEF=str(Path(args.top_spef).resolve()) if args.top_spef else "",
                           POWER_BLOCK_SPEF=str(Path(args.block_spef).resolve()) if args.block_spef else "",
                           POWER_BLOCK_INSTANCES=" ".join(args.block_instance),
                           POWER_SCOPE=scope,
                           POWER_VCD=str(pins),
                           SIGNOFF_MODE="func")
        command = [args.sta, "-threads", str(args.threads), "-exit", str(Path(args.script).resolve())]
        status, log, seconds = run(command, work / f"{name}_power.log", args.timeout, cwd=work, env=environment)
        if status != 0:
            raise Failure(f"{name}: the power run ended with {status}, see {work / (name + '_power.log')}")
        groups = parse_power(log, name)
        top_cells, top_macros = top_share(log, name, groups, args.block_instance)
        pins.unlink()
        cells = sum(groups[group] for group in CELL_GROUPS)
        power[name] = (cells, groups["Total"], top_cells)
        results.note(f"{name}: window {start} to {end} ns")
        results.figure(f"{name}_cell_power_mw", round(cells, 3))
        results.figure(f"{name}_macro_power_mw", round(groups["Macro"], 3))
        results.figure(f"{name}_power_mw", round(groups["Total"], 3))
        results.figure(f"{name}_activity_pct", round(coverage, 2))
        results.figure(f"{name}_top_cell_power_mw", f"{top_cells:.3f}")
        results.figure(f"{name}_top_macro_power_mw", f"{top_macros:.3f}")
        results.check(coverage >= COVERAGE_LIMIT_PCT and groups["annotated_pins"] >= aliased,
                      f"{name}: {aliased} of {declared} nets driven by cells have dumped activity, "
                      f"{coverage:.1f}% (at least {COVERAGE_LIMIT_PCT}%); {groups['annotated_pins']} pins annotated")

    # Idle is judged on standard cells alone, one slice on the whole engine.
    idle_ratio = power["idle"][0] / power["workload"][0]
    one_slice_ratio = power["one_slice"][1] / power["workload"][1]
    results.figure("idle_to_full_cell_power", round(idle_ratio, 4))
    results.figure("idle_to_full_power", round(power["idle"][1] / power["workload"][1], 4))
    results.figure("one_slice_to_full_cell_power", round(power["one_slice"][0] / power["workload"][0], 4))
    results.figure("one_slice_to_full_power", round(one_slice_ratio, 4))
    parasitics = "with extracted parasitics" if args.top_spef else "without parasitics or wire load"
    results.note(f"estimate: {args.stage} netlists {parasitics}, {args.corner} Liberty, "
                 f"macros from their typical views only")
    results.check(idle_ratio <= IDLE_LIMIT,
                  f"idle standard-cell power is {100 * idle_ratio:.1f}% of full load (at most {100 * IDLE_LIMIT:.0f}%)")
    results.check(one_slice_ratio <= ONE_SLICE_LIMIT,
                  f"one-slice power is {100 * one_slice_ratio:.1f}% of full load (at most {100 * ONE_SLICE_LIMIT:.0f}%)")
    # The bound is judged on the figure as printed, to the microwatt.
    if args.max_top_cell_power is not None:
        top_cells = round(power["workload"][2], 3)
        results.check(top_cells < args.max_top_cell_power,
                      f"top standard-cell power at full load is {top_cells:.3f} mW "
                      f"(below {args.max_top_cell_power:.3f} mW)")


if __name__ == "__main__":
    main_guard("check_power", body)
