import os
import re
import sys

# Test mode left on in every clock gate, so that none of them closes.
gate = re.compile(r"^\s*ICG\w+\s[^;]*;", re.M)
test_enable = re.compile(r"\.SE\s*\([^()]*\)")

for netlist in sys.argv[1:]:
    text = open(netlist).read()
    text, gates = gate.subn(lambda match: test_enable.sub(".SE(1'b1)", match.group(0)), text)
    if gates == 0:
        sys.exit(f"no clock gate in {netlist}")
    new = netlist + ".new"
    with open(new, "w") as out:
        out.write(text)
    os.replace(new, netlist)
    print(f"{gates} clock gate test enables tied high in {netlist}")
