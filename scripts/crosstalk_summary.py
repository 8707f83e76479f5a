#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SECTIONS = ("run", "units", "annotation", "setup", "hold", "classes", "endpoints", "probe", "paths", "end")
UNREAD = {"run", "paths", "end"}
UNIT = re.compile(r"^\s*(\w+) 1(\w+)$")
FOUND = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
SLACK = re.compile(r"^(worst slack max|tns max|failing endpoints max|worst slack min|tns min|failing endpoints min) "
                   r"(-?\d+(?:\.\d+)?)$")
CLASS = re.compile(r"^class (scan|other) worst (-?\d+\.\d+) tns (-?\d+\.\d+) failing (\d+) timed (\d+) "
                   r"from (\S+) to (\S+)$")
ENDPOINT = re.compile(r"^(max|min) (-?\d+(?:\.\d+)?) (\S+) (\S+)$")
PROBE = re.compile(r"^probe (\S+) (\S+)$")
WIRE = re.compile(r"^ Wire capacitance: (-?[\d.]+)(?:-(-?[\d.]+))?$")
NET_REPORT = re.compile(r"^(Net \S+|Driver pins|Load pins|Hierarchical pins| Pin capacitance: [\d.-]+"
                        r"| Total capacitance: [\d.-]+| Number of (drivers|loads|pins): \d+| \S+ .*)$")
WARNING = re.compile(r"^(Warning \d+: |\[WARNING [A-Z]+-\d+\] )")
ERROR = re.compile(r"^(Error|\[ERROR)")
CLASSES = ("scan", "other")
COLUMNS = ("level", "mode", "corner", "factor", "role", "setup_wns_ps", "setup_tns_ps", "setup_failing",
           "hold_wns_ps", "hold_tns_ps", "hold_failing", "hold_scan_wns_ps", "hold_scan_tns_ps", "hold_scan_failing",
           "hold_other_wns_ps", "hold_other_tns_ps", "hold_other_failing", "setup_change_ps", "hold_change_ps",
           "worst_setup_start", "worst_setup_end", "worst_hold_start", "worst_hold_end", "worst_scan_start",
           "worst_scan_end", "worst_other_start", "worst_other_end", "probe", "probe_net", "probe_wire_ff",
           "unannotated_drivers", "warnings", "log")


class Failure(Exception):
    pass


def sections_of(path):
    if not Path(path).is_file():
        raise Failure(f"missing log {path}")
    sections = {}
    current = None
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if ERROR.match(line):
            raise Failure(f"{path}:{number}: the timing run reported '{line.strip()}'")
        if line.startswith("CROSSTALK "):
            current = line.split()[1]
            if current not in SECTIONS or current in sections:
                raise Failure(f"{path}:{number}: unexpected marker '{line.strip()}'")
            sections[current] = []
        elif current and line.strip():
            sections[current].append((number, line))
    for name in SECTIONS:
        if name not in sections:
            raise Failure(f"{path}: no {name} section in the timing run's output")
    return sections


