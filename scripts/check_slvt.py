#!/usr/bin/env python3
import argparse
import re

from check_common import Failure, main_guard, need, read_netlists, vt_of

SLVT_LIMIT_PCT = 28.0
PHYSICAL_ONLY = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def def_masters(path):
    masters = []
    inside = False
    for line in need(path, "DEF").open(errors="replace"):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return masters
        if inside and line.lstrip().startswith("- "):
            words = line.split()
            if len(words) < 3:
                raise Failure(f"{path}: cannot read component line '{line.strip()}'")
            masters.append(words[2])
    raise Failure(f"{path}: no complete COMPONENTS section")


def netlist_masters(path, top):
    modules = read_netlists([path])
    if top not in modules:
        raise Failure(f"{path}: no module {top}")
    return [instance.cell for instance in modules[top].instances]


def count_level(path, top):
    masters = def_masters(path) if path.endswith(".def") else netlist_masters(path, top)
    cells = 0
    slvt = 0
    for master in masters:
        flavour = vt_of(master)
        if flavour is None or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        slvt += flavour == "SL"
    if cells == 0:
        raise Failure(f"{path}: no placed standard cells")
    return cells, slvt


def body(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="final DEF or netlist of a level")
    parser.add_argument("--copies", action="append", default=[], metavar="NAME=N")
    args = parser.parse_args()

    copies = {}
    for item in args.copies:
        name, count = item.split("=", 1)
        copies[name] = int(count)

    total_cells = 0
    total_slvt = 0
    for item in args.level:
        name, path = item.split("=", 1)
        cells, slvt = count_level(path, name)
        share = 100.0 * slvt / cells
        results.figure(f"cells_{name}", cells)
        results.figure(f"slvt_pct_{name}", share)
        results.check(share <= SLVT_LIMIT_PCT,
                      f"{name}: {slvt} of {cells} cells are SLVT, {share:.2f}% (at most {SLVT_LIMIT_PCT}%)")
        count = copies.get(name, 1)
        total_cells += count * cells
        total_slvt += count * slvt

    if len(args.level) > 1:
        share = 100.0 * total_slvt / total_cells
        results.figure("cells_total", total_cells)
        results.figure("slvt_pct_total", share)
        results.check(share <= SLVT_LIMIT_PCT,
                      f"engine with its slices: {total_slvt} of {total_cells} cells are SLVT, {share:.2f}%")


if __name__ == "__main__":
    main_guard("check_slvt", body)
