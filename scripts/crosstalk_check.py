#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

HEADER = "# written by scripts/crosstalk_summary.py"
RUNS = (("SS", "1"), ("SS", "2"), ("FF", "1"), ("FF", "0"))

# The bound's classes: the run that holds each, and its slack, failing
# count and worst endpoint columns.
BOUNDS = (
    ("setup at SS, factor 2", ("SS", "2"), "setup_wns_ps", "setup_failing", "worst_setup_end"),
    ("hold at FF, factor 0, scan links", ("FF", "0"), "hold_scan_wns_ps", "hold_scan_failing", "worst_scan_end"),
    ("hold at FF, factor 0, other paths", ("FF", "0"), "hold_other_wns_ps", "hold_other_failing", "worst_other_end"),
)


class Failure(Exception):
    pass


def read_summary(path):
    if not Path(path).is_file():
        raise Failure(f"missing summary {path}")
    lines = Path(path).read_text().splitlines()
    if len(lines) < 2 or lines[0] != HEADER:
        raise Failure(f"{path}: not a summary of scripts/crosstalk_summary.py")
    columns = lines[1].split("\t")
    needed = {"level", "mode", "corner", "factor", "log"}
    for _, _, slack, failing, end in BOUNDS:
        needed |= {slack, failing, end}
    missing = sorted(needed - set(columns))
    if missing:
        raise Failure(f"{path}: no column {', '.join(missing)}")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}:{number}: {len(fields)} fields against {len(columns)} columns")
        row = dict(zip(columns, fields))
        key = (row["level"], row["mode"], row["corner"], row["factor"])
        if key in rows:
            raise Failure(f"{path}:{number}: a second row of {' '.join(key)}")
        rows[key] = (number, row)
    return rows


def number_of(path, line, row, column, kind):
    try:
        return kind(row[column])
    except ValueError:
        raise Failure(f"{path}:{line}: {column} reads '{row[column]}'") from None


def main():
    parser = argparse.ArgumentParser(description="Fail when a crosstalk bound misses or a run is missing.")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    args = parser.parse_args()

    rows = read_summary(args.summary)
    expected = {(level, mode, corner, factor) for level in args.level for mode in args.mode for corner, factor in RUNS}
    misses = []
    gaps = []
    for key in sorted(set(rows) - expected):
        gaps.append(f"{' '.join(key)}: a run outside the levels and modes checked (line {rows[key][0]})")

    judged = 0
    for level in args.level:
        for mode in args.mode:
            for corner, factor in RUNS:
                if (level, mode, corner, factor) not in rows:
                    gaps.append(f"{level} {mode}: no run at {corner}, factor {factor} in the summary")
            for name, run, slack_column, failing_column, end_column in BOUNDS:
                if (level, mode) + run not in rows:
                    continue
                line, row = rows[(level, mode) + run]
                slack = number_of(args.summary, line, row, slack_column, float)
                failing = number_of(args.summary, line, row, failing_column, int)
                judged += 1
                if slack < 0:
                    misses.append(f"{level} {mode} {name}: {slack:+.2f} ps, {failing} endpoint{'s' if failing != 1 else ''} failing "
                                    f"(worst {row[end_column]})")
                else:
                    print(f"crosstalk_check: {level} {mode} {name}: {slack:+.2f} ps")

    for problem in misses + gaps:
        print(f"crosstalk_check: FAIL {problem}")
    print(f"crosstalk_check: {judged - len(misses)} passed, {len(misses)} failed")
    if gaps:
        print(f"crosstalk_check: {len(gaps)} run{'s' if len(gaps) != 1 else ''} missing or unexpected")
    return 1 if misses or gaps else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"crosstalk_check: {error}", file=sys.stderr)
        sys.exit(1)
