#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# SPEF
class Extraction:
    def __init__(self):
        self.total = {}
        self.coupling = defaultdict(float)
        self.couplings = []
        self.owner = {}
        self.disconnected = []


def spef_value(text, path, number):
    try:
        return float(text.split(":")[-1])
    except ValueError:
        raise Failure(f"{path}:{number}: cannot read value '{text}'") from None


def read_spef(path, connectivity=False):
    """Totals and couplings of every net, in fF.

    With connectivity, also the nets whose resistors leave a pin apart from
    the others.
    """
    if not Path(path).is_file():
        raise Failure(f"missing SPEF {path}")
    extraction = Extraction()
    names = {}
    scale = None
    section = "header"
    net = None
    pins = []
    edges = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or line.startswith("//"):
                continue
            head = words[0]
            if section == "header" and head == "*C_UNIT":
                units = {"PF": 1000.0, "FF": 1.0}
                if len(words) != 3 or words[2] not in units:
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                scale = float(words[1]) * units[words[2]]
            elif head == "*NAME_MAP":
                section = "names"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif head == "*D_NET":
                if len(words) != 3 or scale is None:
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                net = plain(names.get(words[1], words[1]))
                extraction.total[net] = spef_value(words[2], path, number) * scale
                section = "net"
                pins = []
                edges = []
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                if connectivity and not joined(pins, edges):
                    extraction.disconnected.append(net)
                section = "between"
                net = None
            elif section == "header" and head.startswith("*"):
                continue
            elif section == "names" and len(words) == 2 and head.startswith("*"):
                names[head] = words[1]
            elif section == "ports" and len(words) >= 2:
                continue
            elif section == "conn" and head in ("*P", "*I") and len(words) >= 3:
                extraction.owner[words[1]] = net
                pins.append(words[1])
            elif section == "cap" and len(words) == 3:
                continue
            elif section == "cap" and len(words) == 4:
                value = spef_value(words[3], path, number) * scale
                extraction.coupling[net] += value
                extraction.couplings.append((net, words[1], words[2], value))
            elif section == "res" and len(words) == 4:
                if connectivity:
                    edges.append((words[1], words[2]))
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()[:80]}' in the {section} section")
    if scale is None or not extraction.total:
        raise Failure(f"{path}: no *C_UNIT line or no nets")
    extraction.names = names
    return extraction


def joined(pins, edges):
    if len(pins) < 2:
        return True
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[find(a)] = find(b)
    return len({find(pin) for pin in pins}) == 1


def node_net(node, extraction):
    owner = extraction.owner.get(node)
    if owner is not None:
        return owner
    stem = node.rsplit(":", 1)[0]
    return plain(extraction.names.get(stem, stem))


# NET ORIGIN
# A flat net is of the top, of one block copy, or of both where it crosses
# the block's boundary.
def origins(net_map, instances):
    if not Path(net_map).is_file():
        raise Failure(f"missing net map {net_map}")
    parts = {}
    origin = {}
    with open(net_map) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["flat_net", "parts"]:
            raise Failure(f"{net_map}: header is not flat_net, parts")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1]:
                raise Failure(f"{net_map}:{number}: cannot read '{line.strip()}'")
            name = plain(fields[0])
            members = []
            kinds = set()
            for part in fields[1].split():
                part = plain(part)
                instance, _, inner = part.partition("/")
                if instance in instances and inner:
                    members.append((instance, inner))
                    kinds.add(instance)
                else:
                    members.append((None, part))
                    kinds.add("top")
            parts[name] = members
            origin[name] = kinds.pop() if len(kinds) == 1 else "boundary"
    return parts, origin


