#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_split.py  Inputs of the top drop check with split pins
# ------------------------------------------------------------------

import argparse
import csv
import gzip
import json
import math
import pathlib
import re
import sys
import tomllib

NETS = ["VDD", "VSS"]
PIN_LAYER = "M6"
POWER_COLUMN = "total_w"


class CheckError(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"cannot parse {path}: {error}")


def finite(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        value = math.nan
    if not math.isfinite(value):
        raise CheckError(f"{where}: unreadable number '{text}'")
    return value


# ------------------------------------------------------------------
# Split pins
# ------------------------------------------------------------------

def split_lef(source, target, pieces):
    """Copy of the block LEF with each supply pin RECT on PIN_LAYER cut along its length into pins of their own."""
    try:
        lines = source.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {source}: {error}")

    rect = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$")
    names = {line.split()[1] for line in lines if line.split()[:1] == ["PIN"] and len(line.split()) == 2}
    output = []
    pin = None
    header = []
    boxes = []
    in_port = False
    layer = None
    straps = dict.fromkeys(NETS, 0)
    areas = {net: [] for net in NETS}
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if pin is None:
            if words[:1] == ["PIN"] and len(words) == 2 and words[1] in NETS:
                pin, header, boxes = words[1], [], []
            else:
                output.append(line)
            continue

        # supply pin
        where = f"{source}:{number}"
        if words == ["END", pin]:
            for low, high, across_low, across_high, horizontal in boxes:
                box = (low, across_low, high, across_high) if horizontal else (across_low, low, across_high, high)
                box = tuple(round(value, 3) for value in box)
                name = f"{pin}_{len(areas[pin])}"
                if name in names:
                    raise CheckError(f"{source} already has a pin {name}")
                areas[pin].append((box[2] - box[0]) * (box[3] - box[1]))
                output += [f"  PIN {name}", *header, "    PORT", f"      LAYER {PIN_LAYER} ;",
                           "        RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;", "    END", f"  END {name}"]
            pin = None
        elif words == ["PORT"]:
            in_port = True
        elif words == ["END"] and in_port:
            in_port, layer = False, None
        elif not in_port:
            header.append(line)
        elif words[:1] == ["LAYER"] and len(words) >= 2:
            layer = words[1]
            if layer != PIN_LAYER:
                raise CheckError(f"{where}: {pin} has a shape on {layer}, only {PIN_LAYER} is split")
        elif words[:1] == ["RECT"] and layer == PIN_LAYER:
            found = rect.match(line)
            if not found:
                raise CheckError(f"{where}: unparsed pin shape '{line.strip()}'")
            x1, y1, x2, y2 = (finite(found.group(index), where) for index in range(1, 5))
            horizontal = x2 - x1 >= y2 - y1
            start, end, across_low, across_high = (x1, x2, y1, y2) if horizontal else (y1, y2, x1, x2)
            cuts = [start + (end - start) * index / pieces for index in range(pieces + 1)]
            boxes += [(low, high, across_low, across_high, horizontal) for low, high in zip(cuts, cuts[1:])]
            straps[pin] += 1
        elif words:
            raise CheckError(f"{where}: unparsed pin shape '{line.strip()}'")

    if pin is not None:
        raise CheckError(f"{source}: pin {pin} has no END")
    empty = [net for net in NETS if straps[net] == 0]
    if empty:
        raise CheckError(f"{source} has no {PIN_LAYER} pin shape of {', '.join(empty)}")

    # PSM gives each supply pin of an instance the same share of the
    # instance's current, whatever its size, so the pieces must be
    # alike for the load to be even.
    for net in NETS:
        smallest, largest = min(areas[net]), max(areas[net])
        if smallest <= 0 or largest > 1.01 * smallest:
            raise CheckError(f"the {net} pieces range from {smallest:.4f} to {largest:.4f} um2, "
                             "and each takes the same current")
    target.write_text("\n".join(output) + "\n")
    return straps, {net: len(areas[net]) for net in NETS}


# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

def read_power(path, extra_watts):
    """Watts of each instance: the power check's figure plus the macro power of its master."""
    watts = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream, delimiter="\t")
            header = next(reader, None)
            if not header or "instance" not in header or "cell" not in header or POWER_COLUMN not in header:
                raise CheckError(f"{path} has no instance, cell and {POWER_COLUMN} columns")
            name_at, cell_at, power_at = header.index("instance"), header.index("cell"), header.index(POWER_COLUMN)
            for row in reader:
                where = f"{path}:{reader.line_num}"
                if len(row) != len(header):
                    raise CheckError(f"{where}: {len(row)} fields, expected {len(header)}")
                value = finite(row[power_at], where)
                if value < 0:
                    raise CheckError(f"{where}: negative power {value}")
                value += extra_watts.get(row[cell_at], 0.0)
                if value > 0:
                    watts[row[name_at].replace("\\", "")] = value
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    except UnicodeDecodeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not watts:
        raise CheckError(f"{path} gives no instance any power")
    return watts


