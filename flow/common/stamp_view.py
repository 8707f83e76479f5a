"""Put the project's own header on a generated view in place of the writer's."""
import argparse
import re
import sys
from pathlib import Path

LEADING = {
    "lef": re.compile(r"\A(?:#[^\n]*\n)*"),
    "lib": re.compile(r"\A(?:/\*[^\n]*\*/\n)*"),
    "sdc": re.compile(r"\A(?:#[^\n]*\n)*"),
}


def header(kind, lines):
    if kind == "lib":
        return "".join(f"/* {line} */\n" for line in lines)
    return "".join(f"# {line}\n" for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", required=True, choices=sorted(LEADING))
    parser.add_argument("--header", required=True, action="append")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    if not text.strip():
        sys.exit(f"stamp_view: {args.source} is empty")
    text = LEADING[args.kind].sub("", text, count=1)
    result = header(args.kind, args.header) + text

    # Rewritten only on a change, so that later stages see the same file.
    target = Path(args.target)
    if target.is_file() and target.read_text() == result:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(result)


if __name__ == "__main__":
    main()
