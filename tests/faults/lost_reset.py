import os
import re
import sys

netlist, register = sys.argv[1], sys.argv[2]

# The register loses its reset and its load logic, and feeds back on
# itself, so it never leaves the unknown state of power-up.
text = open(netlist).read()
match = re.search(r"\\" + re.escape(register) + r"\$\S*\s*\([^;]*;", text)
if not match:
    sys.exit(f"no register {register} in {netlist}")
output = re.search(r"\.QN\s*\(([^()]*)\)", match.group(0))
if not output:
    sys.exit(f"{register} has no QN output")
damaged, count = re.subn(r"\.D\s*\([^()]*\)", f".D({output.group(1)})", match.group(0))
if count != 1:
    sys.exit(f"{register} has no D input")

new = netlist + ".new"
with open(new, "w") as out:
    out.write(text[:match.start()] + damaged + text[match.end():])
os.replace(new, netlist)
print(f"{register} holds its own output in {netlist}")
