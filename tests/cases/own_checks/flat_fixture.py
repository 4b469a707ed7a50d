#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_fixture.py  Small two-level netlist and SPEF for the flat checks
# ------------------------------------------------------------------

# The SPEF follows what OpenROAD's write_spef gives: a name map, escaped
# names, ns and pF, coupling caps written in both nets.

import argparse
import pathlib

FLOP = "DFFHQNx1_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"

SLICE_V = f"""module gre_slice (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;
  wire q_in;
  wire \\u_a/d_out[0] ;
  {FLOP} \\u_a/r_in[0]  (.CLK(core_clk), .D(din), .QN(q_in));
  {INV} \\u_a/u_inv  (.A(q_in), .Y(\\u_a/d_out[0] ));
  {FLOP} r_out (.CLK(core_clk), .D(\\u_a/d_out[0] ), .QN(dout));
endmodule
"""

TOP_V = f"""module gre_top (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;
  wire t0, s0, s1, s2, s3;
  {FLOP} r_top_in (.CLK(core_clk), .D(din), .QN(t0));
  gre_slice u_slice_0 (.core_clk(core_clk), .din(t0), .dout(s0));
  gre_slice u_slice_1 (.core_clk(core_clk), .din(s0), .dout(s1));
  gre_slice u_slice_2 (.core_clk(core_clk), .din(s1), .dout(s2));
  gre_slice u_slice_3 (.core_clk(core_clk), .din(s2), .dout(s3));
  {FLOP} r_top_out (.CLK(core_clk), .D(s3), .QN(dout));
endmodule
"""

SDC = """create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock core_clk -max 300 [get_ports din]
set_input_delay -clock core_clk -min 200 [get_ports din]
set_output_delay -clock core_clk -max 300 [get_ports dout]
set_output_delay -clock core_clk -min 0 [get_ports dout]
"""

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "fixture"
*VENDOR "fixture"
*PROGRAM "flat_fixture.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""


class Spef:
    """Nets as stars: the driver and each load hang on one middle node."""

    def __init__(self, design, ports, names):
        self.design = design
        self.ports = ports
        self.index = {name: number for number, name in enumerate(names, start=1)}
        self.nets = []

    def mapped(self, node):
        head, colon, tail = node.partition(":")
        return f"*{self.index[head]}{colon}{tail}" if head in self.index else node

    def net(self, name, driver, loads, ohms=20.0, farads=0.5e-3, coupled=None):
        middle = f"{name}:1"
        rows = [(self.mapped(middle), farads)] + [(self.mapped(pin), farads) for pin, _ in loads]
        caps = [f"{self.mapped(a)} {value:g}" for a, value in rows]
        if coupled:
            caps.append(f"{self.mapped(middle)} {self.mapped(coupled)} {0.1e-3:g}")
        lines = [f"*D_NET {self.mapped(name)} {farads * (len(loads) + 1):g}", "*CONN"]
        for pin, kind in [driver] + loads:
            lines.append(f"*P {pin} {kind}" if ":" not in pin else f"*I {self.mapped(pin)} {kind}")
        lines.append("*CAP")
        lines += [f"{number} {cap}" for number, cap in enumerate(caps, start=1)]
        lines.append("*RES")
        lines.append(f"1 {self.mapped(driver[0])} {self.mapped(middle)} {ohms:g} ")
        for number, (pin, _) in enumerate(loads, start=2):
            lines.append(f"{number} {self.mapped(middle)} {self.mapped(pin)} {ohms:g} ")
        lines.append("*END")
        self.nets.append("\n".join(lines) + "\n")

    def text(self):
        names = "\n".join(f"*{number} {name}" for name, number in self.index.items())
        ports = "\n".join(f"{port} {kind}" for port, kind in self.ports)
        return (HEADER.format(design=self.design) + f"\n*NAME_MAP\n{names}\n\n*PORTS\n{ports}\n\n"
                + "\n".join(self.nets))


def slice_spef(clock_ohms=20.0, data_ohms=20.0, input_ohms=20.0, skip=None):
    flop, inv = "u_a\\/r_in\\[0\\]", "u_a\\/u_inv"
    data = "u_a\\/d_out\\[0\\]"
    spef = Spef("gre_slice", [("core_clk", "I"), ("din", "I"), ("dout", "O")],
                ["core_clk", "din", "dout", "q_in", data, "r_out", flop, inv])
    nets = {
        "core_clk": (("core_clk", "I"), [(f"{flop}:CLK", "I"), ("r_out:CLK", "I")], clock_ohms, 1.0e-3, "dout"),
        "din": (("din", "I"), [(f"{flop}:D", "I")], input_ohms, 0.5e-3, None),
        "q_in": ((f"{flop}:QN", "O"), [(f"{inv}:A", "I")], 20.0, 0.5e-3, f"{data}:1"),
        data: ((f"{inv}:Y", "O"), [("r_out:D", "I")], data_ohms, 2.0e-3, "q_in:1"),
        "dout": (("r_out:QN", "O"), [("dout", "O")], 20.0, 0.5e-3, "core_clk:1"),
    }
    for name, (driver, loads, ohms, farads, coupled) in nets.items():
        if name != skip:
            spef.net(name, driver, loads, ohms, farads, coupled)
    return spef.text()


def top_spef():
    slices = [f"u_slice_{index}" for index in range(4)]
    spef = Spef("gre_top", [("core_clk", "I"), ("din", "I"), ("dout", "O")],
                ["core_clk", "din", "dout", "t0", "s0", "s1", "s2", "s3", "r_top_in", "r_top_out"] + slices)
    spef.net("core_clk", ("core_clk", "I"),
             [("r_top_in:CLK", "I"), ("r_top_out:CLK", "I")] + [(f"{name}:core_clk", "I") for name in slices])
    spef.net("din", ("din", "I"), [("r_top_in:D", "I")])
    spef.net("t0", ("r_top_in:QN", "O"), [("u_slice_0:din", "I")])
    for index in range(3):
        spef.net(f"s{index}", (f"u_slice_{index}:dout", "O"), [(f"u_slice_{index + 1}:din", "I")])
    spef.net("s3", ("u_slice_3:dout", "O"), [("r_top_out:D", "I")])
    spef.net("dout", ("r_top_out:QN", "O"), [("dout", "O")])
    return spef.text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder
    folder.mkdir(parents=True, exist_ok=True)

    (folder / "slice.v").write_text(SLICE_V)
    (folder / "top.v").write_text(TOP_V)
    (folder / "fixture.sdc").write_text(SDC)
    (folder / "top.spef").write_text(top_spef())
    (folder / "slice.spef").write_text(slice_spef())

    # Damaged slice parasitics
    (folder / "slice_slow_data.spef").write_text(slice_spef(data_ohms=400000.0))
    (folder / "slice_slow_input.spef").write_text(slice_spef(input_ohms=400000.0))
    (folder / "slice_late_clock.spef").write_text(slice_spef(clock_ohms=100000.0))
    (folder / "slice_net_lost.spef").write_text(slice_spef(skip="q_in"))


if __name__ == "__main__":
    main()