def block_watts(path):
    """The hardened block's power from its own sign-off run."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    figure = report.get("figures", {}).get("power_mw") if isinstance(report, dict) else None
    value = finite(figure, f"{path} power_mw")
    if value <= 0:
        raise CheckError(f"{path} gives the block no power")
    return value / 1e3


# ------------------------------------------------------------------
# Feed points and limit
# ------------------------------------------------------------------

def read_sources(path):
    points = []
    sources = read_toml(path).get("power", {}).get("sources", {})
    for net in NETS:
        entries = sources.get(net)
        if not isinstance(entries, list) or not entries:
            raise CheckError(f"{path} has no feed point of {net}")
        for entry in entries:
            if not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str):
                raise CheckError(f"{path}: unparsed feed point of {net}: {entry}")
            points.append((net, entry[0], finite(entry[1], f"{path} {net}"), finite(entry[2], f"{path} {net}")))
    return points


def supply_volts(platform, corner):
    libraries = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*"))
    if not libraries:
        raise CheckError(f"no kit Liberty of corner {corner} in {platform}")
    opener = gzip.open if libraries[0].suffix == ".gz" else open
    with opener(libraries[0], "rt") as stream:
        for line in stream:
            found = re.match(r"\s*voltage_map\s*\(\s*VDD\s*,\s*([0-9.eE+-]+)\s*\)", line)
            if found:
                return finite(found.group(1), str(libraries[0]))
    raise CheckError(f"{libraries[0]} has no voltage_map for VDD")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="the top's power/instances.tsv")
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's own sign-off run")
    parser.add_argument("--slice-lef", required=True, type=pathlib.Path)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--pieces", type=int, default=20)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        if arguments.pieces < 1:
            raise CheckError(f"{arguments.pieces} pieces per strap")
        arguments.out.mkdir(parents=True, exist_ok=True)

        limits = read_toml(arguments.limits)
        limit = finite(limits.get("limits", {}).get("ir_drop_pct"), f"{arguments.limits} ir_drop_pct")
        power = limits.get("power", {})
        corner = power.get("corner")
        if not isinstance(corner, str):
            raise CheckError(f"{arguments.limits} names no power corner")
        volts = supply_volts(arguments.platform, corner)

        # Macro power is added to the power check's figure of each
        # instance, as in sign-off. The slice's default is its own run.
        extra = {name: finite(value, f"{arguments.limits} macro_mw.{name}") / 1e3
                 for name, value in power.get("macro_mw", {}).items()}
        extra.setdefault("gre_slice", block_watts(arguments.slice_report))

        straps, pins = split_lef(arguments.slice_lef, arguments.out / "gre_slice_split.lef", arguments.pieces)
        watts = read_power(arguments.power, extra)
        points = read_sources(arguments.sources)

        with open(arguments.out / "power.txt", "w") as stream:
            for name, value in watts.items():
                stream.write(f"{name} {value:.9e}\n")
        with open(arguments.out / "sources.txt", "w") as stream:
            for point in points:
                stream.write("{} {} {:.3f} {:.3f}\n".format(*point))
        with open(arguments.out / "settings.txt", "w") as stream:
            stream.write(f"limit_pct {limit}\nsupply_v {volts}\ncorner {corner}\n")
            for net in NETS:
                stream.write(f"pieces_{net} {pins[net]}\n")
    except CheckError as error:
        print(f"FAIL top drop, split pins: {error}")
        return 1

    print(f"corner {corner}, supply {volts:.3f} V, limit {limit}%")
    print(f"slice {PIN_LAYER} straps cut in {arguments.pieces}: " +
          ", ".join(f"{net} {count} straps, {pins[net]} pins" for net, count in straps.items()))
    print(f"{len(watts)} instances with power, {sum(watts.values()):.4f} W in all")
    for net in NETS:
        print(f"{net}: {sum(1 for point in points if point[0] == net)} feed points")
    for name, value in sorted(extra.items()):
        print(f"added to each {name}: {1e3 * value:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
