"""Deliberate test bug: removes every timing group of one pin from a built Liberty view."""
import re
import sys
from pathlib import Path

path, pin = sys.argv[1:3]
text = Path(path).read_text()
start = text.index(f'pin("{pin}")')
end = re.compile(r"\n    \}\n").search(text, start).end()
group = re.compile(r"\n      timing\(\) \{\n.*?\n      \}(?=\n)", re.S)
body, count = group.subn("", text[start:end])
if not count:
    sys.exit(f"drop_pin_arcs: no timing group under {pin} in {path}")
Path(path).write_text(text[:start] + body + text[end:])
