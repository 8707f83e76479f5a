#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_map(lyt):
    text = Path(lyt).read_text()
    pairs = dict(re.findall(r"'(\w+(?:\.\w+)?) : (\d+/\d+)'", text))
    layers = {}
    for name, numbers in pairs.items():
        if name.endswith(".PIN") and name[:-4] in pairs:
            metal = tuple(int(v) for v in pairs[name[:-4]].split("/"))
            pin = tuple(int(v) for v in numbers.split("/"))
            layers[name[:-4]] = (metal, pin)
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    args = parser.parse_args()

    layers = layer_map(args.lyt)
    if not layers:
        print(f"FAIL pin cover: no pin layers in {args.lyt}")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    unit = layout.dbu

    # A pin shape of the top cell must lie wholly on metal of its own layer,
    # or a wire of the top that ends on its bare part joins nothing.
    counts = {}
    bare = []
    for name, (metal, pin) in sorted(layers.items()):
        pins = db.Region(top.shapes(layout.layer(*pin)))
        if pins.is_empty():
            continue
        drawn = db.Region(top.begin_shapes_rec_touching(layout.layer(*metal), pins.bbox()))
        counts[name] = pins.count()
        for shape in pins.overlapping(pins - drawn).each():
            box = shape.bbox()
            bare.append(f"{name} at ({box.left * unit:.3f}, {box.bottom * unit:.3f})")
    if not counts:
        print(f"FAIL pin cover: no pin shapes in {args.gds}")
        return 1
    summary = ", ".join(f"{count} on {name}" for name, count in counts.items())
    if bare:
        print(f"FAIL pin cover: {len(bare)} of the pins ({summary}) lie partly off metal, such as {bare[0]}")
        return 1
    print(f"PASS pin cover: every pin ({summary}) lies on metal of its layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
