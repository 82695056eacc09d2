#!/usr/bin/env python3
"""Layout picture to a small indexed PNG"""

import argparse
import os

from PIL import Image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--colors', type=int, default=16)
    parser.add_argument('--limit-kb', type=int, default=300)
    args = parser.parse_args()

    image = Image.open(args.source).convert('RGB')
    image.quantize(colors=args.colors).save(args.target, optimize=True)
    size = os.path.getsize(args.target) // 1024
    print(f"image: {args.target}, {image.width} x {image.height}, {size} kB")
    if size > args.limit_kb:
        raise SystemExit(f"image: {size} kB is over {args.limit_kb} kB")


if __name__ == '__main__':
    main()
