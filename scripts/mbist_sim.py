#!/usr/bin/env python3
# ------------------------------------------------------------------
# mbist_sim.py  March C- memory BIST simulation of the netlist
# ------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_common
from sim_common import CheckError, ROOT

EXPECTED_MACROS = {"fakeregfile_128x64": 32, "fakeram7_256x256": 2}

# MBIST_BANKS bit 8s + 4c + l for slice s, set c and lane l, MBIST_STAGING
# bit 0 for the even and bit 1 for the odd memory
def flag_of(path):
    bank = re.search(r"u_slice_(\d).*u_bank_s(\d)_l(\d)", path)
    if bank:
        slice_index, set_index, lane = (int(value) for value in bank.groups())
        return ("banks", 8 * slice_index + 4 * set_index + lane)
    staging = re.search(r"u_ram_(even|odd)", path)
    if staging and "u_slice_" not in path:
        return ("staging", {"even": 0, "odd": 1}[staging.group(1)])
    raise CheckError(f"no BIST flag known for macro {path}")


def simulate(options, binary, label, plusargs):
    log = os.path.join(options.out, f"mbist_{label}.log")
    seconds = sim_common.run([binary, "+verilator+rand+reset+2", "+verilator+seed+13", *plusargs], log, 3600)
    result = {"errors": [], "macros": [], "paths": [], "faults": [], "end": None, "registers": {},
              "seconds": seconds, "cycles": None}
    with open(log) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("MBIST ERROR"):
                result["errors"].append(line.strip()[len("MBIST ERROR "):])
            elif line.startswith("MBIST END"):
                result["end"] = int(words[3])
            elif line.startswith("MBIST MACRO"):
                fields = dict(zip(words[4::2], (int(value) for value in words[5::2])))
                path = re.sub(r"\.u_access_count$", "", words[3])
                result["macros"].append({"kind": words[2], "path": path, **fields})
            elif line.startswith("MBIST APB"):
                result["registers"][words[2]] = int(words[3], 16)
            elif line.startswith("MBIST done_cycles"):
                result["cycles"] = int(words[2])
            elif line.startswith("MACRO FAULT"):
                result["faults"].append(line.strip())
            elif line.startswith("MACRO "):
                result["paths"].append((words[1], words[2]))
    if result["end"] is None:
        raise CheckError(f"the {label} run did not reach its end, see {log}")
    return result


def check(options):
    sim_common.check_macro_pins()
    cells_path = sim_common.cell_models(options, [options.slice, options.top])
    counts = sim_common.flat_counts(options, "gre_top")
    failures = []
    for kind, expected in EXPECTED_MACROS.items():
        if counts.get(kind, 0) != expected:
            failures.append(f"the netlists hold {counts.get(kind, 0)} instances of {kind}, expected {expected}")

    sources = [os.path.join(ROOT, "scripts", "mbist_sim.sv"), cells_path, *sim_common.MACRO_MODELS,
               options.slice, options.top]
    binary = sim_common.verilator_build(options, "mbist", "mbist_tb", sources)

    # Good memories
    good = simulate(options, binary, "good", ["+list_macros"])
    print(f"{options.name}: good: done after {good['cycles']} cycles, {good['seconds']:.1f} s, STATUS "
          f"{good['registers'].get('STATUS', -1):08x} MBIST_BANKS {good['registers'].get('MBIST_BANKS', -1):08x} "
          f"MBIST_STAGING {good['registers'].get('MBIST_STAGING', -1):08x}")
    failures += [f"good: {error}" for error in good["errors"]]
    print(f"{options.name}: {'macro':58s} {'flag':>10s} {'writes':>6s} {'reads':>6s} {'written':>7s} {'read':>5s} "
          f"{'zeros':>5s} {'ones':>5s}")
    flags = {}
    kinds = {}
    for macro in good["macros"]:
        path = macro["path"]
        flag = flag_of(path)
        flags.setdefault(flag, []).append(path)
        kinds[macro["kind"]] = kinds.get(macro["kind"], 0) + 1
        print(f"{options.name}: {re.sub(r'^.*?dut.', '', path):58s} {flag[0] + ' ' + str(flag[1]):>10s} "
              f"{macro['writes']:6d} {macro['reads']:6d} {macro['words_written']:7d} {macro['words_read']:5d} "
              f"{macro['zero_writes']:5d} {macro['one_writes']:5d}")
        words = macro["words"]
        if macro["words_written"] != words or macro["words_read"] != words:
            failures.append(f"{path}: March wrote {macro['words_written']} and read {macro['words_read']} "
                            f"of {words} words ({macro['writes']} writes, {macro['reads']} reads)")
        if macro["zero_writes"] < words or macro["one_writes"] < words:
            failures.append(f"{path}: {macro['zero_writes']} all-zero and {macro['one_writes']} all-one writes, "
                            f"fewer than {words} each")
    for kind, expected in EXPECTED_MACROS.items():
        if kinds.get(kind, 0) != expected:
            failures.append(f"good: {kinds.get(kind, 0)} instances of {kind} simulated, expected {expected}")
    listed = sorted(path for _, path in good["paths"])
    if listed != sorted(macro["path"] for macro in good["macros"]):
        failures.append(f"good: the {len(listed)} macros listed by the models differ from the "
                        f"{len(good['macros'])} that report accesses")
    for flag, paths in flags.items():
        if len(paths) != 1:
            failures.append(f"flag {flag[0]} {flag[1]} belongs to {len(paths)} macros")

    # One stuck cell at a time, in every macro, must set test_mbist_fail
    # and the flag of its memory alone. Word, bit and stuck value change
    # from macro to macro.
    print(f"{options.name}: {'stuck cell':58s} {'flag':>10s}  {'STATUS':>8s}  {'BANKS':>8s}  {'STAGING':>8s}")
    seconds = 0.0
    for number, (flag, paths) in enumerate(sorted(flags.items())):
        path = paths[0]
        words, bits = (256, 256) if flag[0] == "staging" else (128, 64)
        word, bit, value = (37 * number + 11) % words, (29 * number + 5) % bits, number % 2
        expect_banks = 1 << flag[1] if flag[0] == "banks" else 0
        expect_staging = 1 << flag[1] if flag[0] == "staging" else 0
        result = simulate(options, binary, f"fault_{flag[0]}_{flag[1]}",
                          [f"+fault_macro={path}", f"+fault_word={word}", f"+fault_bit={bit}",
                           f"+fault_value={value}", f"+expect_banks={expect_banks:x}",
                           f"+expect_staging={expect_staging:x}"])
        seconds += result["seconds"]
        registers = result["registers"]
        cell = f"{re.sub(r'^.*?dut.', '', path)} {word}.{bit}={value}"
        print(f"{options.name}: {cell:58s} {flag[0] + ' ' + str(flag[1]):>10s}  "
              f"{registers.get('STATUS', -1):08x}  {registers.get('MBIST_BANKS', -1):08x}  "
              f"{registers.get('MBIST_STAGING', -1):08x}")
        if len(result["faults"]) != 1:
            failures.append(f"{cell}: {len(result['faults'])} macros took the fault, expected 1")
        failures += [f"{cell}: {error}" for error in result["errors"]]
    print(f"{options.name}: {len(flags)} fault runs in {seconds:.0f} s")

    sim_common.finish(options, failures, f"March C- passes on {len(good['macros'])} macros with every word "
                                         f"written and read, and a stuck cell in each is flagged at its memory")


if __name__ == "__main__":
    parser = sim_common.arguments("mbist", "Memory BIST simulation of the gre_top netlist")
    sim_common.main("mbist_sim", check, parser.parse_args())
