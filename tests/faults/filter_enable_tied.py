#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

NETLIST = Path(sys.argv[1] if len(sys.argv) > 1 else "build/hjp_engine/final/hjp_engine.v")
MACRO_CE = re.compile(r"(fakeram_256x128\s+\S+\s*\(.*?\.ce_in\()([^()]*)(\))", re.S)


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


def main():
    text = NETLIST.read_text()
    damaged, count = MACRO_CE.subn(lambda match: match.group(1) + "1'b1" + match.group(3), text, count=1)
    if count != 1:
        print(f"no filter macro with a ce_in pin in {NETLIST}")
        return 1
    own_folders(NETLIST)
    scratch = NETLIST.with_name(NETLIST.name + ".damaged")
    scratch.write_text(damaged)
    os.replace(scratch, NETLIST)
    print(f"ce_in of the first filter macro in {NETLIST} tied high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
