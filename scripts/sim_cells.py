#!/usr/bin/env python3
# ------------------------------------------------------------------
# sim_cells.py  Simulation models of ASAP7 cells from Liberty
# ------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+", help="netlists whose cells need models")
parser.add_argument("--out", required=True, help="Verilog file to write")
parser.add_argument("--extern", nargs="*", default=[], help="modules defined elsewhere, such as macros")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
arguments = parser.parse_args()

LIBRARIES = {
    "R":  ["AO_RVT_TT_nldm_211120", "OA_RVT_TT_nldm_211120", "INVBUF_RVT_TT_nldm_220122",
           "SIMPLE_RVT_TT_nldm_211120", "SEQ_RVT_TT_nldm_220123"],
    "L":  ["AO_LVT_TT_nldm_211120", "OA_LVT_TT_nldm_211120", "INVBUF_LVT_TT_nldm_220122",
           "SIMPLE_LVT_TT_nldm_211120", "SEQ_LVT_TT_nldm_220123"],
    "SL": ["AO_SLVT_TT_nldm_211120", "OA_SLVT_TT_nldm_211120", "INVBUF_SLVT_TT_nldm_220122",
           "SIMPLE_SLVT_TT_nldm_211120", "SEQ_SLVT_TT_nldm_220123"],
}
LEF = {"R": "asap7sc7p5t_28_R_1x_220121a.lef", "L": "asap7sc7p5t_28_L_1x_220121a.lef",
       "SL": "asap7sc7p5t_28_SL_1x_220121a.lef"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# ------------------------------------------------------------------
# Cells used by the netlists
# ------------------------------------------------------------------

defined = set(arguments.extern)
used = set()
contents = {}
instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
for path in arguments.netlists:
    module = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                defined.add(module)
                contents[module] = {}
                continue
            match = instance.match(line)
            if match and match.group(1) not in KEYWORDS and module is not None:
                used.add(match.group(1))
                contents[module][match.group(1)] = contents[module].get(match.group(1), 0) + 1
needed = sorted(used - defined)


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        sys.exit(f"sim_cells: {cell} is neither an ASAP7 cell nor a module given to the simulation")
    return match.group(1)


# ------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------

# Only the groups and attributes that give logic are kept: cell, pin,
# ff, latch and the clock gate flag. Tables are skipped line by line.
def read_liberty(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    group_header = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;\s*$")
    with opener(path, "rt") as stream:
        for raw in stream:
            line = raw.strip()
            match = group_header.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": {}, "order": [], "ff": None, "latch": None,
                            "gate": None, "statetable": False} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        cell["pins"][name] = {}
                        cell["order"].append(name)
                    elif kind in ("ff", "latch"):
                        cell[kind] = {"vars": [part.strip() for part in name.split(",")]}
                    elif kind == "statetable":
                        cell["statetable"] = True
                if line.endswith("}"):
                    stack.pop()
                continue
            # A state table closes on the line of its last row
            if line.startswith("}") or line.endswith("}"):
                stack.pop()
                if len(stack) < 2:
                    cell = None
                continue
            if cell is None:
                continue
            match = attribute.match(line)
            if not match:
                continue
            key, value = match.group(1), match.group(2).strip('"')
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["gate"] = value
            elif len(stack) == 3:
                kind, name = stack[2]
                if kind == "pin" and key in ("direction", "function", "state_function", "internal_node"):
                    cell["pins"][name][key] = value
                elif kind in ("ff", "latch"):
                    cell[kind][key] = value
    return cells


# ------------------------------------------------------------------
# Boolean functions to Verilog
# ------------------------------------------------------------------

def expression(text, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        sys.exit(f"sim_cells: cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = sum_term()
            if take() != ")":
                sys.exit(f"sim_cells: unbalanced function {text!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token in names:
            value = token
        else:
            sys.exit(f"sim_cells: unknown name {token!r} in {text!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def product():
        parts = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            parts.append(primary())
        return " & ".join(parts)

    def exclusive():
        parts = [product()]
        while peek() == "^":
            take()
            parts.append(product())
        return " ^ ".join(f"({part})" if len(parts) > 1 else part for part in parts)

    def sum_term():
        parts = [exclusive()]
        while peek() in ("+", "|"):
            take()
            parts.append(exclusive())
        return " | ".join(f"({part})" if len(parts) > 1 else part for part in parts)

    result = sum_term()
    if position != len(tokens):
        sys.exit(f"sim_cells: trailing text in function {text!r}")
    return result


PRESET_VALUES = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


# A clock that moves between 0 and 1 through X or Z may or may not have
# risen. The four-state model then keeps the state only where the next
# state equals it, as a gate-level simulator with UDP tables would.
def flop_lines(cell, names):
    ff = cell["ff"]
    state, inverse = ff["vars"]
    names |= {state, inverse}
    clock = ff["clocked_on"].strip()
    if clock not in names:
        sys.exit(f"sim_cells: {cell['name']} is clocked on {clock!r}, not on a rising pin")
    next_state = expression(ff["next_state"], names)
    clear = expression(ff["clear"], names) if "clear" in ff else "1'b0"
    preset = expression(ff["preset"], names) if "preset" in ff else "1'b0"
    both = ff.get("clear_preset_var1", "X")
    both = {"N": state, "T": f"~{state}"}.get(both, PRESET_VALUES.get(both, "1'bx"))
    lines = [f"  reg {state};",
             f"  wire {inverse} = ~{state};",
             f"  wire next_state = {next_state};",
             f"  wire clear = {clear};",
             f"  wire preset = {preset};",
             "`ifdef SIM_FOUR_STATE",
             "  reg clock_last;",
             "  reg clocked;",
             f"  always @({clock} or clear or preset) begin",
             f"    clocked = {state};",
             f"    if ({clock} !== clock_last) begin",
             f"      if (clock_last === 1'b0 && {clock} === 1'b1) clocked = next_state;",
             f"      else if (clock_last !== 1'b1 && {clock} !== 1'b0 && {state} !== next_state) clocked = 1'bx;",
             "    end",
             f"    clock_last = {clock};",
             f"    {state} <= clear ? (preset ? {both} : 1'b0) : (preset ? 1'b1 : clocked);",
             "  end",
             "`else"]
    if "clear" in ff or "preset" in ff:
        lines.append(f"  always @(posedge {clock} or posedge clear or posedge preset)")
        lines.append(f"    {state} <= clear ? (preset ? {both} : 1'b0) : (preset ? 1'b1 : next_state);")
    else:
        lines.append(f"  always @(posedge {clock}) {state} <= next_state;")
    lines.append("`endif")
    return lines


# An enable at X or Z keeps the state only where the data equals it
def latch_lines(state, enable, data):
    return ["`ifdef SIM_FOUR_STATE",
            f"  always @* if ({enable} === 1'b1) {state} = {data};",
            f"    else if ({enable} !== 1'b0 && {state} !== {data}) {state} = 1'bx;",
            "`else",
            f"  always_latch if ({enable}) {state} = {data};",
            "`endif"]


def module_text(cell):
    name = cell["name"]
    pins = cell["order"]
    inputs = [pin for pin in pins if cell["pins"][pin].get("direction") == "input"]
    outputs = [pin for pin in pins if cell["pins"][pin].get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input  {', '.join(inputs)};")
    names = set(inputs)

    # Clock gate
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol" or set(inputs + outputs) != {"CLK", "ENA", "SE", "GCLK"}:
            sys.exit(f"sim_cells: no model for clock gate {name} ({cell['gate']})")
        lines += ["  reg enable_latch;", *latch_lines("enable_latch", "~CLK", "(ENA | SE)"),
                  "  assign GCLK = CLK & enable_latch;", "endmodule", ""]
        return "\n".join(lines)
    if cell["statetable"]:
        sys.exit(f"sim_cells: {name} has a state table and no model")

    if cell["ff"]:
        lines += flop_lines(cell, names)

    if cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["vars"]
        names |= {state, inverse}
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  *latch_lines(state, expression(latch["enable"], names), expression(latch["data_in"], names))]

    for pin in outputs:
        function = cell["pins"][pin].get("function") or cell["pins"][pin].get("state_function")
        if function is None:
            sys.exit(f"sim_cells: output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# ------------------------------------------------------------------
# Physical cells
# ------------------------------------------------------------------

# Fill, tap and decap cells have only supply pins and get empty modules
def physical_cells(path):
    cells = set()
    name = None
    signal = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, signal = words[1], False
            elif len(words) >= 2 and words[0] == "PIN" and words[1] not in ("VDD", "VSS"):
                signal = True
            elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                if not signal:
                    cells.add(name)
                name = None
    return cells


# ------------------------------------------------------------------
# Models
# ------------------------------------------------------------------

texts = {}
kinds = {}
for kind in sorted({flavour(cell) for cell in needed}):
    wanted = {cell for cell in needed if flavour(cell) == kind}
    physical = physical_cells(os.path.join(arguments.platform, "lef", LEF[kind])) & wanted
    for cell in physical:
        texts[cell] = f"module {cell};\nendmodule\n"
        kinds[cell] = "physical"
    wanted -= physical
    for library in LIBRARIES[kind]:
        if not wanted:
            break
        path = os.path.join(arguments.platform, "lib", "NLDM", f"asap7sc7p5t_{library}.lib")
        if not os.path.exists(path):
            path += ".gz"
        for name, cell in read_liberty(path, wanted).items():
            texts[name] = module_text(cell)
            wanted.discard(name)
            if cell["gate"]:
                kinds[name] = "clock_gate"
            elif cell["ff"]:
                kinds[name] = "scan_flop" if {"SE", "SI"} <= set(cell["pins"]) else "flop"
            elif cell["latch"]:
                kinds[name] = "latch"
            else:
                kinds[name] = "logic"
    if wanted:
        sys.exit(f"sim_cells: no Liberty cell for {' '.join(sorted(wanted))}")

with open(arguments.out + ".tmp", "w") as stream:
    stream.write("`timescale 1ns/1ps\n\n")
    for name in sorted(texts):
        stream.write(texts[name] + "\n")
os.replace(arguments.out + ".tmp", arguments.out)

# Cell kinds and the instances of each module, for the counts of the checks
with open(arguments.out + ".json", "w") as stream:
    json.dump({"kinds": kinds, "modules": contents}, stream, indent=1, sort_keys=True)
print(f"sim_cells: {len(texts)} cell models in {arguments.out}")
