#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_map.py  PNG map of static drop from sign-off voltage files
# ------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", nargs="+", help="ir/NET.voltage.csv of a sign-off run")
parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--size", type=int, default=600, help="width of each map in pixels")
parser.add_argument("--block", type=int, default=5, help="pixels of one square of the map")
arguments = parser.parse_args()


def read_points(path):
    points = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for column in ("X location", "Y location", "Voltage"):
            if column not in (reader.fieldnames or []):
                sys.exit(f"{path}: no column {column!r}")
        for row in reader:
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"{path}: no points")
    return points


# Drop in percent of the supply, ground bounce counted the same way
def drop_of(path, points):
    if points[0][2] > arguments.supply / 2:
        return [(x, y, 100.0 * (arguments.supply - v) / arguments.supply) for x, y, v in points]
    return [(x, y, 100.0 * v / arguments.supply) for x, y, v in points]


# Blue at no drop through green and yellow to red at the worst
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low) if high > low else 0.0
            return tuple(round(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


maps = [(path, drop_of(path, read_points(path))) for path in arguments.voltages]
x_low = min(x for _, drops in maps for x, _, _ in drops)
x_high = max(x for _, drops in maps for x, _, _ in drops)
y_low = min(y for _, drops in maps for _, y, _ in drops)
y_high = max(y for _, drops in maps for _, y, _ in drops)
worst = max(d for _, drops in maps for _, _, d in drops)
scale = (arguments.size - 1) / max(x_high - x_low, y_high - y_low, 1e-9)
width = arguments.size * len(maps) + 10 * (len(maps) - 1)
height = arguments.size + 30
pixels = [[(255, 255, 255)] * width for _ in range(height)]

# Each square of the map keeps the worst drop of the points in it
for index, (path, drops) in enumerate(maps):
    offset = index * (arguments.size + 10)
    block = arguments.block
    worst_here = {}
    for x, y, d in drops:
        column = round((x - x_low) * scale) // block
        row = (arguments.size - 1 - round((y - y_low) * scale)) // block
        if d > worst_here.get((row, column), -1.0):
            worst_here[(row, column)] = d
    for (row, column), d in worst_here.items():
        shade = colour(d / worst if worst > 0 else 0.0)
        for line in range(row * block, min((row + 1) * block, arguments.size)):
            for place in range(column * block, min((column + 1) * block, arguments.size)):
                pixels[line][offset + place] = shade
    print(f"{path}: {len(drops)} points, worst drop {max(d for _, _, d in drops):.3f}%")

# Colour bar from no drop to the worst along the bottom
for column in range(width):
    shade = colour(column / max(width - 1, 1))
    for row in range(arguments.size + 10, height):
        pixels[row][column] = shade

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(arguments.out, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        stream.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"wrote {arguments.out}: scale 0 to {worst:.3f}% of {arguments.supply} V, blue to red")