def compare(flat, top, block, parts, origin, placed=None):
    missing = [net for net in flat.total if net not in parts]
    if missing:
        raise Failure(f"{len(missing)} extracted nets are not in the net map (such as {', '.join(missing[:3])})")
    rows = []
    unmatched = []
    for net, total in flat.total.items():
        before = 0.0
        before_coupling = 0.0
        for instance, part in parts[net]:
            level = top if instance is None else block
            if instance is not None and placed is not None:
                level = placed
                part = f"{instance}/{part}"
            if part not in level.total:
                unmatched.append(net)
                continue
            before += level.total[part]
            before_coupling += level.coupling.get(part, 0.0)
        rows.append({"net": net, "origin": origin[net], "per_level_ff": before, "flat_ff": total,
                     "change_ff": total - before, "per_level_coupling_ff": before_coupling,
                     "flat_coupling_ff": flat.coupling.get(net, 0.0)})
    if unmatched:
        raise Failure(f"{len(unmatched)} flat nets have a part without parasitics in the per-level SPEF "
                      f"(such as {', '.join(unmatched[:3])})")

    # Coupling between a net of the top alone and a net inside a block copy
    # is what neither per-level extraction can hold.
    across = defaultdict(float)
    partner = defaultdict(lambda: defaultdict(float))
    for net, first, second, value in flat.couplings:
        a, b = node_net(first, flat), node_net(second, flat)
        other = b if a == net else a
        if {origin.get(net), origin.get(other)} & {"boundary", None}:
            continue
        if (origin[net] == "top") != (origin[other] == "top"):
            across[net] += value
            partner[net][other] += value
            across[other] += value
            partner[other][net] += value
    for row in rows:
        row["top_to_block_ff"] = across.get(row["net"], 0.0)
        partners = partner.get(row["net"])
        row["main_partner"] = max(partners, key=partners.get) if partners else ""
    return rows


COLUMNS = ("net", "origin", "per_level_ff", "flat_ff", "change_ff", "per_level_coupling_ff", "flat_coupling_ff",
           "top_to_block_ff", "main_partner")


def main():
    parser = argparse.ArgumentParser(description="Net capacitance of a flat extraction against the per-level ones.")
    parser.add_argument("--flat-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--placed-spef", help="the block copies extracted in place without the top, to compare "
                                              "the block's nets with in place of --block-spef")
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--net-map", required=True, help="flat nets and their per-level parts, from flatten_def.py")
    parser.add_argument("--top", type=int, default=15, help="nets to print for each origin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    parts, origin = origins(args.net_map, set(args.instance))
    flat = read_spef(args.flat_spef, connectivity=True)
    placed = read_spef(args.placed_spef) if args.placed_spef else None
    rows = compare(flat, read_spef(args.top_spef), read_spef(args.block_spef), parts, origin, placed)
    broken = [net for net in flat.disconnected if origin.get(net) == "boundary"]
    if broken:
        raise Failure(f"{len(broken)} nets that cross a block boundary have pins apart in the flat extraction "
                      f"(such as {', '.join(broken[:3])})")

    rows.sort(key=lambda row: -row["change_ff"])
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    formats = {"per_level_ff": "{:.4f}", "flat_ff": "{:.4f}", "change_ff": "{:.4f}", "per_level_coupling_ff": "{:.4f}",
               "flat_coupling_ff": "{:.4f}", "top_to_block_ff": "{:.4f}"}
    with open(out, "w") as table:
        reference = args.placed_spef or args.block_spef
        table.write(f"# written by scripts/compare_extraction.py from {args.flat_spef}, {args.top_spef} "
                    f"and {reference}\n")
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(formats.get(key, "{}").format(row[key]) for key in COLUMNS) + "\n")

    groups = defaultdict(list)
    for row in rows:
        groups[row["origin"]].append(row)
    print(f"{'origin':10} {'nets':>7} {'per-level fF':>13} {'flat fF':>13} {'change fF':>10} {'top-block fF':>12} "
          f"{'nets +10%':>9}")
    for name in sorted(groups):
        members = groups[name]
        grown = sum(1 for row in members if row["per_level_ff"] and row["change_ff"] > 0.1 * row["per_level_ff"])
        print(f"{name:10} {len(members):7d} {sum(r['per_level_ff'] for r in members):13.1f} "
              f"{sum(r['flat_ff'] for r in members):13.1f} {sum(r['change_ff'] for r in members):10.1f} "
              f"{sum(r['top_to_block_ff'] for r in members):12.1f} {grown:9d}")
    print(f"flat nets with pins apart: {len(flat.disconnected)}")
    for label, keep in (("top", lambda o: o == "top"), ("block copies", lambda o: o not in ("top", "boundary")),
                        ("across the boundary", lambda o: o == "boundary")):
        print(f"largest change, {label}:")
        for row in [row for row in rows if keep(row["origin"])][:args.top]:
            print(f"  {row['net'][:48]:48} {row['per_level_ff']:8.3f} -> {row['flat_ff']:8.3f} fF "
                  f"({row['change_ff']:+.3f}), {row['top_to_block_ff']:.3f} fF to the other level, "
                  f"most to {row['main_partner'][:40] or 'none'}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"compare_extraction: {error}", file=sys.stderr)
        sys.exit(1)
