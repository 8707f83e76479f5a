"""Deliberate test bug: moves the first shape of one pin in a built LEF abstract by one track."""
import re
import sys
from pathlib import Path

path, pin, step = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = Path(path).read_text()
start = text.index(f"  PIN {pin}\n")
rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;").search(text, start)
if not rect:
    sys.exit(f"move_pin: no shape under {pin} in {path}")
x1, y1, x2, y2 = (float(v) for v in rect.groups())
moved = f"RECT  {x1 + step:g} {y1:g} {x2 + step:g} {y2:g} ;"
Path(path).write_text(text[:rect.start()] + moved + text[rect.end():])
