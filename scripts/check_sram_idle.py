#!/usr/bin/env python3
import argparse
import re
import shlex
from pathlib import Path

from check_common import Failure, bench_figures, bench_verdict, cut_cell_models, main_guard, need, netlist_cells, run

WINDOW_FIGURES = ("sram_window_cycles", "sram_window_idle_cycles", "sram_window_enable_cycles")


def body(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {files} and {top} in its place")
    parser.add_argument("--stage", required=True, help="name of the netlists' stage, for the output")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bench", action="append", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--run", required=True, help="plusargs of the bench's idle run")
    parser.add_argument("--kit-verilog", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if "{files}" not in args.simulator or "{top}" not in args.simulator:
        raise Failure("the simulator command needs {files} and {top}; it is set in the tools' make include")
    for path in args.netlist + args.model + args.bench:
        need(path)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cut_cell_models(netlist_cells(args.netlist), args.kit_verilog, work / "cells.v")
    sources = [work / "cells.v"] + args.model + args.netlist + args.bench
    file_list = work / "files.f"
    file_list.write_text("".join(f"+incdir+{Path(path).resolve()}\n" for path in args.include) +
                         "".join(f"{Path(path).resolve()}\n" for path in sources))

    # The bench reads its data from the project's root, so it runs there.
    name = args.run.replace("+", "").replace(" ", ",")
    command = shlex.split(args.simulator.format(files=file_list, top=args.bench_top)) + args.run.split()
    status, log, seconds = run(command, work / "run.log", args.timeout)
    passed, failures = bench_verdict(log)
    errors = re.findall(r"^(?:ERROR|%Error).*$", log, re.M)
    for line in (failures + errors)[:5]:
        results.note(f"{name}: {line[:300]}")
    results.check(status == 0 and passed and not errors,
                  f"{name} on the {args.stage} netlists: {'BENCH PASS' if passed else 'no BENCH PASS'}, "
                  f"exit {status}, {len(errors)} errors, {seconds:.0f} s")

    figures = bench_figures(log)
    missing = [figure for figure in WINDOW_FIGURES if figure not in figures]
    if missing:
        raise Failure(f"{name}: no {', '.join(missing)} in the log")
    cycles, idle_cycles, enable_cycles = (int(figures[figure]) for figure in WINDOW_FIGURES)
    results.figure("sram_window_cycles", cycles)
    results.figure("sram_window_idle_cycles", idle_cycles)
    results.figure("sram_window_enable_cycles", enable_cycles)
    if cycles == 0:
        raise Failure(f"{name}: the idle window has no cycles")
    if enable_cycles == 0:
        results.check(True, f"idle window on the {args.stage} netlists: every macro enable low in all "
                            f"{cycles} cycles ({idle_cycles} idle at the pins)")
    else:
        results.fail(f"idle window on the {args.stage} netlists: macro enables high in {enable_cycles} "
                     f"of {cycles} cycles ({idle_cycles} idle at the pins)")


if __name__ == "__main__":
    main_guard("check_sram_idle", body)
