import json
import os
import re
import sys

netlist, chains, broken, other = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# Halfway along, one chain takes its scan input from the other chain's
# wire, as a stitching error would leave it.
table = json.load(open(chains))["chains"]
text = open(netlist).read()


def middle_flop(chain):
    elements = [item for item in table[chain]["elements"] if item["kind"] == "flop"]
    name = elements[len(elements) // 2]["name"].replace("\\", "")
    match = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s*\([^;]*;", text)
    if not match:
        sys.exit(f"no flop {name} in {netlist}")
    return name, match


scan_input = re.compile(r"\.SI\s*\(([^()]*)\)")
name, target = middle_flop(broken)
source_name, source = middle_flop(other)
wire = scan_input.search(source.group(0))
if not wire:
    sys.exit(f"{source_name} has no scan input")
damaged, count = scan_input.subn(f".SI({wire.group(1)})", target.group(0))
if count != 1:
    sys.exit(f"{name} has no scan input")

new = netlist + ".new"
with open(new, "w") as out:
    out.write(text[:target.start()] + damaged + text[target.end():])
os.replace(new, netlist)
print(f"{name} on chain {broken} takes the scan input of {source_name} on chain {other} in {netlist}")
