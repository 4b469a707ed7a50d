# ------------------------------------------------------------------
# sim_common.py  Shared steps of the netlist simulation checks
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
MACROS = ["fakeregfile_128x64", "fakeram7_256x256"]
MACRO_MODELS = [os.path.join(ROOT, "scripts", "sim_macros.sv")]
HEADERS = [os.path.join(ROOT, "scripts", "sim_harness.svh")]
MAX_THREADS = 4


class CheckError(Exception):
    pass


def arguments(check, description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--slice", default=os.path.join(ROOT, "build/gre_slice/6_final.v"),
                        help="gre_slice netlist")
    parser.add_argument("--top", default=os.path.join(ROOT, "build/gre_top/6_1_eco.v"),
                        help="gre_top netlist, with gre_slice as a module it instantiates")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sim", check),
                        help="folder of the simulation build and logs")
    parser.add_argument("--threads", type=int, default=2, help=f"build threads, at most {MAX_THREADS}")
    return parser


def start(name, options, netlists=("slice", "top")):
    options.threads = max(1, min(options.threads, MAX_THREADS))
    options.started = time.time()
    options.name = name
    for label in netlists:
        path = getattr(options, label)
        if not os.path.isfile(path):
            raise CheckError(f"{label} netlist {path} does not exist")
        setattr(options, label, os.path.abspath(path))
        print(f"{name}: {label:5s} netlist {getattr(options, label)}")
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)


def finish(options, failures, summary):
    seconds = time.time() - options.started
    for line in failures:
        print(f"{options.name}: {line}")
    if failures:
        count = f"{len(failures)} problem{'s' if len(failures) > 1 else ''}"
        print(f"FAIL {options.name}: {count}, first: {failures[0]}, {seconds:.0f} s")
        sys.exit(1)
    print(f"PASS {options.name}: {summary}, {seconds:.0f} s")
    sys.exit(0)


def main(name, body, options, netlists=("slice", "top")):
    try:
        start(name, options, netlists)
        body(options)
    except CheckError as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {name}: stopped on {type(error).__name__}: {error}")
        sys.exit(1)


def run(command, log, timeout, cwd=None, env=None):
    began = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    return time.time() - began


def digest(paths, settings):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    hasher.update(repr(settings).encode())
    return hasher.hexdigest()


# ------------------------------------------------------------------
# Models
# ------------------------------------------------------------------

# Models of the cells the netlists use, from the kit's Liberty, with the
# kind of each cell and the instances of each netlist module
def cell_models(options, netlists):
    path = os.path.join(options.out, "cells.v")
    run([sys.executable, os.path.join(ROOT, "scripts", "sim_cells.py"), *netlists, "--out", path,
         "--platform", PLATFORM, "--extern", *MACROS, "gre_slice"], os.path.join(options.out, "cells.log"), 600)
    with open(path + ".json") as stream:
        options.cells = json.load(stream)
    return path


# Instances of each cell type under a module, through the hierarchy
def flat_counts(options, module, seen=()):
    modules = options.cells["modules"]
    if module not in modules:
        raise CheckError(f"no module {module} in the netlists")
    if module in seen:
        raise CheckError(f"module {module} instantiates itself")
    counts = {}
    for child, number in modules[module].items():
        if child in modules:
            for cell, count in flat_counts(options, child, seen + (module,)).items():
                counts[cell] = counts.get(cell, 0) + number * count
        else:
            counts[child] = counts.get(child, 0) + number
    return counts


def kind_count(options, counts, kind):
    return sum(count for cell, count in counts.items() if options.cells["kinds"].get(cell) == kind)


# The macro models must carry the pins of the kit's LEF, name, width and
# direction, or a netlist would connect them by a wrong name
def check_macro_pins():
    with open(MACRO_MODELS[0]) as stream:
        models = stream.read()
    for macro in MACROS:
        lef = {}
        with open(os.path.join(PLATFORM, "lef", f"{macro}.lef")) as stream:
            pin = None
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                    name = re.sub(r"\[\d+\]$", "", pin)
                    if name not in ("VDD", "VSS"):
                        width, direction = lef.get(name, (0, words[1].lower()))
                        lef[name] = (width + 1, direction)
                    pin = None
        match = re.search(rf"^module {macro} \(.*?^endmodule", models, re.S | re.M)
        if not match:
            raise CheckError(f"no model of {macro} in {MACRO_MODELS[0]}")
        model = {}
        for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                    match.group(0), re.M):
            model[name] = ((int(msb) - int(lsb) + 1) if msb else 1, direction)
        if model != lef:
            raise CheckError(f"pins of the {macro} model differ from its LEF: model {sorted(model.items())}, "
                             f"LEF {sorted(lef.items())}")


# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

# A build is kept while its sources, headers and options stay the same
def verilator_build(options, label, top, sources, extra=()):
    folder = os.path.join(options.out, f"obj_{label}")
    binary = os.path.join(folder, f"V{top}")
    stamp = os.path.join(folder, "build.stamp")
    command = ["verilator", "--binary", "--timing", "-j", str(options.threads), "--top-module", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "-I" + os.path.join(ROOT, "scripts"),
               "-Mdir", folder, *extra, *sources]
    key = digest([*sources, *HEADERS], command)
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read().strip() == key:
                print(f"{options.name}: build {label} is up to date")
                return binary
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    env = dict(os.environ, TMPDIR="/tmp", OBJCACHE="", MAKEFLAGS=f"-j{options.threads}")
    seconds = run(command, os.path.join(options.out, f"build_{label}.log"), 3 * 3600, env=env)
    with open(stamp, "w") as stream:
        stream.write(key + "\n")
    print(f"{options.name}: built {label} with Verilator in {seconds:.0f} s")
    return binary
