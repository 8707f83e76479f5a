#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from bumps import BUMP_PITCH, PAD_SIZE, bump_array

# PLAN SETTINGS
ASPECT_TARGET = 1.6
ASPECT_RANGE = (1.45, 1.75)
CHANNEL_MAX = 8.0        # um, between the two slices of a row
CHANNEL_TARGET = 4.32    # room for the clock, reset and ring wires only
CORE_MARGIN = 1.08       # um, die edge to core, four rows
RAM_HALO_Y = 7.5         # um, filter macro to slice edge, a routing strip on M2, M4 and M6
RAM_PIN_CHANNEL = 12.0   # um, lookup logic between the two halves of a copy
RAM_BACK_GAP = 4.0       # um, back to back between the copies
RAM_EAST_GAP = 2.0       # um, last macro to the core edge
PIN_SLACK = 1.15         # region length over the least that holds its pins

# STRAPS: layer, width, pitch of a VDD and VSS pair, spacing to other wires
STRAPS = {
    "M5": (0.12, 5.4, 0.04),
    "M6": (0.288, 5.4, 0.072),
    "M7": (0.544, 12.8, 0.072),
    "M8": (2.0, 6.4, 1.0),
    "M9": (2.0, 6.25, 1.0),
}
STRAP_OFFSETS = {"M5": 1.2, "M6": 1.2, "M7": 2.0, "M8": 2.0}  # um, core edge to the first strap's centre

FILTER_MASTER = "fakeram_256x128"
SLICE_MASTER = "hjp_slice"
SLICE_PLACES = [
    ("u_slice0", "north", "west", "R0"),
    ("u_slice2", "north", "east", "MY"),
    ("u_slice1", "south", "west", "MX"),
    ("u_slice3", "south", "east", "R180"),
]
EDGE_GROUPS = {
    "west": [r"s_axis_probe_.*", r"m_axis_result_.*", r"scan_.*", r"test_mode"],
    "north": [r"m_axi_mem0_.*", r"m_axi_mem1_.*", r"clk_core", r"rst_core_n"],
    "south": [r"ring_.*", r"tck", r"tms", r"tdi", r"tdo", r"trst_n", r"clk_ring", r"rst_ring_n"],
}


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