def parse(path):
    sections = sections_of(path)
    figures = {"endpoints": {"max": [], "min": []}, "probes": [], "classes": {}, "warnings": 0}

    def unparsed(number, line):
        return Failure(f"{path}:{number}: unparsed line '{line.strip()}'")

    for section, lines in sections.items():
        if section in UNREAD:
            continue
        for number, line in lines:
            if WARNING.match(line):
                figures["warnings"] += 1
                continue
            if section == "units":
                match = UNIT.match(line)
                if not match:
                    raise unparsed(number, line)
                figures[f"unit_{match.group(1)}"] = match.group(2)
            elif section == "annotation":
                match = FOUND.match(line)
                if not match:
                    raise unparsed(number, line)
                figures[match.group(2)] = int(match.group(1))
            elif section in ("setup", "hold"):
                match = SLACK.match(line)
                if not match or match.group(1) in figures:
                    raise unparsed(number, line)
                figures[match.group(1)] = float(match.group(2))
            elif section == "classes":
                match = CLASS.match(line)
                if not match or match.group(1) in figures["classes"]:
                    raise unparsed(number, line)
                name, worst, tns, failing, timed, start, end = match.groups()
                figures["classes"][name] = {"worst": float(worst), "tns": float(tns), "failing": int(failing),
                                            "timed": int(timed), "start": start, "end": end}
            elif section == "endpoints":
                match = ENDPOINT.match(line)
                if not match:
                    raise unparsed(number, line)
                side, slack, start, end = match.groups()
                figures["endpoints"][side].append((float(slack), start, end))
            elif section == "probe":
                probe = PROBE.match(line)
                wire = WIRE.match(line)
                if probe:
                    figures["probes"].append({"name": probe.group(1), "net": probe.group(2)})
                elif wire and figures["probes"] and "wire" not in figures["probes"][-1]:
                    figures["probes"][-1]["wire"] = float(wire.group(2) or wire.group(1))
                elif not NET_REPORT.match(line):
                    raise unparsed(number, line)

    if figures.get("unit_time") != "ps" or figures.get("unit_capacitance") != "fF":
        raise Failure(f"{path}: units are not ps and fF")
    for key in ("unannotated", "partially unannotated", "worst slack max", "tns max", "failing endpoints max",
                "worst slack min", "tns min", "failing endpoints min"):
        if key not in figures:
            raise Failure(f"{path}: no '{key}' figure")
    for side in ("max", "min"):
        if not figures["endpoints"][side]:
            raise Failure(f"{path}: no {side} endpoints listed")
    if not figures["probes"] or any("wire" not in probe for probe in figures["probes"]):
        raise Failure(f"{path}: no wire capacitance for the probe nets")

    # The two classes of hold endpoint must each hold a timed endpoint, and
    # together give the run's worst hold slack and failing count.
    classes = figures["classes"]
    for name in CLASSES:
        if name not in classes:
            raise Failure(f"{path}: no hold endpoint of class {name} is timed")
    worst = min(classes[name]["worst"] for name in CLASSES)
    if abs(worst - figures["worst slack min"]) > 0.011:
        raise Failure(f"{path}: the classes' worst hold slack {worst:.2f} ps is not the run's "
                      f"{figures['worst slack min']:.2f} ps")
    failing = sum(classes[name]["failing"] for name in CLASSES)
    if failing != figures["failing endpoints min"]:
        raise Failure(f"{path}: the classes hold {failing} failing endpoints against the run's "
                      f"{figures['failing endpoints min']:.0f}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Figures of the crosstalk timing runs of one or more levels.")
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL:MODE:CORNER:FACTOR:LOG")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = []
    for item in args.run:
        fields = item.split(":", 4)
        if len(fields) != 5:
            raise Failure(f"--run '{item}' is not LEVEL:MODE:CORNER:FACTOR:LOG")
        level, mode, corner, factor, log = fields
        runs.append({"level": level, "mode": mode, "corner": corner, "factor": float(factor), "log": log,
                     **parse(log)})

    # REFERENCE AND BOUND
    # A bound run is compared with the factor-1 run of its level, mode and
    # corner.
    # Its probe net must read a different wire load from that run, or the
    # reader ignored the factor.
    reference = {(run["level"], run["mode"], run["corner"]): run for run in runs if run["factor"] == 1}
    rows = []
    for run in runs:
        base = reference.get((run["level"], run["mode"], run["corner"]))
        role = "reference"
        if run["factor"] > 1:
            role = "setup bound"
        elif run["factor"] < 1:
            role = "hold bound"
        setup_change = hold_change = ""
        if run["factor"] != 1:
            if base is None:
                raise Failure(f"{run['log']}: no factor-1 run of {run['level']} in {run['mode']} at "
                              f"{run['corner']} to compare with")
            for probe, base_probe in zip(run["probes"], base["probes"]):
                if probe["net"] != base_probe["net"]:
                    raise Failure(f"{run['log']}: probe {probe['name']} is on {probe['net']}, "
                                  f"against {base_probe['net']} at factor 1")
                if probe["wire"] == base_probe["wire"]:
                    raise Failure(f"{run['log']}: probe net {probe['net']} reads {probe['wire']} fF of wire at "
                                  f"factor {run['factor']:g} as at factor 1, so the factor was not applied")
            setup_change = f"{run['worst slack max'] - base['worst slack max']:.2f}"
            hold_change = f"{run['worst slack min'] - base['worst slack min']:.2f}"
        setup = min(run["endpoints"]["max"])
        hold = min(run["endpoints"]["min"])
        probe = run["probes"][0]
        scan = run["classes"]["scan"]
        other = run["classes"]["other"]
        rows.append([run["level"], run["mode"], run["corner"], f"{run['factor']:g}", role,
                     f"{run['worst slack max']:.2f}", f"{run['tns max']:.2f}", f"{run['failing endpoints max']:.0f}",
                     f"{run['worst slack min']:.2f}", f"{run['tns min']:.2f}", f"{run['failing endpoints min']:.0f}",
                     f"{scan['worst']:.2f}", f"{scan['tns']:.2f}", str(scan["failing"]),
                     f"{other['worst']:.2f}", f"{other['tns']:.2f}", str(other["failing"]),
                     setup_change, hold_change,
                     setup[1], setup[2], hold[1], hold[2], scan["start"], scan["end"], other["start"], other["end"],
                     probe["name"], probe["net"], f"{probe['wire']:.4f}",
                     str(run["unannotated"] + run["partially unannotated"]), str(run["warnings"]), run["log"]])

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as table:
        table.write("# written by scripts/crosstalk_summary.py\n")
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    for row in rows:
        print("{:7} {:6} {:3} factor {:>2}  setup {:>8} ps, {:>5} failing  hold {:>8} ps, {:>5} failing  "
              "scan links {:>8} ps, {:>5} failing  other {:>8} ps, {:>5} failing  ({})".format(
                  *row[:4], row[5], row[7], row[8], row[10], row[11], row[13], row[14], row[16], row[4]))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"crosstalk_summary: {error}", file=sys.stderr)
        sys.exit(1)
