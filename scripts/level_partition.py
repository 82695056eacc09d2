"""Print the partition level that a top's sign-off configuration takes, the
name of the build folder that its [[macro]] views come from."""

import sys
import tomllib
from pathlib import Path

PARTITION = "acq_corr"


def main(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = [macro for macro in config.get("macro", []) if macro.get("name") == PARTITION]
    if len(entries) != 1:
        sys.exit(f"{path}: {len(entries)} [[macro]] entries name {PARTITION}")
    folders = {Path(entries[0][key]).parent for key in ("lef", "gds")}
    folders |= {Path(lib).parent for lib in entries[0].get("lib", {}).values()}
    if len(folders) != 1:
        sys.exit(f"{path}: the views of {PARTITION} come from {len(folders)} folders")
    folder = folders.pop()
    if folder.parent != Path("build"):
        sys.exit(f"{path}: the views of {PARTITION} lie in {folder}, not in a level's build folder")
    print(folder.name)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: level_partition.py signoff/TOP.toml")
    main(sys.argv[1])
