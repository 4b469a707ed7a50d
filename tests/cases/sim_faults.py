#!/usr/bin/env python3
# ------------------------------------------------------------------
# sim_faults.py  Damaged netlist copies for the simulation checks
# ------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["scan-bypass", "memory-stuck", "reset-hold"])
parser.add_argument("netlist", help="netlist to copy")
parser.add_argument("copy", help="damaged copy to write")
parser.add_argument("--ports", nargs="+", default=["apb_pready", "net_ghost_credit", "test_mbist_done",
                                                   "fft_req_ready", "spr_brick_ready"],
                    help="control outputs of reset-hold, the first with a register behind it is taken")
parser.add_argument("--macro", default="u_bank_s1_l2", help="part of the macro name of memory-stuck")
parser.add_argument("--bit", type=int, default=13, help="write data bit of memory-stuck")
parser.add_argument("--skip", type=int, default=1000, help="scan registers passed over before scan-bypass")
arguments = parser.parse_args()

with open(arguments.netlist) as stream:
    text = stream.read()

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
STATEMENT = re.compile(r"[^;]*;", re.S)
HEAD = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)
PASS_CELL = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L")


def normal(net):
    return net.strip().rstrip() + " " if net.strip().startswith("\\") else net.strip()


# Pins of an instance statement, with the span of each connection
def pins_of(statement, start):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", statement):
        depth = 1
        position = match.end()
        while depth and position < len(statement):
            character = statement[position]
            if character == "\\":
                while position < len(statement) and not statement[position].isspace():
                    position += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            position += 1
        pins[match.group(1)] = (statement[match.end():position - 1], start + match.end(), start + position - 1)
    return pins


def modules():
    for match in re.finditer(r"^module\s+(\\\S+|\w+).*?^endmodule", text, re.S | re.M):
        cells = []
        for statement in STATEMENT.finditer(match.group(0)):
            head = HEAD.match(statement.group(0))
            if not head or head.group(1) in KEYWORDS:
                continue
            start = match.start() + statement.start()
            cells.append({"type": head.group(1), "name": head.group(2).strip(),
                          "pins": pins_of(statement.group(0), start)})
        aliases = {normal(left): normal(right) for left, right in
                   re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", match.group(0), re.M)}
        yield match, cells, aliases


def drivers_of(cells):
    drivers = {}
    for cell in cells:
        for pin in OUTPUT_PINS:
            if pin in cell["pins"]:
                drivers[normal(cell["pins"][pin][0])] = cell
    return drivers


# Walk back from a net through buffers and inverters to a scan register
def register_behind(net, drivers, aliases):
    for _ in range(64):
        net = aliases.get(normal(net), normal(net))
        cell = drivers.get(net)
        if cell is None:
            return None
        if cell["type"].startswith("SDF"):
            return cell
        if not PASS_CELL.match(cell["type"]):
            return None
        net = cell["pins"]["A"][0]
    return None


def replace(edits):
    result = text
    for start, end, value in sorted(edits, reverse=True):
        result = result[:start] + value + result[end:]
    return result


def damage():
    for match, cells, aliases in modules():
        drivers = drivers_of(cells)

        # A register takes the scan input of the register before it, which
        # drops that register from its chain
        if arguments.fault == "scan-bypass":
            skipped = 0
            for cell in cells:
                if not cell["type"].startswith("SDF"):
                    continue
                before = register_behind(cell["pins"]["SI"][0], drivers, aliases)
                if before is None or before is cell:
                    continue
                skipped += 1
                if skipped <= arguments.skip:
                    continue
                _, start, end = cell["pins"]["SI"]
                print(f"sim_faults: {cell['name']} takes the scan input of {before['name']}, "
                      f"which leaves its chain")
                return [(start, end, before["pins"]["SI"][0])]

        # One write data bit of a bank macro tied low, a column stuck at 0
        if arguments.fault == "memory-stuck":
            for cell in cells:
                if cell["type"] == "fakeregfile_128x64" and arguments.macro in cell["name"]:
                    value, start, end = cell["pins"]["wdata_in"]
                    bits = [bit.strip() for bit in value.strip().lstrip("{").rstrip("}").split(",")]
                    if len(bits) != 64:
                        sys.exit(f"sim_faults: wdata_in of {cell['name']} is not 64 nets")
                    bits[63 - arguments.bit] = "1'b0"
                    print(f"sim_faults: {cell['name']} writes 0 on data bit {arguments.bit}")
                    return [(start, end, "{" + ", ".join(normal(bit) for bit in bits) + "}")]

        # The register behind a control output keeps its value, so reset
        # never reaches it
        if arguments.fault == "reset-hold":
            for port in arguments.ports:
                if not re.search(rf"^\s*output\s+{port}\s*;", match.group(0), re.M):
                    continue
                register = register_behind(port, drivers, aliases)
                if register is None:
                    continue
                _, start, end = register["pins"]["D"]

                # Icarus wants each net declared before its first use
                declaration = match.start() + match.group(0).index(";") + 1
                body_end = match.end() - len("endmodule")
                inverter = (f"  INVx1_ASAP7_75t_R fault_hold_inverter (.A({normal(register['pins']['QN'][0])}), "
                            f".Y(fault_hold_q));\n")
                print(f"sim_faults: {register['name']} behind {port} holds its value")
                return [(start, end, "fault_hold_q"), (declaration, declaration, "\n  wire fault_hold_q;\n"),
                        (body_end, body_end, inverter)]
    sys.exit(f"sim_faults: no place for {arguments.fault} in {arguments.netlist}")


damaged = replace(damage())
with open(arguments.copy, "w") as stream:
    stream.write(damaged)
