#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from coupling_exposure import Failure, read_spef  # noqa: E402

PIN = re.compile(r"^\s*((?:-?[\d.]+\s+)*)([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")
CLOCK_NET = re.compile(r"(^|/)(clknet_|clkbuf_|clk_core$|clk_ring$|tck$)")


def paths_in(path):
    """Each full path report of a log: its endpoint, type, and the stages up to the data arrival."""
    if not Path(path).is_file():
        raise Failure(f"missing log {path}")
    reports = []
    current = None
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "end": None, "type": None, "stages": [], "open": True}
            reports.append(current)
        elif current is None or not current["open"]:
            continue
        elif line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Type: "):
            current["type"] = line.split()[2]
        elif "data arrival time" in line:
            current["open"] = False
        elif NET.match(line) and current["stages"]:
            current["stages"][-1]["net"] = NET.match(line).group(1)
        elif PIN.match(line):
            numbers, edge, pin, cell = PIN.match(line).groups()
            values = [float(value) for value in numbers.split()]
            if len(values) not in (2, 3, 4, 5):
                raise Failure(f"{path}:{number}: cannot read the stage '{line.strip()}'")
            stage = {"pin": pin, "cell": cell, "edge": edge, "delay": values[-2], "time": values[-1],
                     "slew": values[-3] if len(values) >= 3 else None}
            if len(values) >= 4:
                stage["cap"] = values[-4]
            current["stages"].append(stage)
    return reports


def find(path, endpoint, side):
    instance = endpoint.rsplit("/", 1)[0]
    for report in paths_in(path):
        if report["type"] == side and report["end"] in (endpoint, instance) and report["stages"] \
                and report["stages"][-1]["pin"] == endpoint:
            return report
    raise Failure(f"{path}: no {side} path to {endpoint}; run it with CROSSTALK_TRACE='{endpoint}'")


def main():
    parser = argparse.ArgumentParser(description="Stage-by-stage change of one path between two crosstalk runs.")
    parser.add_argument("--reference", required=True, help="log of the factor-1 run")
    parser.add_argument("--bound", required=True, help="log of the bound run")
    parser.add_argument("--endpoint", required=True)
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--spef", required=True, help="factor-1 SPEF of the level")
    parser.add_argument("--block-spef", help="factor-1 SPEF of the blocks, for flat timing")
    parser.add_argument("--top", type=int, default=4)
    args = parser.parse_args()

    reference = find(args.reference, args.endpoint, args.side)
    bound = find(args.bound, args.endpoint, args.side)
    if reference["start"] != bound["start"]:
        raise Failure(f"the path to {args.endpoint} starts at {reference['start']} at factor 1 and at "
                      f"{bound['start']} under the bound; trace the pair {{{bound['start']} {args.endpoint}}}")
    before = {stage["pin"]: stage for stage in reference["stages"]}
    sign = 1 if args.side == "max" else -1
    changes = []
    for stage in bound["stages"]:
        if stage["pin"] in before:
            changes.append((sign * (stage["delay"] - before[stage["pin"]]["delay"]), stage, before[stage["pin"]]))
    total = bound["stages"][-1]["time"] - reference["stages"][-1]["time"]
    print(f"{args.side} path {bound['start']} to {args.endpoint}: arrival {reference['stages'][-1]['time']:.2f} ps "
          f"at factor 1, {bound['stages'][-1]['time']:.2f} ps under the bound ({total:+.2f} ps)")

    parasitics = read_spef(args.spef)
    blocks = read_spef(args.block_spef) if args.block_spef else None
    # A stage's delay takes in the wire before it, so its loss comes from its
    # own load and from the slew of the stage before.
    print("pin\tcell\tdelay_change_ps\tnet\tcap_before_ff\tcap_after_ff\tcoupling_share\tpartners")
    for change, stage, old in sorted(changes, key=lambda item: -item[0])[:args.top]:
        net = stage.get("net", "")
        source, name = parasitics, net
        if net not in parasitics.total and blocks and "/" in net:
            source, name = blocks, net.split("/", 1)[1]
        share = partners = ""
        if name in source.total:
            total_cap = source.total[name]
            share = f"{source.coupling[name] / total_cap:.0%}" if total_cap else ""
            ranked = sorted(source.partners[name].items(), key=lambda item: -item[1])[:3]
            partners = ", ".join(f"{other} {value:.2f} fF{' (clock)' if CLOCK_NET.search(other) else ''}"
                                 for other, value in ranked)
        print(f"{stage['pin']}\t{stage['cell']}\t{sign * change:+.2f}\t{net}\t{old.get('cap', '')}"
              f"\t{stage.get('cap', '')}\t{share}\t{partners}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"crosstalk_stages: {error}", file=sys.stderr)
        sys.exit(1)
