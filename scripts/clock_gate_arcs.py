#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
WHEN = re.compile(r'^\s*when\s*:\s*"([^"]*)"\s*;\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?(\w+)"?\s*;')
GATING = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
NAME = re.compile(r"[A-Za-z_]\w*")


class Failure(Exception):
    pass


def held_by(condition, pin):
    """True when the condition holds whatever its other pins are, with the pin at 1."""
    names = sorted(set(NAME.findall(condition)) - {pin})
    if pin not in NAME.findall(condition):
        return False
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for values in itertools.product((False, True), repeat=len(names)):
        scope = dict(zip(names, values), **{pin: True})
        if not eval(expression, {"__builtins__": {}}, scope):
            return False
    return True


def rewrite(lines, pin):
    # Each timing group is buffered until its end, so that its related pin is
    # known before its condition is dropped.
    out = []
    stack = []
    gating = set()
    timing = None
    dropped = []
    for number, line in enumerate(lines, 1):
        opened = GROUP.match(line)
        if timing is not None:
            timing["lines"].append((number, line))
            related = RELATED.match(line)
            if related:
                timing["related"] = related.group(1)
        elif opened and opened.group(1) == "timing" and len(stack) >= 2 and stack[-1][0] == "pin" \
                and stack[-1][1] == "GCLK" and stack[-2] in gating:
            timing = {"lines": [(number, line)], "related": None, "depth": len(stack) + 1}
        else:
            out.append(line)
        if GATING.match(line) and stack and stack[-1][0] == "cell":
            gating.add(stack[-1])
        if opened:
            stack.append((opened.group(1), opened.group(2).strip().strip('"')))
        for _ in range(line.count("{") - (1 if opened else 0)):
            stack.append(("", ""))
        for _ in range(line.count("}")):
            if not stack:
                raise Failure(f"line {number}: closing brace outside any group")
            stack.pop()
            if timing is not None and len(stack) < timing["depth"]:
                for kept_number, kept in timing["lines"]:
                    condition = WHEN.match(kept)
                    if condition and timing["related"] == "CLK" and held_by(condition.group(1), pin):
                        dropped.append((kept_number, stack[-2][1], condition.group(1)))
                        continue
                    out.append(kept)
                timing = None
    if stack or timing is not None:
        raise Failure("the file ends inside a group")
    return out, dropped


def main():
    parser = argparse.ArgumentParser(
        description="Copy a Liberty file with the conditions that a held test pin makes true dropped from the "
                    "clock-to-output arcs of its clock gates.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", default="SE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.lib)
    if not source.is_file():
        raise Failure(f"missing Liberty file {source}")
    lines = source.read_text().splitlines(keepends=True)
    out, dropped = rewrite(lines, args.pin)
    if not dropped:
        raise Failure(f"{source}: no clock gate arc has a condition that {args.pin} at 1 holds")
    target = Path(args.out)
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_suffix(target.suffix + ".part")
    partial.write_text("".join(out))
    partial.replace(target)
    cells = sorted({cell for _, cell, _ in dropped})
    print(f"clock_gate_arcs: {target.name}: {len(dropped)} conditions dropped in {len(cells)} cells "
          f"({', '.join(cells[:3])}{', ...' if len(cells) > 3 else ''})")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"clock_gate_arcs: {error}", file=sys.stderr)
        sys.exit(1)
