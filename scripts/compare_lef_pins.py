#!/usr/bin/env python3
"""Compare the outline and pins of a macro between two LEF abstracts."""
import argparse
import re
import sys


def read_macro(path, name):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(name)}\b(.*?)^END {re.escape(name)}\b", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL {path}: no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"FAIL {path}: macro {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(v), 4) for v in words[1:5])))
        attributes = tuple(sorted(re.findall(r"^\s*(DIRECTION \S+|USE \S+)", pin.group(2), re.M)))
        pins[pin.group(1)] = (attributes, tuple(sorted(shapes)))
    if not pins:
        sys.exit(f"FAIL {path}: macro {name} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    ref_size, ref_pins = read_macro(args.reference, args.macro)
    new_size, new_pins = read_macro(args.candidate, args.macro)
    faults = []
    if ref_size != new_size:
        faults.append(f"outline {new_size[0]} by {new_size[1]}, was {ref_size[0]} by {ref_size[1]}")
    for name in sorted(set(ref_pins) - set(new_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        faults.append(f"pin {name} added")
    for name in sorted(set(ref_pins) & set(new_pins)):
        if ref_pins[name][0] != new_pins[name][0]:
            faults.append(f"pin {name} is {' '.join(new_pins[name][0])}, was {' '.join(ref_pins[name][0])}")
        elif ref_pins[name][1] != new_pins[name][1]:
            faults.append(f"pin {name} has other shapes: {new_pins[name][1][:2]}, was {ref_pins[name][1][:2]}")
    for fault in faults[:20]:
        print(f"FAIL {args.macro}: {fault}")
    if faults:
        print(f"FAIL {args.macro}: {len(faults)} differences from {args.reference}")
        sys.exit(1)
    print(f"PASS {args.macro}: outline {new_size[0]} by {new_size[1]} and {len(new_pins)} pins equal to {args.reference}")


if __name__ == "__main__":
    main()
