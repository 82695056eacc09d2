#!/usr/bin/env python3
"""Layout picture to a small indexed PNG"""

import argparse
import os
import struct
import zlib

import klayout.lay as lay
import numpy as np


def read_rgb(path):
    """Pixels of a PNG file as a height x width x 3 array."""
    buffer = lay.PixelBuffer.read_png(path)
    width, height = buffer.width(), buffer.height()
    data = buffer.to_bytes()

    # Check the buffer's bytes before unpacking them. KLayout does not document
    # their format, which is the width and height, then one ARGB word a pixel.
    if struct.unpack_from("<II", data) != (width, height) or len(data) != 8 + 4 * width * height:
        raise SystemExit(f"image: unexpected pixel data from {path}")
    pixels = np.frombuffer(data, dtype="<u4", offset=8).reshape(height, width)
    return np.stack([(pixels >> shift) & 0xFF for shift in (16, 8, 0)], axis=-1).astype(np.uint8)


def median_cut(colors, counts, size):
    """Palette of at most size colors and the nearest entry of each color."""
    boxes = [np.arange(len(colors))]
    while len(boxes) < size:
        splittable = [number for number, box in enumerate(boxes) if len(box) > 1]
        if not splittable:
            break
        box = boxes.pop(max(splittable, key=lambda number: counts[boxes[number]].sum()))

        # Split the most populous box at the pixel median of its widest channel
        spread = colors[box].max(axis=0).astype(int) - colors[box].min(axis=0)
        box = box[np.argsort(colors[box, np.argmax(spread)], kind="stable")]
        half = np.searchsorted(np.cumsum(counts[box]), counts[box].sum() / 2)
        cut = min(max(half, 1), len(box) - 1)
        boxes += [box[:cut], box[cut:]]

    # Average each box, then give every color its nearest average
    palette = np.array([np.rint(np.average(colors[box], axis=0, weights=counts[box])) for box in boxes], dtype=np.uint8)
    distances = ((colors[:, None, :].astype(int) - palette[None, :, :]) ** 2).sum(axis=-1)
    return palette, np.argmin(distances, axis=1)


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_indexed(path, indices, palette):
    """Indexed PNG with the fewest bits a pixel that the palette allows."""
    height, width = indices.shape
    depth = next(bits for bits in (1, 2, 4, 8) if len(palette) <= 1 << bits)

    # Pack the pixels of each row into bytes, the first pixel in the high bits
    per_byte = 8 // depth
    padded = np.zeros((height, -(-width // per_byte) * per_byte), dtype=np.uint8)
    padded[:, :width] = indices
    groups = padded.reshape(height, -1, per_byte)
    rows = np.zeros(groups.shape[:2], dtype=np.uint8)
    for place in range(per_byte):
        rows |= groups[:, :, place] << (8 - depth * (place + 1))

    # Filter type 0 on every row, which suits indexed pixels
    raw = np.hstack([np.zeros((height, 1), dtype=np.uint8), rows]).tobytes()
    header = struct.pack(">IIBBBBB", width, height, depth, 3, 0, 0, 0)
    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n" + png_chunk(b"IHDR", header) + png_chunk(b"PLTE", palette.tobytes())
                     + png_chunk(b"IDAT", zlib.compress(raw, 9)) + png_chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--colors', type=int, default=16)
    parser.add_argument('--limit-kb', type=int, default=300)
    args = parser.parse_args()

    image = read_rgb(args.source)
    height, width = image.shape[:2]
    colors, inverse, counts = np.unique(image.reshape(-1, 3), axis=0, return_inverse=True, return_counts=True)
    palette, entry = median_cut(colors, counts, args.colors)
    write_indexed(args.target, entry[inverse.reshape(-1)].reshape(height, width), palette)
    size = os.path.getsize(args.target) // 1024
    print(f"image: {args.target}, {width} x {height}, {len(palette)} colors, {size} kB")
    if size > args.limit_kb:
        raise SystemExit(f"image: {size} kB is over {args.limit_kb} kB")


if __name__ == '__main__':
    main()
