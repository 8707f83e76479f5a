#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# PLAN FIGURES
UTILIZATION = 0.56          # cells, taps and macros over the core
SCAN_FLOP_SWAP = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
REPAIR_GROWTH = 0.092       # scan netlist to routed slice, as measured on slice run 9
ENGINE_ASPECT = 1.6         # engine width over height
SPINE_HEIGHT_UM = 94.0      # filter macro (84 um) and its halos
CHANNEL_UM = 8.0            # between the two slices of a row
TAP_DISTANCE_UM = 25.0

# GRID
SITE_GRID_X = 0.432         # common multiple of the site (0.054) and the M5 pitch (0.048)
ROW_PAIR_Y = 0.54           # two rows, so both core edges carry the same rail
MARGIN_X_UM = 1.296         # three grid steps between die and core
MARGIN_Y_UM = 1.08          # four rows, room for the pins at the south edge

SKIP_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam",
}


def read_lefs(paths):
    masters = {}
    site = None
    for path in paths:
        name = None
        in_site = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                in_site = True
                site_name = words[1]
                continue
            if in_site and words[0] == "SIZE":
                if site_name.startswith("asap7sc7p5t") and site is None:
                    site = (float(words[1]), float(words[3]))
                continue
            if in_site and words[0] == "END":
                in_site = False
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters, site


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;].*?\bendmodule\b", text, flags=re.S):
        body = match.group(0)
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            head = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", statement, flags=re.S)
            if not head or head.group(1) in SKIP_KEYWORDS:
                continue
            instances.append((head.group(1), head.group(3)))
        modules[match.group(1)] = instances
    return modules


def count_cells(modules, top):
    counts = {}

    def walk(module, copies):
        for master, _ in modules[module]:
            if master in modules:
                walk(master, copies)
            else:
                counts[master] = counts.get(master, 0) + copies

    walk(top, 1)
    return counts


def macro_instances(modules, top, masters):
    found = []

    def walk(module, prefix):
        for master, name in modules[module]:
            if master in modules:
                walk(master, prefix + name.lstrip("\\") + "/")
            elif masters.get(master, {}).get("class", "").startswith("BLOCK"):
                found.append({"name": prefix + name.lstrip("\\"), "master": master})

    walk(top, "")
    return found


def snap_nearest(value, grid):
    return round(value / grid) * grid


def scan_twin(master):
    for plain, scan in SCAN_FLOP_SWAP.items():
        if master.startswith(plain):
            return scan + master[len(plain):]
    return None


