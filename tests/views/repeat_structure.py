#!/usr/bin/env python3
"""GDS with one structure defined twice"""

import argparse
import sys
from pathlib import Path

# Keep the source folder free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_views import BGNSTR, ENDLIB, ENDSTR, STRNAME, gds_records  # noqa: E402


def repeat_structure(data, name):
    """Stream with a second copy of the named structure ahead of ENDLIB."""
    found = None
    for kind, position, end in gds_records(data):
        if kind == BGNSTR:
            start = position
        elif kind == STRNAME:
            current = data[position + 4:end].rstrip(b"\0").decode("ascii")
        elif kind == ENDSTR and current == name and found is None:
            found = data[start:end]
        elif kind == ENDLIB and found is None:
            raise SystemExit(f"repeat: no structure {name}")
        elif kind == ENDLIB:
            return data[:position] + found + data[position:]


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS file with one structure defined a second time.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--structure", default="sg13g2_tielo")
    arguments = parser.parse_args()

    Path(arguments.output).write_bytes(repeat_structure(Path(arguments.gds).read_bytes(), arguments.structure))
    print(f"repeat: {arguments.output} defines {arguments.structure} twice")


if __name__ == "__main__":
    main()
