#!/usr/bin/env python3
"""Design description of the patched sources of an ECO."""

import argparse
import json
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the release")
    parser.add_argument("--src", required=True, help="folder of the patched copy")
    parser.add_argument("--add", action="append", default=[],
                        help="RTL file that the patches add, relative to the copy")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a bench run that the patches add")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path.cwd()
    source = Path(os.path.abspath(args.src))
    design = json.loads(Path(args.design).read_text())
    problems = []

    def moved(path):
        """Path of a file of the copy, relative to the project's root."""
        if not (source / path).exists():
            problems.append(f"{path} is not in {args.src}")
        return os.path.relpath(source / path, root)

    # Point the RTL, the bench, its data and the model into the copy
    files = list(design["files"])
    for path in args.add:
        if path in files:
            problems.append(f"{path} is a file of the release already")
        files.insert(len(files) - 1, path)
    design["files"] = [moved(path) for path in files]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])

    # Add the new runs, within the sign-off's limit of twelve
    for run in args.run:
        if run in bench["plusargs"]:
            problems.append(f"{run} is a bench run of the release already")
        bench["plusargs"].append(run)
    if len(bench["plusargs"]) > 12:
        problems.append(f"the bench has {len(bench['plusargs'])} runs, more than 12")

    # The bench opens its cases relative to the project's root
    if len(bench["data"]) != 1:
        problems.append(f"the bench has {len(bench['data'])} data folders, not one")
    else:
        bench["plusargs"] = [f"{entry} +cases={bench['data'][0]}" for entry in bench["plusargs"]]

    # Every RTL file of the copy must be listed
    listed = set(files)
    for path in sorted((source / "rtl").rglob("*.sv")):
        relative = path.relative_to(source).as_posix()
        if relative not in listed:
            problems.append(f"{relative} of the copy is neither a release file nor added")

    if problems:
        for problem in problems:
            print(f"eco design: {problem}")
        return 1
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {args.out}, {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