def derive(counts, masters, site):
    missing = sorted(m for m in counts if m not in masters)
    if missing:
        sys.exit(f"floorplan: no LEF for {', '.join(missing[:5])}")

    # AREAS FROM THE NETLIST
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    flops = 0
    scan_extra = 0.0
    for master, count in counts.items():
        view = masters[master]
        area = view["width"] * view["height"] * count
        if view["class"].startswith("BLOCK"):
            macro_area += area
            macros[master] = {"count": count, "width": view["width"], "height": view["height"]}
            continue
        cell_area += area
        twin = scan_twin(master)
        if twin:
            if twin not in masters:
                sys.exit(f"floorplan: no scan twin {twin} for {master}")
            flops += count
            scan_extra += (masters[twin]["width"] - view["width"]) * view["height"] * count
    if not macros:
        sys.exit("floorplan: the netlist holds no macro")

    # SHAPE FROM THE ENGINE
    # The engine is 2W + CHANNEL wide and 2H + SPINE high at ENGINE_ASPECT,
    # so a slice's die has W = ENGINE_ASPECT * H + (ENGINE_ASPECT * SPINE - CHANNEL) / 2.
    tap = next(m for m in masters.values() if m["class"] == "CORE WELLTAP")
    logic_area = (cell_area + scan_extra) * (1.0 + REPAIR_GROWTH)
    offset = (ENGINE_ASPECT * SPINE_HEIGHT_UM - CHANNEL_UM) / 2.0
    tap_area = 0.0
    for _ in range(4):
        core_area = (logic_area + tap_area + macro_area) / UTILIZATION
        low, high = 2.0 * MARGIN_Y_UM, 1000.0
        while high - low > 1e-6:
            die_height = (low + high) / 2.0
            die_width = ENGINE_ASPECT * die_height + offset
            if (die_width - 2 * MARGIN_X_UM) * (die_height - 2 * MARGIN_Y_UM) < core_area:
                low = die_height
            else:
                high = die_height
        height = die_height - 2 * MARGIN_Y_UM
        width = core_area / height
        # A free row has an end cap at each end and a tap every second
        # distance. A macro adds two end caps in every row it cuts and takes
        # the taps over its own width.
        rows = height / site[1]
        taps = rows * (2 + width / (2.0 * TAP_DISTANCE_UM))
        for macro in macros.values():
            cut_rows = macro["height"] / site[1]
            taps += macro["count"] * cut_rows * (2 - macro["width"] / (2.0 * TAP_DISTANCE_UM))
        tap_area = taps * tap["width"] * tap["height"]

    # Rounding the height to whole row pairs moves the area by up to 1%, so
    # the width is taken again from the rounded height.
    core_height = snap_nearest(height, ROW_PAIR_Y)
    core_width = snap_nearest(core_area / core_height, SITE_GRID_X)
    tallest = max(m["height"] for m in macros.values())
    if core_height < tallest + 2.0:
        sys.exit(f"floorplan: core height {core_height:.2f} um leaves no row under a {tallest} um macro")

    die = [0.0, 0.0, round(core_width + 2 * MARGIN_X_UM, 3), round(core_height + 2 * MARGIN_Y_UM, 3)]
    core = [MARGIN_X_UM, MARGIN_Y_UM, round(MARGIN_X_UM + core_width, 3), round(MARGIN_Y_UM + core_height, 3)]
    planned = (logic_area + tap_area + macro_area) / (core_width * core_height)
    return {
        "cells": sum(c for m, c in counts.items() if not masters[m]["class"].startswith("BLOCK")),
        "flops_to_swap": flops,
        "cell_area_um2": round(cell_area, 2),
        "scan_growth_um2": round(scan_extra, 2),
        "repair_growth": REPAIR_GROWTH,
        "logic_area_um2": round(logic_area, 2),
        "tap_area_um2": round(tap_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "macros": macros,
        "utilization_target": UTILIZATION,
        "utilization_planned": round(planned, 4),
        "engine_aspect": ENGINE_ASPECT,
        "spine_height_um": SPINE_HEIGHT_UM,
        "channel_um": CHANNEL_UM,
        "core_width_um": round(core_width, 3),
        "core_height_um": round(core_height, 3),
        "die_area": die,
        "core_area": core,
    }


# FROZEN OUTLINE
# A later netlist of the same slice keeps the released outline and pins, so
# the die is given and only the planned utilization is taken again.
def keep_outline(plan, width, height):
    core_width = round(width - 2 * MARGIN_X_UM, 3)
    core_height = round(height - 2 * MARGIN_Y_UM, 3)
    if abs(core_height / ROW_PAIR_Y - round(core_height / ROW_PAIR_Y)) > 1e-6:
        sys.exit(f"floorplan: a die {height} um high gives no whole row pairs")
    used = plan["logic_area_um2"] + plan["tap_area_um2"] + plan["macro_area_um2"]
    plan["core_width_um"] = core_width
    plan["core_height_um"] = core_height
    plan["die_area"] = [0.0, 0.0, round(width, 3), round(height, 3)]
    plan["core_area"] = [MARGIN_X_UM, MARGIN_Y_UM, round(MARGIN_X_UM + core_width, 3),
                         round(MARGIN_Y_UM + core_height, 3)]
    plan["utilization_planned"] = round(used / (core_width * core_height), 4)
    plan["outline_given"] = True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mk", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="outline frozen at an earlier release, in um")
    args = parser.parse_args()

    masters, site = read_lefs(args.lef)
    if site is None:
        sys.exit("floorplan: no placement site in the LEFs")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"floorplan: no module {args.top} in {args.netlist}")

    plan = derive(count_cells(modules, args.top), masters, site)
    plan["macro_instances"] = macro_instances(modules, args.top, masters)
    if args.die:
        keep_outline(plan, *args.die)

    Path(args.json).write_text(json.dumps(plan, indent=2) + "\n")
    die = " ".join(f"{v:.3f}" for v in plan["die_area"])
    core = " ".join(f"{v:.3f}" for v in plan["core_area"])
    Path(args.mk).write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
    print(f"floorplan: {plan['cells']} cells, {plan['cell_area_um2']} um2, "
          f"{len(plan['macro_instances'])} macros, core {plan['core_width_um']} x {plan['core_height_um']} um, "
          f"planned utilization {100 * plan['utilization_planned']:.1f}%")


if __name__ == "__main__":
    main()
