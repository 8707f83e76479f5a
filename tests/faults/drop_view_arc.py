"""Deliberate test bug: removes one timing group of one pin from a built Liberty view."""
import re
import sys
from pathlib import Path

path, pin, kind = sys.argv[1:4]
text = Path(path).read_text()
start = text.index(f'pin("{pin}")')
group = re.compile(r"\n      timing\(\) \{\n(?:(?!\n      \}\n).)*?timing_type : " + kind + r";.*?\n      \}\n", re.S)
match = group.search(text, start)
if not match:
    sys.exit(f"drop_view_arc: no {kind} group under {pin} in {path}")
Path(path).write_text(text[:match.start()] + "\n" + text[match.end():])
