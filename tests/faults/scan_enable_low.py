import json
import os
import re
import sys

netlist, chains, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])

# The flop halfway along the chain loses its scan enable, so in shift it
# loads its functional input and the stream breaks there.
elements = [item for item in json.load(open(chains))["chains"][chain]["elements"] if item["kind"] == "flop"]
name = elements[len(elements) // 2]["name"].replace("\\", "")
text = open(netlist).read()
statement = re.compile(r"(?<=\s)\\?" + re.escape(name) + r"\s*\([^;]*;")
match = statement.search(text)
if not match:
    sys.exit(f"no flop {name} in {netlist}")
damaged, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", match.group(0))
if count != 1:
    sys.exit(f"{name} has no scan enable pin")

new = netlist + ".new"
with open(new, "w") as out:
    out.write(text[:match.start()] + damaged + text[match.end():])
os.replace(new, netlist)
print(f"scan enable of {name} on chain {chain} tied low in {netlist}")
