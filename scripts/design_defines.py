"""Print the RTL defines of a design file as NAME=VALUE words, for synthesis
and equivalence. A design file with no defines prints nothing."""

import json
import sys


def main(path):
    with open(path) as handle:
        design = json.load(handle)
    defines = design.get("defines") or {}
    if not isinstance(defines, dict):
        sys.exit(f"{path}: defines must be a table of names and values")
    for name, value in defines.items():
        text = str(value)
        if not name.isidentifier() or not text or any(c.isspace() or c in "\"'" for c in text):
            sys.exit(f"{path}: define {name}={text} is not a plain word")
        print(f"{name}={text}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: design_defines.py DESIGN.json")
    main(sys.argv[1])