# LEF QUERIES
def read_macro(lef_path, name):
    text = Path(lef_path).read_text()
    body = re.search(rf"^MACRO {name}\b(.*?)^END {name}\b", text, re.S | re.M)
    if not body:
        sys.exit(f"{lef_path}: no MACRO {name}")
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        port = re.search(r"LAYER\s+(\w+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if port:
            layer = port.group(1)
            x1, y1, x2, y2 = map(float, port.groups()[1:])
            pins.append((pin.group(1), layer, (x1 + x2) / 2, (y1 + y2) / 2))
    return {"width": width, "height": height, "pins": pins}


def read_site(lef_path, site):
    text = Path(lef_path).read_text()
    match = re.search(rf"SITE {site}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


def read_layer_directions(tech_lef):
    text = Path(tech_lef).read_text()
    directions = {}
    for match in re.finditer(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        if direction:
            directions[match.group(1)] = direction.group(1)
    return directions


def read_tracks(tracks_tcl):
    # first make_tracks line of each layer: x and y offset and pitch
    tracks = {}
    for line in Path(tracks_tcl).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "make_tracks" and fields[1] not in tracks:
            opts = dict(zip(fields[2::2], map(float, fields[3::2])))
            tracks[fields[1]] = opts
    return tracks


def read_ports(netlist):
    text = Path(netlist).read_text()
    module = re.search(r"^module\s+hjp_engine\b(.*?)^endmodule", text, re.S | re.M).group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", module, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports[name.strip().lstrip("\\")] = width
    return ports


def count_instances(netlist, master):
    return len(re.findall(rf"^\s*{master}\s+\S+\s*\(", Path(netlist).read_text(), re.M))


# TRACK ALIGNMENT
def aligned_x(nominal, macro, orient, directions, tracks, inward, log):
    # Move a macro by up to one track so that every vertical pin lands on a
    # top-level track, also when the copy is mirrored. Pins on two vertical
    # layers whose tracks are not symmetric about the macro's width cannot
    # all be on track in a mirrored copy. The layer with the fewest pins is
    # then let go, and the report says so.
    mirrored = orient in ("MY", "R180")
    checks = {}
    counts = {}
    for _, layer, px, _ in macro["pins"]:
        if directions.get(layer) == "VERTICAL":
            counts[layer] = counts.get(layer, 0) + 1
            if layer not in checks:
                checks[layer] = macro["width"] - px if mirrored else px
    layers = sorted(checks, key=lambda name: -counts[name])
    while layers:
        for step in range(0, 2000):
            x = round(nominal + inward * step * 0.001, 3)
            good = True
            for layer in layers:
                grid = tracks[layer]
                phase = (x + checks[layer] - grid["-x_offset"]) / grid["-x_pitch"]
                if abs(phase - round(phase)) > 1e-6:
                    good = False
                    break
            if good:
                for layer in checks:
                    if layer not in layers:
                        grid = tracks[layer]
                        phase = (x + checks[layer] - grid["-x_offset"]) / grid["-x_pitch"]
                        off = (phase - round(phase)) * grid["-x_pitch"] * 1000
                        log.append(f"WARNING: {orient} copy at x = {x}: its {counts[layer]} {layer} pins lie "
                                   f"{off:+.0f} nm off the top-level {layer} tracks")
                return x
        layers.pop()
    sys.exit(f"no track-aligned place for {orient} near x = {nominal}")


def aligned_y(nominal, macro, orient, directions, tracks, inward):
    mirrored = orient in ("MX", "R180")
    checks = {}
    for _, layer, _, py in macro["pins"]:
        if directions.get(layer) == "HORIZONTAL" and layer not in checks:
            checks[layer] = macro["height"] - py if mirrored else py
    for step in range(0, 2000):
        y = round(nominal + inward * step * 0.001, 3)
        good = True
        for layer, offset in checks.items():
            grid = tracks[layer]
            phase = (y + offset - grid["-y_offset"]) / grid["-y_pitch"]
            if abs(phase - round(phase)) > 1e-6:
                good = False
                break
        if good:
            return y
    sys.exit(f"no track-aligned place for {orient} near y = {nominal}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--ram-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    site_w, row_h = read_site(args.cell_lef, "asap7sc7p5t")
    directions = read_layer_directions(args.tech_lef)
    tracks = read_tracks(args.tracks)
    slice_lef = read_macro(args.slice_lef, SLICE_MASTER)
    ram = read_macro(args.ram_lef, FILTER_MASTER)
    ports = read_ports(args.netlist)
    slices_in_netlist = count_instances(args.netlist, SLICE_MASTER)
    rams_in_netlist = count_instances(args.netlist, FILTER_MASTER)
    if slices_in_netlist != 4 or rams_in_netlist != 4:
        sys.exit(f"expected 4 slices and 4 filter macros, netlist has {slices_in_netlist} and {rams_in_netlist}")
    log = []

    # SPINE AND ROWS OF SLICES
    slice_w, slice_h = slice_lef["width"], slice_lef["height"]
    slice_rows = snap_up(slice_h, row_h)
    spine_h = snap_up(ram["height"] + 2 * RAM_HALO_Y, row_h)
    core_h = round(2 * slice_rows + spine_h, 4)
    core_w = snap_up(2 * slice_w + CHANNEL_TARGET, site_w)
    die_w = round(core_w + 2 * CORE_MARGIN, 4)
    die_h = round(core_h + 2 * CORE_MARGIN, 4)
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_w, 4), round(CORE_MARGIN + core_h, 4))
    spine_lo = round(core[1] + slice_rows, 4)
    spine_hi = round(spine_lo + spine_h, 4)
    aspect = die_w / die_h

    log.append(f"slice {SLICE_MASTER}: {slice_w} x {slice_h} um from {args.slice_lef}")
    log.append(f"filter macro {FILTER_MASTER}: {ram['width']} x {ram['height']} um, {len(ram['pins'])} signal pins")
    log.append(f"site {site_w} x {row_h} um")
    log.append(f"slice row height: {slice_h} up to whole rows = {slice_rows}")
    log.append(f"spine: {ram['height']} + 2 x {RAM_HALO_Y} halo = {ram['height'] + 2 * RAM_HALO_Y}, "
               f"up to whole rows = {spine_h} ({round(spine_h / row_h)} rows)")
    log.append(f"core: 2 x {slice_w} + channel {CHANNEL_TARGET} = {2 * slice_w + CHANNEL_TARGET:.3f} "
               f"up to whole sites = {core_w} wide, 2 x {slice_rows} + {spine_h} = {core_h} high")
    log.append(f"die: core + 2 x {CORE_MARGIN} = {die_w} x {die_h} um, aspect {aspect:.3f} (plan {ASPECT_TARGET})")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        sys.exit(f"aspect {aspect:.3f} outside {ASPECT_RANGE}")

    # SLICES
    places = {}
    for name, row, column, orient in SLICE_PLACES:
        if column == "west":
            x = aligned_x(core[0], slice_lef, orient, directions, tracks, +1, log)
        else:
            x = aligned_x(round(core[2] - slice_w, 4), slice_lef, orient, directions, tracks, -1, log)
        if row == "north":
            y = aligned_y(spine_hi, slice_lef, orient, directions, tracks, +1)
        else:
            y = aligned_y(round(spine_lo - slice_h, 4), slice_lef, orient, directions, tracks, -1)
        places[name] = (x, y, orient)
    west_edge = max(places["u_slice0"][0], places["u_slice1"][0]) + slice_w
    east_edge = min(places["u_slice2"][0], places["u_slice3"][0])
    channel = round(east_edge - west_edge, 4)
    log.append(f"channel between the slices of a row: {channel} um (at most {CHANNEL_MAX})")
    if channel > CHANNEL_MAX or channel < 0:
        sys.exit(f"channel {channel} outside 0 to {CHANNEL_MAX}")
    for name, (x, y, orient) in places.items():
        log.append(f"{name}: ({x}, {y}) {orient}, box to ({x + slice_w:.3f}, {y + slice_h:.3f})")

    # FILTER MACROS, EAST END OF THE SPINE
    # Each copy is a pair of halves with their pin edges facing one another
    # (MY then R0), so the lookup logic of a lane sits between its own halves.
    ram_w, ram_h = ram["width"], ram["height"]
    ram_y = aligned_y(snap_down(spine_lo + (spine_h - ram_h) / 2, 0.001), ram, "R0", directions, tracks, +1)
    slots = []
    x = core[2] - RAM_EAST_GAP
    for pair in ("b", "a"):
        x -= ram_w
        slots.append((pair, "R0", round(x, 4)))
        x -= RAM_PIN_CHANNEL + ram_w
        slots.append((pair, "MY", round(x, 4)))
        x -= RAM_BACK_GAP
    slots.reverse()
    filter_west = slots[0][2]
    log.append(f"filter block: 4 x {ram_w} + 2 x {RAM_PIN_CHANNEL} pin channels + {RAM_BACK_GAP} + {RAM_EAST_GAP} "
               f"= {core[2] - filter_west:.3f} um at the east end, from x = {filter_west}")
    log.append(f"filter macros at y = {ram_y}, {ram_y - spine_lo:.3f} um over the spine floor and "
               f"{spine_hi - ram_y - ram_h:.3f} um under its roof")
    centre_x = round((west_edge + east_edge) / 2, 4)
    log.append(f"spine: y {spine_lo} to {spine_hi}, centre at x = {centre_x}, "
               f"{filter_west - core[0]:.3f} um of rows west of the filter macros")

    # PINS
    edge_of = {}
    for port, width in ports.items():
        edges = [edge for edge, patterns in EDGE_GROUPS.items() if any(re.fullmatch(p, port) for p in patterns)]
        if len(edges) != 1:
            sys.exit(f"port {port} matches {len(edges)} edges")
        edge_of[port] = edges[0]

    def bits(patterns):
        return sum(w for p, w in ports.items() if any(re.fullmatch(r, p) for r in patterns))

    m4, m7 = tracks["M4"], tracks["M7"]
    regions = {}
    width, strap_pitch, spacing = STRAPS["M7"]
    m7_strap_share = 2 * (width + 2 * spacing) / strap_pitch
    log.append(f"M7 straps: a VDD and a VSS strap of {width} um every {strap_pitch} um, each with {spacing} um "
               f"spacing, cover {m7_strap_share:.1%} of the M7 tracks")
    log.append("pins:")

    # north: memory ports over the inner halves of the north slices, on M7
    s0x, s2x = places["u_slice0"][0], places["u_slice2"][0]
    for group, lo, hi in (("m_axi_mem0_", s0x + slice_w / 2, s0x + slice_w),
                          ("m_axi_mem1_", s2x, s2x + slice_w / 2)):
        count = bits([group + ".*"])
        slots_free = int((hi - lo) / m7["-x_pitch"] * (1 - m7_strap_share))
        need = count * PIN_SLACK
        log.append(f"  north {group}*: {count} pins over x {lo:.3f} to {hi:.3f} ({hi - lo:.3f} um) on M7, "
                   f"{int((hi - lo) / m7['-x_pitch'])} tracks less {m7_strap_share:.0%} under straps = {slots_free} slots, "
                   f"{count / slots_free:.2f} pins a slot")
        if need > slots_free:
            sys.exit(f"{group}: {count} pins do not fit {slots_free} slots")
        regions[group] = ("top", round(lo, 3), round(hi, 3))
    regions["north_clock"] = ("top", round(west_edge, 3), round(east_edge, 3))
    log.append(f"  north clk_core, rst_core_n: channel x {west_edge:.3f} to {east_edge:.3f} on M7")

    # south: ring, TAP and the ring clock at the centre, on M7
    count = bits(EDGE_GROUPS["south"])
    span = count * 2 * m7["-x_pitch"] * PIN_SLACK / (1 - m7_strap_share)
    regions["south"] = ("bottom", round(centre_x - span / 2, 3), round(centre_x + span / 2, 3))
    regions["south_clock"] = ("bottom", round(west_edge, 3), round(east_edge, 3))
    log.append(f"  south ring, TAP, clk_ring, rst_ring_n: {count} pins at every other M7 track "
               f"= {span:.3f} um centred on x = {centre_x}")
    log.append(f"  south clk_ring, tck and their resets: channel x {west_edge:.3f} to {east_edge:.3f} on M7")

    # west: streams and scan at the west end of the spine, on M4, probe input
    # to the north, result output below it, scan at the bottom
    pitch = 2 * m4["-y_pitch"]
    y = spine_hi - 1.0
    for group, patterns in (("probe", [r"s_axis_probe_.*"]), ("result", [r"m_axis_result_.*"]),
                            ("scan", [r"scan_.*", r"test_mode"])):
        count = bits(patterns)
        span = count * pitch * PIN_SLACK
        regions[group] = ("left", round(y - span, 3), round(y, 3))
        log.append(f"  west {group}: {count} pins at every other M4 track = {span:.3f} um, y {y - span:.3f} to {y:.3f}")
        y -= span + 2.0
    if y < spine_lo:
        sys.exit("west pins overflow the spine")
    log.append(f"  west: {spine_hi - 1.0 - y - 2.0:.3f} of {spine_h} um used")

    # M9 UNDER THE BUMPS
    # The M9 pitch divides the bump pitch, and the straps are placed so that
    # every pad, VDD or VSS, covers two straps of its own net. Each bump then
    # feeds the grid through two straps wherever it falls.
    width, strap_pitch, spacing = STRAPS["M9"]
    if (BUMP_PITCH / strap_pitch) % 1:
        sys.exit(f"M9 pitch {strap_pitch} does not divide the bump pitch {BUMP_PITCH}")
    columns, rows, bump_x0, bump_y0 = bump_array((0, 0, die_w, die_h))
    ground_x = bump_x0 - strap_pitch / 4
    m9_offset = round((ground_x - core[0]) % strap_pitch, 4)
    if m9_offset < width:
        m9_offset += strap_pitch
    if 3 * strap_pitch / 4 > PAD_SIZE / 2 - width / 2:
        sys.exit(f"a {PAD_SIZE} um pad cannot cover two M9 straps of its net at a pitch of {strap_pitch}")
    log.append(f"M9: {width} um straps every {strap_pitch} um, VSS from x = {core[0] + m9_offset:.4f}, "
               f"bump columns from x = {bump_x0:.3f}")

    # OUTPUTS
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_w} {die_h}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")
    lines = [f"set ::fp(die) {{0 0 {die_w} {die_h}}}",
             f"set ::fp(core) {{{core[0]} {core[1]} {core[2]} {core[3]}}}",
             f"set ::fp(spine) {{{core[0]} {spine_lo} {core[2]} {spine_hi}}}",
             f"set ::fp(channel_north) {{{west_edge} {spine_hi} {east_edge} {core[3]}}}",
             f"set ::fp(channel_south) {{{west_edge} {core[1]} {east_edge} {spine_lo}}}",
             f"set ::fp(centre) {{{centre_x} {round((spine_lo + spine_hi) / 2, 4)}}}",
             f"set ::fp(ram_halo_y) {RAM_HALO_Y}",
             f"set ::fp(ram_pin_channel) {RAM_PIN_CHANNEL}"]
    for layer, (width, strap_pitch, spacing) in STRAPS.items():
        offset = m9_offset if layer == "M9" else STRAP_OFFSETS[layer]
        lines.append(f"set ::fp(strap,{layer}) {{{width} {strap_pitch} {offset}}}")
    for name, (x, y, orient) in places.items():
        lines.append(f"set ::fp(slice,{name}) {{{x} {y} {orient}}}")
    lines.append("set ::fp(ram_slots) {" + " ".join(f"{{{pair} {orient} {x} {ram_y}}}" for pair, orient, x in slots) + "}")
    for key, (edge, lo, hi) in regions.items():
        lines.append(f"set ::fp(pins,{key}) {{{edge} {lo} {hi}}}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    (out / "floorplan.rpt").write_text("\n".join(log) + "\n")
    print("\n".join(log))


if __name__ == "__main__":
    main()
