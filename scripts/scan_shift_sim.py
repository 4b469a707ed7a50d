#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py  Scan shift simulation of the slice and top netlists
# ------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_common
from sim_common import CheckError, ROOT

CHAINS = 8
MARKER = 32
WINDOW = 64


# Chain lengths of the RTL at the default queue depth, from the bench's
# scan map
def scan_lengths():
    with open(os.path.join(ROOT, "tb", "gre_tb.sv")) as stream:
        text = stream.read()
    lengths = {}
    for level, name in (("top", "SCAN_LENGTH"), ("slice", "SLICE_SEGMENT")):
        match = re.search(rf"\b{name}\s*\[8\]\s*=\s*'\{{([^}}]*)\}}", text)
        if not match:
            raise CheckError(f"no {name} in tb/gre_tb.sv")
        lengths[level] = [int(value) for value in match.group(1).split(",")]
        if len(lengths[level]) != CHAINS:
            raise CheckError(f"{name} in tb/gre_tb.sv has {len(lengths[level])} values")
    return lengths


def simulate(options, level, cells_path, shifts):
    netlists = [options.slice] if level == "slice" else [options.slice, options.top]
    sources = [os.path.join(ROOT, "scripts", "scan_shift_sim.sv"), cells_path, *sim_common.MACRO_MODELS,
               *netlists]
    extra = ["-DSCAN_SLICE"] if level == "slice" else []
    binary = sim_common.verilator_build(options, f"scan_{level}", "scan_shift_tb", sources, extra)
    log = os.path.join(options.out, f"scan_{level}.log")
    seconds = sim_common.run([binary, f"+shifts={shifts}", "+verilator+rand+reset+2", "+verilator+seed+11"],
                             log, 1800)
    print(f"{options.name}: {level}: simulated {shifts} shift cycles in {seconds:.1f} s")
    scan_out = [[] for _ in range(CHAINS)]
    scan_in = [[] for _ in range(CHAINS)]
    done = False
    with open(log) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("SHIFT DONE"):
                done = int(words[2]) == shifts
            elif line.startswith("SHIFT "):
                cycle, chain = int(words[1]), int(words[2])
                if cycle != len(scan_out[chain]) or len(words) != 5 or words[4] not in "01":
                    raise CheckError(f"unexpected shift record: {line.strip()}")
                scan_out[chain].append(words[3])
                scan_in[chain].append(words[4])
    if not done:
        raise CheckError(f"{level} simulation ended before {shifts} shifts, see {log}")
    return ["".join(bits) for bits in scan_out], ["".join(bits) for bits in scan_in]


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


# The first place where the 64 bits after the marker come out gives the
# length that the simulation sees, in either polarity
def measured(scan_out, scan_in):
    window = scan_in[MARKER:MARKER + WINDOW]
    found = []
    for inverted, pattern in ((False, window), (True, flip(window))):
        place = scan_out.find(pattern)
        if place >= 0:
            found.append((place - MARKER, inverted))
    return min(found) if found else (None, None)


# ------------------------------------------------------------------
# Checks of one level
# ------------------------------------------------------------------

# The RTL shifts scan_in into the first register and the last register
# out unchanged, so a netlist that keeps the RTL's function passes the
# pattern without inversion, although every SDFHx1 stores it inverted.
def check_level(options, level, lengths, cells_path, failures):
    module = "gre_slice" if level == "slice" else "gre_top"
    counts = sim_common.flat_counts(options, module)
    scan_flops = sim_common.kind_count(options, counts, "scan_flop")
    other_flops = sim_common.kind_count(options, counts, "flop")
    print(f"{options.name}: {level}: {scan_flops} scan flip-flops, {other_flops} flip-flops without scan, "
          f"{sum(lengths)} registers on the chains of the scan map")
    if scan_flops != sum(lengths):
        failures.append(f"{level}: {scan_flops} scan flip-flops in the netlist, the scan map chains {sum(lengths)}")

    shifts = 2 * max(lengths) + MARKER + WINDOW + 64
    scan_out, scan_in = simulate(options, level, cells_path, shifts)
    print(f"{options.name}: {level}: chain  expected  measured  compared  mismatches")
    for chain in range(CHAINS):
        length = lengths[chain]
        seen_length, seen_inverted = measured(scan_out[chain], scan_in[chain])
        seen = "none" if seen_length is None else f"{seen_length}{' inv' if seen_inverted else ''}"
        compared = shifts - length
        mismatches = sum(1 for cycle in range(length, shifts)
                         if scan_out[chain][cycle] != scan_in[chain][cycle - length])
        print(f"{options.name}: {level}: {chain:5d}  {length:8d}  {seen:>8s}  {compared:8d}  {mismatches:10d}")
        if seen_length != length or seen_inverted:
            failures.append(f"{level}: chain {chain} shifts as {seen} registers, expected {length}")
        if mismatches:
            failures.append(f"{level}: chain {chain}: {mismatches} of {compared} bits differ from the pattern "
                            f"at length {length}")
    return sum(lengths)


def check(options):
    lengths = scan_lengths()
    levels = ["slice", "top"] if options.level == "both" else [options.level]
    netlists = [options.slice] + ([options.top] if "top" in levels else [])
    cells_path = sim_common.cell_models(options, netlists)
    failures = []
    registers = {level: check_level(options, level, lengths[level], cells_path, failures) for level in levels}
    summary = ", ".join(f"{level} {registers[level]} registers" for level in levels)
    sim_common.finish(options, failures, f"8 chains of each level of the scan map's lengths pass the pattern "
                                         f"uninverted, {summary}")


if __name__ == "__main__":
    parser = sim_common.arguments("scan", "Scan shift simulation of the gre_slice and gre_top netlists")
    parser.add_argument("--level", choices=["slice", "top", "both"], default="both", help="levels to shift")
    options = parser.parse_args()
    sim_common.main("scan_shift_sim", check, options, ("slice",) if options.level == "slice" else ("slice", "top"))
