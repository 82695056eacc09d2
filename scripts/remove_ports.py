#!/usr/bin/env python3
"""Netlist copy with some ports made internal wires"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--top', required=True)
    parser.add_argument('--port', action='append', required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    header = re.search(r'\bmodule\s+' + re.escape(args.top) + r'\s*\((.*?)\);', text, re.S)
    if not header:
        raise SystemExit(f"remove ports: no module {args.top}")
    ports = [port.strip() for port in header.group(1).split(',')]
    kept = [port for port in ports if port not in args.port]
    if len(kept) != len(ports) - len(args.port):
        raise SystemExit(f"remove ports: not all of {args.port} are ports of {args.top}")
    body_start = header.end()
    body = text[body_start:]
    for port in args.port:
        body, count = re.subn(r'\b(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                              r'wire\2' + port + ';', body, count=1)
        if count != 1:
            raise SystemExit(f"remove ports: no declaration of {port}")
    text = text[:header.start()] + f"module {args.top} (" + ",\n    ".join(kept) + ");" + body
    open(args.target, 'w').write(text)
    print(f"remove ports: {', '.join(args.port)} taken off {args.top}")


if __name__ == '__main__':
    main()
