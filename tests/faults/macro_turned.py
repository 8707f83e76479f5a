import os
import re
import sys

path, orientation = sys.argv[1], sys.argv[2]

# The first register file macro of the placed slice is turned.
text = open(path).read()
macro = re.compile(r"^(\s*-\s+\S+\s+fakeregfile_\w+\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)", re.M)
match = macro.search(text)
if not match:
    sys.exit(f"no placed register file macro in {path}")

new = path + ".new"
with open(new, "w") as out:
    out.write(text[:match.start(2)] + orientation + text[match.end(2):])
os.replace(new, path)
print(f"{match.group(1).split()[1]} turned from {match.group(2)} to {orientation} in {path}")
