#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_sim.py  Four-state reset simulation of the netlist in Icarus
# ------------------------------------------------------------------

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_common
from sim_common import CheckError, ROOT

CONTROL = re.compile(r"(_valid|_ready|_last|_credit)$|^apb_(pready|pslverr)$|^test_mbist_(done|fail)$")


# The bench drives both resets low together and releases them
# asynchronously, which holds only for the resets design.json gives
def check_resets():
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    resets = [design["reset"], *design.get("more_resets", [])]
    found = {(reset["port"], reset["active"], reset["sync"]) for reset in resets}
    expected = {("core_rst_n", "low", False), ("apb_presetn", "low", False)}
    if found != expected:
        raise CheckError(f"design.json gives resets {sorted(found)}, the bench drives {sorted(expected)}")
    return sorted(reset["port"] for reset in resets)


def top_outputs(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^module gre_top\s*\(.*?\);\n(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"no module gre_top in {path}")
    outputs = []
    for line in match.group(1).splitlines():
        declaration = re.match(r"\s*output\s+(?:wire\s+)?(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if declaration:
            outputs.append(declaration.group(2))
    if not outputs:
        raise CheckError(f"no output ports of gre_top found in {path}")
    return outputs


# The bench includes the checks of the outputs that the port list gives
def write_checks(options, outputs):
    control = [name for name in outputs if CONTROL.search(name)]
    data = [name for name in outputs if name not in control]
    if not control:
        raise CheckError("no control outputs in the port list of gre_top")
    lines = [f"int unknown_{name} = 0;" for name in control] + [""]
    for domain in ("core", "apb"):
        lines.append(f"task automatic check_{domain}_outputs(input string phase);")
        for name in control:
            if name.startswith("apb_") == (domain == "apb"):
                lines.append(f"  if ($isunknown({name})) unknown(\"{name}\", phase, $sformatf(\"%b\", {name}), "
                             f"unknown_{name});")
        lines.append("endtask")
        lines.append("")
    lines.append("task automatic report_unknown();")
    for name in control:
        lines.append(f"  if (unknown_{name} > 0) $display(\"RESET COUNT {name} unknown in %0d checks\", "
                     f"unknown_{name});")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic report_data_outputs();")
    for name in data:
        lines.append(f"  $display(\"RESET DATA {name} %0d unknown of %0d bits\", "
                     f"$countbits({name}, 1'bx, 1'bz), $bits({name}));")
    lines.append("endtask")
    with open(os.path.join(options.out, "reset_sim_outputs.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return control, data


def compile_bench(options, sources):
    binary = os.path.join(options.out, "reset.vvp")
    seconds = sim_common.run(["iverilog", "-g2012", "-gno-specify", "-DSIM_FOUR_STATE", "-o", binary,
                              "-s", "reset_tb", "-I", options.out, "-I", os.path.join(ROOT, "scripts"), *sources],
                             os.path.join(options.out, "compile.log"), 3600)
    print(f"{options.name}: compiled the bench with Icarus in {seconds:.0f} s")
    return binary


def simulate(options, binary, label, plusargs):
    log = os.path.join(options.out, f"reset_{label}.log")
    seconds = sim_common.run(["vvp", "-n", binary, *plusargs], log, 3600)
    print(f"{options.name}: {label}: simulated in {seconds:.0f} s")
    return log


def check(options):
    sim_common.check_macro_pins()
    resets = check_resets()
    print(f"{options.name}: asynchronous active-low resets {' '.join(resets)}")
    outputs = top_outputs(options.top)
    control, data = write_checks(options, outputs)
    print(f"{options.name}: control outputs {' '.join(control)}")
    cells_path = sim_common.cell_models(options, [options.slice, options.top])
    sources = [os.path.join(ROOT, "scripts", "reset_sim.sv"), cells_path,
               *sim_common.MACRO_MODELS, options.slice, options.top]

    binary = compile_bench(options, sources)

    failures = []
    runs = [("zero_data", [])]
    if options.unknown_data:
        runs.append(("unknown_data", ["+unknown_data"]))
    for label, plusargs in runs:
        log = simulate(options, binary, label, plusargs)
        ended = None
        with open(log) as stream:
            for line in stream:
                if line.startswith("RESET UNKNOWN"):
                    failures.append(f"{label}: {line.strip()[len('RESET '):]}")
                elif line.startswith("RESET END"):
                    ended = dict(zip(line.split()[2::2], (int(value) for value in line.split()[3::2])))
                elif line.startswith("RESET "):
                    print(f"{options.name}: {label}: {line.strip()[len('RESET '):]}")
        if ended is None:
            raise CheckError(f"the {label} run did not reach its end, see {log}")
        print(f"{options.name}: {label}: {ended['errors']} unknown control output samples in "
              f"{ended['core_checks']} core and {ended['apb_checks']} APB checks")
        if ended["core_checks"] < 100 or ended["apb_checks"] < 10:
            failures.append(f"{label}: only {ended['core_checks']} core and {ended['apb_checks']} APB checks ran")
    sim_common.finish(options, failures, f"{len(control)} control outputs known after reset in "
                                         f"{' and '.join(label for label, _ in runs)} runs")


if __name__ == "__main__":
    parser = sim_common.arguments("reset", "Four-state reset simulation of the gre_top netlist")
    parser.add_argument("--unknown-data", action="store_true",
                        help="also run with data and sideband inputs unknown")
    sim_common.main("reset_sim", check, parser.parse_args())
