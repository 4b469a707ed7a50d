#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_cell_drop.py  Static drop at clock-tree cells, judged flat
# ------------------------------------------------------------------

# A slice's clock cell sees the top's drop at the slice's supply pins
# on top of its own, so each slice cell is judged against the sum as
# well as against the slice's share.

import argparse
import csv
import gzip
import math
import pathlib
import re
import sys

SLICE_PCT = 0.5
TOP_PCT = 1.1
TOTAL_PCT = 1.6
SLICES = ["u_slice_0", "u_slice_1", "u_slice_2", "u_slice_3"]


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def supply_volts(liberty, net):
    opener = gzip.open if liberty.suffix == ".gz" else open
    try:
        with opener(liberty, "rt") as stream:
            for line in stream:
                found = re.match(rf"\s*voltage_map\s*\(\s*{re.escape(net)}\s*,\s*([0-9.eE+-]+)\s*\)", line)
                if found:
                    return float(found.group(1))
    except OSError as error:
        raise CheckError(f"cannot read {liberty}: {error}")
    raise CheckError(f"{liberty} has no voltage_map for {net}")


def read_cells(path):
    """Instance names of the clock-tree cells, one per line with the master after it."""
    try:
        lines = [line.split() for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not lines:
        raise CheckError(f"{path} lists no clock-tree cell")
    for number, words in enumerate(lines, start=1):
        if len(words) != 2:
            raise CheckError(f"{path}:{number}: expected an instance and its master")
    return {plain(words[0]): words[1] for words in lines}


def read_voltages(path):
    """Lowest and highest voltage of each instance in analyze_power_grid's voltage file."""
    voltages = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            missing = {"Instance", "Voltage"} - set(reader.fieldnames or [])
            if missing:
                raise CheckError(f"{path} has no column {', '.join(sorted(missing))}")
            for row in reader:
                try:
                    value = float(row["Voltage"])
                except (TypeError, ValueError):
                    value = math.nan
                if not math.isfinite(value):
                    raise CheckError(f"{path}:{reader.line_num}: unreadable voltage '{row['Voltage']}'")
                name = plain(row["Instance"])
                low, high = voltages.get(name, (value, value))
                voltages[name] = (min(low, value), max(high, value))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not voltages:
        raise CheckError(f"{path} holds no voltage")
    return voltages


def drops(voltages, names, supply, ground, where):
    """Worst drop in volts of each named instance."""
    found, missing = {}, []
    for name in names:
        if name not in voltages:
            missing.append(name)
            continue
        low, high = voltages[name]
        found[name] = high if ground else supply - low
    if missing:
        raise CheckError(f"{len(missing)} clock-tree cells have no voltage in {where}, first: {', '.join(missing[:3])}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-cells", required=True)
    parser.add_argument("--top-cells", required=True)
    parser.add_argument("--slice-ir", required=True, type=pathlib.Path, help="folder of the slice's NET.voltage.csv")
    parser.add_argument("--top-ir", required=True, type=pathlib.Path, help="folder of the top's NET.voltage.csv with a row for each slice")
    parser.add_argument("--liberty", required=True, type=pathlib.Path, help="a kit Liberty file of the power corner")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    failures = []
    try:
        supply = supply_volts(arguments.liberty, arguments.power)
        slice_cells = read_cells(arguments.slice_cells)
        top_cells = read_cells(arguments.top_cells)
        print(f"supply {supply:.3f} V, {len(slice_cells)} clock-tree cells in the slice, {len(top_cells)} at the top")

        for net, ground in ((arguments.power, False), (arguments.ground, True)):
            slice_file = arguments.slice_ir / f"{net}.voltage.csv"
            top_file = arguments.top_ir / f"{net}.voltage.csv"
            slice_volts = read_voltages(slice_file)
            top_volts = read_voltages(top_file)

            def pct(volts):
                return 100.0 * volts / supply

            own = drops(slice_volts, slice_cells, supply, ground, slice_file)
            top = drops(top_volts, top_cells, supply, ground, top_file)
            pins = drops(top_volts, SLICES, supply, ground, top_file)

            worst_own = max(own, key=own.get)
            worst_top = max(top, key=top.get)
            worst_pin = max(pins, key=pins.get)
            total = pins[worst_pin] + own[worst_own]
            rows = [
                ("slice cells, slice run", own[worst_own], worst_own, SLICE_PCT),
                ("top cells, top run", top[worst_top], worst_top, TOP_PCT),
                ("slice cells, flat", total, f"{worst_pin}/{worst_own}", TOTAL_PCT),
            ]
            print(f"{net}")
            for name in SLICES:
                print(f"  top drop at {name:10s} {1e3 * pins[name]:7.2f} mV {pct(pins[name]):6.3f}%")
            for label, volts, where, limit in rows:
                line = f"{net} {label}: {1e3 * volts:.2f} mV, {pct(volts):.3f}% at {where}, limit {limit}%"
                print(f"  {line}")
                if pct(volts) > limit:
                    failures.append(line)
    except CheckError as error:
        print(f"FAIL clock-tree cell drop: {error}")
        return 1

    if failures:
        print(f"FAIL clock-tree cell drop: {len(failures)} over the limit, first: {failures[0]}")
        return 1
    print(f"PASS clock-tree cell drop: slice {SLICE_PCT}%, top {TOP_PCT}%, flat {TOTAL_PCT}% on both rails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
