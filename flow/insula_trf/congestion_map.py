#!/usr/bin/env python3
"""Congestion map"""

import argparse
import csv
import struct
import sys
import zlib

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    # White for empty, through yellow to red at full use, dark red above it
    if ratio <= 0:
        return (255, 255, 255)
    if ratio < 0.5:
        return (255, 255, int(255 * (1 - 2 * ratio)))
    if ratio < 1.0:
        return (255, int(255 * (2 - 2 * ratio)), 0)
    return (150, 0, 0)


def main():
    parser = argparse.ArgumentParser(description="Draw the global route demand of each tile as a PNG heat map.")
    parser.add_argument("tiles_csv")
    parser.add_argument("png_file")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    args = parser.parse_args()

    # Read the tiles
    with open(args.tiles_csv) as handle:
        header = handle.readline().strip().split(",")
        columns = int(header[3])
        rows = int(header[5])
        demand = {}
        capacity = {}
        for record in csv.DictReader(handle):
            key = (record["layer"], int(record["column"]), int(record["row"]))
            demand[key] = int(record["guides"])
            capacity[key] = float(record["capacity"])

    # Take the worse direction of each tile against its free tracks
    ratios = {}
    for column in range(columns):
        for row in range(rows):
            worst = 0.0
            for layers in (HORIZONTAL, VERTICAL):
                used = sum(demand.get((layer, column, row), 0) for layer in layers)
                free = sum(capacity.get((layer, column, row), 0.0) for layer in layers)
                if used:
                    worst = max(worst, used / free if free else 2.0)
            ratios[(column, row)] = worst

    # Paint north up
    scale = args.scale
    width = columns * scale
    height = rows * scale
    pixels = bytearray(width * height * 3)
    for (column, row), ratio in ratios.items():
        red, green, blue = colour(ratio)
        for dy in range(scale):
            y = height - 1 - (row * scale + dy)
            for dx in range(scale):
                offset = (y * width + column * scale + dx) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))
    write_png(args.png_file, pixels, width, height)
    worst = max(ratios.values()) if ratios else 0.0
    full = sum(1 for ratio in ratios.values() if ratio >= 1.0)
    print(f"congestion_map: wrote {args.png_file}, worst tile {worst:.2f}, {full} tiles at or above full use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
