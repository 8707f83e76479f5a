import os
import re
import sys

path, count = sys.argv[1], int(sys.argv[2])
master = sys.argv[3] if len(sys.argv) > 3 else "BUFx2_ASAP7_75t_R"

# Buffers named as the repair step names them, each placed on the site of a
# fill cell, spread evenly over the component list.
lines = open(path).read().split("\n")
header = next((index for index, line in enumerate(lines) if re.match(r"COMPONENTS \d+ ;", line)), None)
if header is None:
    sys.exit(f"no COMPONENTS section in {path}")
end = lines.index("END COMPONENTS", header)

fill = re.compile(r"^\s*-\s+\S+\s+(DECAP|FILLER)\S*\s.*\+\s*PLACED\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\w+)")
sites = [match.group(2) for match in map(fill.match, lines[header + 1:end]) if match]
if not sites:
    sys.exit(f"no placed fill cell in the components of {path}")
names = {line.split()[1] for line in lines[header + 1:end] if line.strip().startswith("- ")}

added = []
for number in range(count):
    name = f"rebuffer_fault_{number}"
    if name in names:
        sys.exit(f"{name} is already a component of {path}")
    site = sites[number * len(sites) // count]
    added.append(f"    - {name} {master} + SOURCE TIMING + PLACED {site} ;")
total = int(lines[header].split()[1]) + count
lines[header] = f"COMPONENTS {total} ;"
lines[end:end] = added

new = path + ".new"
with open(new, "w") as out:
    out.write("\n".join(lines))
os.replace(new, path)
print(f"{count} {master} added to the components of {path}, {total} in all")
