import os
import sys
from pathlib import Path

path, instance, pin = Path(sys.argv[1]), sys.argv[2], sys.argv[3]


def own_folders(path):
    # A folder of this copy may be a link into another build. Each such link
    # is replaced by a folder of links, so the damaged file is written here.
    parts = path.parent.parts
    for depth in range(1, len(parts) + 1):
        folder = Path(*parts[:depth])
        if folder.is_symlink():
            target = folder.resolve()
            folder.unlink()
            folder.mkdir()
            for entry in target.iterdir():
                (folder / entry.name).symlink_to(entry)


# The top's half of the net on one slice pin is left out. The slice's own
# SPEF still holds the half inside the slice.
wanted = None
block = []
dropped = []
lines = []
with open(path) as spef:
    for line in spef:
        if wanted is None and line.startswith("*") and not line.startswith("*D_NET"):
            words = line.split()
            if len(words) == 2 and words[1].replace("\\", "") == instance:
                wanted = f"{words[0]}:{pin}"
        if line.startswith("*D_NET"):
            block = [line]
            continue
        if block:
            block.append(line)
            if line.startswith("*END"):
                if any(entry.split()[1:2] == [wanted] for entry in block if entry.startswith("*I ")):
                    dropped.append(block[0].split()[1])
                else:
                    lines.extend(block)
                block = []
            continue
        lines.append(line)
if len(dropped) != 1:
    sys.exit(f"{len(dropped)} nets of {path} reach {instance} {pin}")

own_folders(path)
new = path.with_name(path.name + ".new")
new.write_text("".join(lines))
os.replace(new, path)
print(f"net {dropped[0]} on {instance} {pin} taken out of {path}")
