import os
import re
import sys

netlist, port, level = sys.argv[1], sys.argv[2], sys.argv[3]

# The buffer that drives the output port is cut from its logic and tied.
text = open(netlist).read()
match = re.search(r"^\s*(?:BUF|HB)\w+\s[^;]*\.Y\s*\(\s*" + re.escape(port) + r"\s*\)[^;]*;", text, re.M)
if not match:
    sys.exit(f"no buffer drives {port} in {netlist}")
damaged, count = re.subn(r"\.A\s*\([^()]*\)", f".A(1'b{level})", match.group(0))
if count != 1:
    sys.exit(f"the driver of {port} has no input A")

new = netlist + ".new"
with open(new, "w") as out:
    out.write(text[:match.start()] + damaged + text[match.end():])
os.replace(new, netlist)
print(f"{port} stuck at {level} in {netlist}")
