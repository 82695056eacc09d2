#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of the nets whose names match"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--match', required=True, help='regular expression on the net name')
    args = parser.parse_args()

    text = open(args.source).read()
    pattern = re.compile(args.match)
    names = {index for index, name in re.findall(r'^(\*\d+) (\S+)$', text, re.M) if pattern.search(name)}
    if not names:
        sys.exit(f"spef drop: no net of {args.source} matches {args.match}")

    # Drop each matching net's block, from its *D_NET line to its *END
    kept = []
    dropped = 0
    skipping = False
    for line in text.splitlines(keepends=True):
        if line.startswith('*D_NET '):
            skipping = line.split()[1] in names
            dropped += skipping
        if not skipping:
            kept.append(line)
        elif line.startswith('*END'):
            skipping = False
    open(args.target, 'w').write(''.join(kept))
    print(f"spef drop: {dropped} of {len(names)} matching nets dropped, written to {args.target}")


if __name__ == '__main__':
    main()
