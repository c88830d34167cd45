#!/usr/bin/env python3
# usage: release_prefix.py PREFIX DESIGN_JSON OUT_DIR
# Writes the RTL files of the design description to OUT_DIR/rtl with every module and package
# renamed by PREFIX, and prints their paths in the description's order.
import json
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(\w+)", re.MULTILINE)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: release_prefix.py PREFIX DESIGN_JSON OUT_DIR")
    prefix, description, out_dir = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    files = json.loads(description.read_text())["files"]
    texts = {name: (description.parent / name).read_text() for name in files}

    names = []
    for name, text in texts.items():
        for _, declared in DECLARATION.findall(text):
            if declared in names:
                sys.exit(f"{name}: {declared} declared twice")
            if declared.startswith(prefix):
                sys.exit(f"{name}: {declared} already carries the prefix {prefix}")
            names.append(declared)
    if not names:
        sys.exit(f"{description}: no module or package in its files")

    # longest first, so that no name is replaced inside a longer one
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    (out_dir / "rtl").mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        renamed = pattern.sub(lambda match: prefix + match.group(1), text)
        path = out_dir / "rtl" / Path(name).name
        path.write_text(renamed)
        print(path)

    print(f"{len(names)} names renamed with {prefix}", file=sys.stderr)


if __name__ == "__main__":
    main()
