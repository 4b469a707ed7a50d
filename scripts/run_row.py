#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_row.py  One row of runs/runs.csv from a level's build folder
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="build folder of one level, e.g. build/gre_slice")
parser.add_argument("run", help="name of the run")
parser.add_argument("--note", default="", help="what the run changed")
parser.add_argument("--record", default="", help="record that describes the run")
arguments = parser.parse_args()


def read(name):
    path = os.path.join(arguments.folder, name)
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        return stream.read()


def find(pattern, text, label):
    match = re.search(pattern, text or "")
    if not match:
        sys.exit(f"{label}: no match for {pattern!r} in {arguments.folder}")
    return match.group(1)


cells_report = read("1_synth_cells.rpt")
placement = read("3_place_timing.rpt")
place_log = read("3_place.log")
floorplan_log = read("2_floorplan.log")
if cells_report is None or placement is None or place_log is None or floorplan_log is None:
    sys.exit(f"{arguments.folder} has not been placed")

design = find(r"design\s+(\S+)", cells_report, "cells")
cells = find(r"cells\s+(\d+)", cells_report, "cells")
wns = float(find(r"worst slack max (\S+)", placement, "setup"))
tns = float(find(r"tns max (\S+)", placement, "tns"))
hold = float(find(r"worst slack min (\S+)", placement, "hold"))
area = find(r"Design area (\d+) um\^2", place_log, "area")
place_time = float(find(r"elapsed ([\d.]+) s", place_log, "runtime"))

stage = "3_place"
overflow = "not run"
route_time = 0.0
route_log = read("4_global_route.log")
if route_log is not None and "Final congestion report" in route_log:
    stage = "4_global_route"
    overflow = find(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", route_log, "overflow")
    route_wns = float(find(r"4_global_route: WNS (\S+) ps", route_log, "global route timing"))
    route_time = float(find(r"elapsed ([\d.]+) s", route_log, "runtime"))
    stage += f" (WNS {route_wns:.1f})"

drc = "not run"
stages = [("4_cts", None), ("5_1_grt", None), ("5_2_route", None), ("6_final", None)]
for name, _ in stages:
    log = read(f"{name}.log")
    finished = re.search(r"^elapsed ([\d.]+) s, peak", log or "", re.M)
    if finished is None:
        break
    stage = name
    route_time += float(finished.group(1))
    if name == "5_1_grt":
        overflow = find(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", log, "overflow")
    if name == "5_2_route":
        counts = re.findall(r"Number of violations = (\d+)", log)
        if not counts:
            sys.exit(f"5_2_route: no violation count in {arguments.folder}")
        drc = counts[-1]
    timing = read(f"{name}_timing.rpt")
    if timing is not None:
        wns = float(find(r"worst slack max (\S+)", timing, f"{name} setup"))
        tns = float(find(r"tns max (\S+)", timing, f"{name} tns"))
        hold = float(find(r"worst slack min (\S+)", timing, f"{name} hold"))
    areas = re.findall(r"Design area (\d+) um\^2", log)
    if areas:
        area = areas[-1]

print(",".join([
    arguments.run, design, stage, cells, f"{wns:.1f}", f"{tns:.1f}", f"{hold:.1f}",
    overflow, drc, area, f"{place_time + route_time:.0f}", f'"{arguments.note}"', arguments.record]))
