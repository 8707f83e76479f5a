#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

BUMP_PITCH = 50.0     # um, VDD and VSS alternating in both directions
PAD_SIZE = 16.0       # um, square landing under each bump
TOP_LAYER = "M9"


def read_def(def_path):
    text = Path(def_path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for net_block in re.split(r"\n\s*- ", section)[1:]:
        net = net_block.split()[0]
        wires = []
        # ROUTED or NEW LAYER WIDTH + SHAPE STRIPE ( x y ) ( x y )
        for match in re.finditer(rf"(?:ROUTED|NEW) {TOP_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                                 net_block):
            width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(v) / dbu for v in (x1, y1, x2, y2))
            if x1 != x2:
                sys.exit(f"{net}: {TOP_LAYER} stripe is not vertical")
            wires.append((x1, min(y1, y2), max(y1, y2), int(width) / dbu))
        straps[net] = wires
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    die, straps = read_def(args.def_path)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"no {TOP_LAYER} straps of {net} in {args.def_path}")
    width, height = die[2] - die[0], die[3] - die[1]

    # BUMP ARRAY
    # As many bumps as fit with their pads inside the die, centred on it.
    columns = math.floor((width - PAD_SIZE) / BUMP_PITCH) + 1
    rows = math.floor((height - PAD_SIZE) / BUMP_PITCH) + 1
    x0 = die[0] + (width - (columns - 1) * BUMP_PITCH) / 2
    y0 = die[1] + (height - (rows - 1) * BUMP_PITCH) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((net, round(x0 + column * BUMP_PITCH, 3), round(y0 + row * BUMP_PITCH, 3)))

    # SOURCE POINTS
    # One point on the centre line of each strap of the bump's net that runs
    # under its pad.
    sources = {"VDD": [], "VSS": []}
    for net, x, y in bumps:
        found = 0
        for wx, wy1, wy2, ww in straps[net]:
            if abs(wx - x) <= PAD_SIZE / 2 - ww / 2 and wy1 <= y <= wy2:
                sources[net].append((round(wx, 3), y))
                found += 1
        if found == 0:
            sys.exit(f"bump {net} at ({x}, {y}) has no {TOP_LAYER} strap of its net under its pad")

    with open(out / "bumps.csv", "w") as csv:
        csv.write("net,x_um,y_um\n")
        for net, x, y in bumps:
            csv.write(f"{net},{x},{y}\n")
    with open(out / "power_sources.toml", "w") as toml:
        toml.write("[power]\n")
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["{TOP_LAYER}", {x}, {y}]' for x, y in sources[net])
            toml.write(f"sources.{net} = [{points}]\n")
    for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
        with open(out / f"{net}.vsrc", "w") as vsrc:
            for bump_net, x, y in bumps:
                if bump_net == net:
                    vsrc.write(f"{x}, {y}, {PAD_SIZE}, {volts}\n")

    print(f"die {width:.3f} x {height:.3f} um: {columns} x {rows} bumps at {BUMP_PITCH} um, "
          f"{sum(1 for b in bumps if b[0] == 'VDD')} VDD and {sum(1 for b in bumps if b[0] == 'VSS')} VSS")
    for net in ("VDD", "VSS"):
        print(f"{net}: {len(sources[net])} source points on {TOP_LAYER}, "
              f"{len(sources[net]) / sum(1 for b in bumps if b[0] == net):.1f} a bump")


if __name__ == "__main__":
    main()
