#!/usr/bin/env python3
import argparse
import json
import re
import shlex
from pathlib import Path

from check_common import Failure, cut_cell_models, main_guard, need, netlist_cells, run

KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b")


def rtl_cells(paths):
    cells = set()
    for path in paths:
        cells.update(KIT_CELL.findall(need(path).read_text(errors="replace")))
    return cells


def simulate(results, name, command_template, sources, top, work, timeout_s):
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in sources) + "\n")
    command = shlex.split(command_template.format(files=file_list, top=top))
    status, log, seconds = run(command, work / "sim.log", timeout_s, cwd=work)
    results.note(f"{name}: simulated in {seconds:.0f} s")

    checked = re.search(r"^XPROP CHECKED (\d+)", log, re.M)
    total = re.search(r"^XPROP UNKNOWN_TOTAL (\d+)", log, re.M)
    if not checked or not total or not re.search(r"^XPROP END", log, re.M):
        raise Failure(f"{name}: the simulation did not finish (exit {status}), see {work / 'sim.log'}")
    errors = re.findall(r"^(?:ERROR|%Error|Error).*$", log, re.M)
    for line in errors[:5]:
        results.note(f"{name}: {line}")
    results.check(status == 0 and not errors, f"{name}: simulation ended with exit {status} and {len(errors)} errors")
    for line in re.findall(r"^XPROP UNKNOWN .*$", log, re.M)[:10]:
        results.note(f"{name}: {line[6:]}")
    start = re.search(r"^XPROP START_UNKNOWN (\d+)", log, re.M)
    if not start:
        raise Failure(f"{name}: no count of unknown outputs at the start")
    results.figure(f"{name}_unknown_before_reset", int(start.group(1)))
    results.check(int(start.group(1)) > 0, f"{name}: control outputs unknown before the first reset, "
                                          f"so the run starts from an unknown state")
    checked = int(checked.group(1))
    unknown = int(total.group(1))
    results.figure(f"{name}_samples", checked)
    results.figure(f"{name}_unknown_samples", unknown)
    results.check(checked > 0 and unknown == 0,
                  f"{name}: {unknown} of {checked} samples of control outputs unknown after reset")


def body(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {files} and {top} in its place")
    parser.add_argument("--design", required=True, help="design.json, for the RTL sources")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--stage", default="synthesized")
    parser.add_argument("--kit-verilog", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if "{files}" not in args.simulator or "{top}" not in args.simulator:
        raise Failure("the simulator command needs {files} and {top}; it is set in the tools' make include")
    design = json.loads(need(args.design).read_text())
    # Paths in a design file count from the project's root, where the check runs.
    rtl = [str(Path(path)) for path in design["files"]]
    for path in [args.bench] + args.model + args.netlist:
        need(path)
    top = Path(args.bench).stem
    work = Path(args.work).resolve()

    # RTL
    cut_cell_models(rtl_cells(rtl), args.kit_verilog, work / "rtl" / "cells.v")
    simulate(results, "rtl", args.simulator, [work / "rtl" / "cells.v"] + args.model + rtl + [args.bench],
             top, work / "rtl", args.timeout)

    # NETLIST
    if not args.netlist:
        raise Failure("no netlist given")
    cut_cell_models(netlist_cells(args.netlist), args.kit_verilog, work / "netlist" / "cells.v")
    simulate(results, args.stage, args.simulator,
             [work / "netlist" / "cells.v"] + args.model + args.netlist + [args.bench],
             top, work / "netlist", args.timeout)


if __name__ == "__main__":
    main_guard("check_xprop", body)
