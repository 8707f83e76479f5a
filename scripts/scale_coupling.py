#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


class Failure(Exception):
    pass


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}:{line}: cannot read value '{text}'") from None


def scale(source, target, factor):
    """Scales the two-node *CAP entries and each *D_NET total to match."""
    if not Path(source).is_file():
        raise Failure(f"missing SPEF {source}")
    nets = 0
    couplings = 0
    block = []
    total = None
    section = None
    with open(source, errors="replace") as spef, open(target, "w") as out:
        out.write(f"// written by scripts/scale_coupling.py: {source} with coupling capacitance times {factor:g}\n")
        for line_number, line in enumerate(spef, 1):
            words = line.split()
            head = words[0] if words else ""
            if head == "*D_NET":
                if block or len(words) != 3:
                    raise Failure(f"{source}:{line_number}: cannot read '{line.strip()}'")
                total = number(words[2], source, line_number)
                block = [words[:2]]
                section = "net"
                continue
            if not block:
                out.write(line)
                continue
            if head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = head
            elif head == "*END":
                block.append(line)
                out.write(f"{block[0][0]} {block[0][1]} {total:.6g}\n")
                out.writelines(block[1:])
                block = []
                nets += 1
                continue
            elif section == "*CAP" and len(words) == 4:
                value = number(words[3], source, line_number)
                total += value * (factor - 1)
                couplings += 1
                line = f"{words[0]} {words[1]} {words[2]} {value * factor:.6g}\n"
            elif section == "*CAP" and len(words) != 3:
                raise Failure(f"{source}:{line_number}: cannot read '{line.strip()}'")
            block.append(line)
        if block:
            raise Failure(f"{source}: the last net has no *END")
    if nets == 0:
        raise Failure(f"{source}: no nets")
    return nets, couplings


def main():
    parser = argparse.ArgumentParser(description="Copy of a SPEF with its coupling capacitance scaled.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.factor < 0:
        raise Failure(f"factor {args.factor:g} is negative")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    partial = Path(args.out + ".partial")
    try:
        nets, couplings = scale(args.spef, partial, args.factor)
    except Failure:
        partial.unlink(missing_ok=True)
        raise
    partial.rename(args.out)
    print(f"scale_coupling: {nets} nets, {couplings} coupling capacitances times {args.factor:g} in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"scale_coupling: {error}", file=sys.stderr)
        sys.exit(1)
