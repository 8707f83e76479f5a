import os
import re
import sys

# Every clock gate keeps its clock but never closes.
gate = re.compile(r"^\s*ICG\w+\s[^;]*;", re.M)
enable = re.compile(r"\.ENA\s*\([^()]*\)")

for netlist in sys.argv[1:]:
    text = open(netlist).read()
    text, gates = gate.subn(lambda match: enable.sub(".ENA(1'b1)", match.group(0)), text)
    if gates == 0:
        sys.exit(f"no clock gate in {netlist}")
    new = netlist + ".new"
    with open(new, "w") as out:
        out.write(text)
    os.replace(new, netlist)
    print(f"{gates} clock gate enables tied high in {netlist}")
