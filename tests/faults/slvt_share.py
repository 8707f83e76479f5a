import os
import re
import sys

path = sys.argv[1]
share = float(sys.argv[2])

# Every cell of a share of the standard cells takes the SLVT master of its
# own function, spread evenly over the component list.
master = re.compile(r"^(\s*-\s+\S+\s+\S+_ASAP7_75t_)(R|L)\b")
physical = re.compile(r"^\s*-\s+\S+\s+(DECAP|FILLER|TAPCELL)")
lines = open(path).read().split("\n")
inside = False
cells = 0
swapped = 0
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and master.match(line) and not physical.match(line):
        cells += 1
        if swapped < share * cells:
            lines[index] = master.sub(r"\1SL", line)
            swapped += 1
if swapped == 0:
    sys.exit(f"no standard cell in the components of {path}")

new = path + ".new"
with open(new, "w") as out:
    out.write("\n".join(lines))
os.replace(new, path)
print(f"{swapped} of {cells} cells moved to SLVT in {path}")
