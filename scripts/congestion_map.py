#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py  Global-route overflow by region, as a table
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of global_route")
parser.add_argument("--step", type=float, default=10.0, help="region size in um")
parser.add_argument("--shapes", help="write overflow boxes for flow/picture.py")
arguments = parser.parse_args()

pattern = re.compile(
    r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) overflow:(\d+)"
    r".*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)

with open(arguments.report) as stream:
    text = stream.read()
entries = pattern.findall(text)
if text.count("violation type:") != len(entries):
    sys.exit(f"unparsed entries in {arguments.report}")

totals = collections.Counter()
regions = collections.Counter()
boxes = []
for direction, capacity, usage, overflow, x0, y0, x1, y1 in entries:
    kind = direction.lower() + (" over closed cells" if capacity == "0" else "")
    totals[kind] += int(overflow)
    column = int(float(x0) // arguments.step)
    row = int(float(y0) // arguments.step)
    regions[(row, column)] += int(overflow)
    boxes.append((x0, y0, x1, y1))

print(f"{len(entries)} congested routing cells, overflow {sum(totals.values())}")
for kind, value in sorted(totals.items()):
    print(f"  {kind:32s} {value}")
if regions:
    rows = max(row for row, _ in regions) + 1
    columns = max(column for _, column in regions) + 1
    print(f"overflow per {arguments.step:g} um square, north at the top, x from the west edge")
    print("   y \\ x " + "".join(f"{column * arguments.step:6.0f}" for column in range(columns)))
    for row in reversed(range(rows)):
        print(f"{row * arguments.step:8.0f} " + "".join(f"{regions[(row, column)]:6d}" for column in range(columns)))

if arguments.shapes:
    with open(arguments.shapes, "a") as stream:
        for box in boxes:
            stream.write("overflow " + " ".join(box) + "\n")
