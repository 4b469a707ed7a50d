#!/usr/bin/env python3
# ------------------------------------------------------------------
# fake_voltages.py  Voltage files in the format of analyze_power_grid
# ------------------------------------------------------------------

# Each listed instance gets one row per rail at the given drop in
# percent of the supply. An instance that is no clock-tree cell is
# added at a large drop, which the check must not count.

import argparse
import pathlib

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--cells", required=True, help="clock-tree cell list")
    parser.add_argument("--drop", type=float, required=True, help="percent at every listed cell")
    parser.add_argument("--extra", nargs="*", default=[], help="NAME=PERCENT rows on both rails")
    parser.add_argument("--leave-out", default="", help="a listed cell to leave out")
    parser.add_argument("--garble", action="store_true", help="write one voltage that is no number")
    parser.add_argument("--supply", type=float, default=0.63)
    arguments = parser.parse_args()

    names = [line.split()[0] for line in pathlib.Path(arguments.cells).read_text().splitlines() if line.strip()]
    rows = [(name, arguments.drop) for name in names if name != arguments.leave_out]
    rows.append(("u_logic/not_a_clock_cell", 3.0))
    for entry in arguments.extra:
        name, percent = entry.split("=")
        rows.append((name, float(percent)))

    arguments.folder.mkdir(parents=True, exist_ok=True)
    for net, ground in (("VDD", False), ("VSS", True)):
        lines = [HEADER]
        for index, (name, percent) in enumerate(rows):
            volts = arguments.supply * percent / 100.0
            value = f"{volts if ground else arguments.supply - volts:.6f}"
            if arguments.garble and index == 0:
                value = "nan?"
            lines.append(f"{name},{net},M1,{index % 100:.4f},{index // 100:.4f},{value}\n")
        (arguments.folder / f"{net}.voltage.csv").write_text("".join(lines))


if __name__ == "__main__":
    main()
