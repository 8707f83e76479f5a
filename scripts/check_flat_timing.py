#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

from check_common import Failure, main_guard, need, read_netlists, run

# A SPEF read under the wrong path annotates nothing, so more than a few
# unannotated drivers mean that parasitics are missing.
UNANNOTATED_SHARE = 0.005


def parse(log, corner):
    sections = {}
    current = None
    for line in log.splitlines():
        if line.startswith("FLAT "):
            current = line.split()[1]
            sections[current] = []
        elif current:
            sections[current].append(line)
    if "end" not in sections:
        raise Failure(f"{corner}: the timing run stopped before its results")

    def number(section, pattern):
        text = "\n".join(sections.get(section, []))
        match = re.search(pattern, text)
        if not match:
            raise Failure(f"{corner}: no '{pattern}' in the {section} results")
        return float(match.group(1))

    unit = re.search(r"^\s*time 1(\w+)", log, re.M)
    if not unit or unit.group(1) != "ps":
        raise Failure(f"{corner}: time unit is not ps")
    unannotated = re.search(r"Found (\d+) unannotated drivers", log)
    if not unannotated:
        raise Failure(f"{corner}: no parasitic annotation report")
    return {
        "setup": number("setup", r"worst slack max (-?[\d.]+)"),
        "tns": number("setup", r"tns max (-?[\d.]+)"),
        "hold": number("hold", r"worst slack min (-?[\d.]+)"),
        "unannotated": int(unannotated.group(1)),
    }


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
    args = parser.parse_args()

    if not args.sta.strip():
        raise Failure("no timing tool given; it is set in the tools' make include")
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
    block_cells = sum(len(module.instances) for name, module in modules.items() if name != args.top)
    cells = len(modules[args.top].instances) + len(args.instance) * block_cells
    allowed = int(UNANNOTATED_SHARE * cells)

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
        results.figure(f"setup_slack_ps_{name}", figures["setup"])
        results.figure(f"setup_tns_ps_{name}", figures["tns"])
        results.figure(f"hold_slack_ps_{name}", figures["hold"])
        results.figure(f"unannotated_drivers_{name}", figures["unannotated"])
        results.check(figures["unannotated"] <= allowed,
                      f"{name}: {figures['unannotated']} drivers without parasitics (at most {allowed})")
        results.check(figures["setup"] >= 0, f"{name}: worst setup slack {figures['setup']} ps")
        results.check(figures["hold"] >= 0, f"{name}: worst hold slack {figures['hold']} ps")


if __name__ == "__main__":
    main_guard("check_flat_timing", body)
