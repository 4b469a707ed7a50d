# Grid redistribution engine

The grid redistribution engine (GRE) of a molecular-dynamics accelerator
folds ghost bricks from the neighbours into the node's 16 x 16 x 16 brick of
32-bit fixed-point grid points, serves the brick to the 3D-FFT engine as
pencil pairs along any axis, takes the potential back as pencil pairs and
returns it to the interpolator in brick order while copying the boundary
planes to the six face neighbours. It is implemented in ASAP7 at 1.1 GHz
as the top `gre_top` with four instances of the hardened partition
`gre_slice`, 34 SRAM macros (32 in the slices, 2 at the top) and about
96,000 planned cells.

<img src="runs/gre_top_routed_signal.png" width="320" alt="Routed gre_top, metal layers M2 to M7">
<img src="runs/gre_slice_routed.png" width="320" alt="Routed gre_slice, metal layers M2 to M6">

The pictures show the routed top from its GDS with layers M2 to M7 (the
L with the four slices in the west and south arms, the elbow with the
staging memories at the inner corner, and slice 0's buses crossing
slice 1 on M7), and the routed slice with its banks in four columns
around the two lane channels. `runs/gre_top_routed.png` shows the top's
M8 and M9 mesh over all of it.

## Status

The slice `gre_slice` is signed off: run `slice_final_8` ends SIGNOFF
PASS with 28 checks passed, setup +8.5 ps at SS and hold +7.4 ps at FF
in every mode. Under the release bars (`signoff run --release`) it ends
SIGNOFF PASS with 29 checks passed at commit 5193e62
(`runs/ninth_pass.rst` section 5), and its sign-off passed again at
commit 25cf69b with 28 checks (`runs/tenth_pass.rst` section 7).

The top `gre_top` is not signed off. Its last sign-off is of
`top_final_14` (RTL of commit 40fb549, flow of commit 1e31def, sign-off
at commit 1e31def), built with the clock gates moved to their
registers, an M7 strap pair in the staging channel, the 320 ps slew
limit at the slice inputs and repair on global-route wires, with no ECO
round. It ends SIGNOFF FAIL with 23 checks passed, DRC and
macros among them. Setup misses by 0.3 ps on one clock-gate enable, hold
by 19.4 ps at FF on the data registers of one ingress write gate, port
skew misses behind the moved gates, and one metal short left by the
detailed route fails LVS
(`runs/tenth_pass.rst` section 7). The figures below are from the runs
they name.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slice | 909 ps at SS with 5% OCV, after routing | setup +8.5 ps at SS, hold +7.4 ps at FF, all modes | slice_final_8, sign-off at db5e328 | met |
| Core clock, top | as above | setup -0.3 ps at SS (1 endpoint, `u_gather/result_valid_q[3]` into the clock-gate enable of `g_slot[7]`), hold -19.4 ps at FF (159 endpoints, `u_spr_port/main_word` into `u_ingress/g_write[2].data_q`), no ECO round | top_final_14, sign-off | open |
| Cells per slice | about 20,000 (ceiling 40,000) | 29,265 without buffers and ties, 35,033 placed | sign-off `size` | over the plan, pending |
| Cells at the top | about 56,000 (ceiling 112,000) | 58,622 synthesized (RTL of 40fb549) | sign-off `size` on top_final_14 | met |
| Slice utilization | 54% | 56.7% routed | slice_final_8, `make own-utilization` | met (within -2/+6 points) |
| Channels between slices | at most 12 um | 12.0 um | `make own-channels` | met |
| SLVT share | at most 28% | top 2.18%, slice 0.66%, total 1.21% | top_final_14, `make own-vt` | met |
| Slice global route | 0 overflow | 0 | slice_final_8 | met |
| Slice detailed route | no violation | 0, sign-off routing and LVS clean, DRC pass | slice_final_8, sign-off | met |
| Top global route | 0 overflow | 0 after the clock tree and after the repair at global route | top_final_14 | met in the flow |
| Top detailed route | no violation | 5 after five iterations (four metal spacing at the notch edge, one M2 short); sign-off routing reads the short and one spacing marker each on M4 and M7 at the notch edge; LVS fails on the short; `drc` passes its judged rules | top_final_14, sign-off | open |
| Static IR drop, slice | 0.8% at virus power | VDD 0.519%, VSS 0.551% at 82.0 mW (slice 0's 128-cycle window); 0.649% and 0.689% at 1.25 times | slice_final_8, sign-off `ir`, `runs/gre_slice_ir.png` | met |
| Static IR drop, top | 1.6% at virus power | VDD 1.497%, VSS 1.501% at `clkbuf_1_1_0_core_clk` in the staging channel with the slice pins split (`make own-ir-split`, standing in for sign-off `ir`, which reads 5.80% and 6.16% at the one node on which it hangs each slice) | top_final_14, `runs/gre_top_ir.png` | met by the own check, sign-off item pending (tool) |
| Slice clocks | port skew 45.5 ps, clock slew 60 ps | every item passes | slice_final_8, sign-off `clocks` | met |
| Top clocks | as above | port-register skew 64.4 ps at SS (796 port registers over, behind the moved ingress gates), clock slew 196.6 ps at TT on 4 APB register pins; top_final_12 met both | top_final_14, sign-off `clocks` | open |
| Flat timing across the hierarchy | setup and hold met at SS and FF | setup -0.3 ps at SS (the top's endpoint), hold -19.4 ps at FF (67 endpoints, the top's) | top_final_14, `make own-flat-timing` | open |
| Clock skew, flat | 100 ps | 155.1 ps at SS, 141.1 ps at FF (the registers of the moved ingress write gates arrive last) | top_final_14, `make own-skew` | open |
| Clock-tree cell drop | slice 0.5%, top 1.1% (2% in all at 1.25 times) | slice 0.519% at a bank clock buffer; top 1.462% (VDD) and 1.471% (VSS) at `clkbuf_1_1_0_core_clk`; 5 cells over | top_final_14 and slice_final_8, `make own-clock-drop` | open |
| Netlist simulations | scan shift, memory BIST, reset | pass on the slice_final_8 and top_final_14 netlists (8 chains each, 34 macros, 15 control outputs) | `make sim-checks` | met |
| Ghost and pencil throughput (virus) | 7.9 points per cycle or more | 8.0 and 8.0 | bench `+test=virus` | met in RTL simulation |
| Pencil request to first beat | 7 cycles | 7, asserted on every request | bench `+test=pencil` | met in RTL simulation |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.79% | `make coverage` | met |
| Mutants | no survivor | none at either level | `make mutants` | met |
| Functional sign-off items | lock, design, bench pass | pass at both levels | `make bench` | met |

Open items, each with its figure in `signoff/pending`, are all at the
top: hold at FF behind one ingress write gate (-19.4 ps) and setup on
one clock-gate enable (-0.3 ps), port-register skew and APB clock slew,
17 slew misses (the eight `test_scan_out` ports among them), the metal
short and its LVS failure, the router's spacing markers at the notch
edge, clock-tree cell drop, flat hold and flat skew. Moving every clock
gate to its registers cost the port skew and the flat skew, and moving
none left the gather's slot gates 267 ps early for their enables
(top_final_15), so the tree stage now moves only the slot gates and the
pot port's main gate (`TOP_CTS_GATE_MOVE_NAMES`, commit afae37a). The
top's grid has M5 straps at 2.7 um since commit 6d3a87c, for the drop at
the staging channel's clock cells (`runs/eleventh_pass.rst` section 4);
no routed top has that grid yet. The sign-off `ir` item stays pending with
a reason that starts with 'tool:': that check hangs each hardened slice
on one node at its centre on M1, where the slice's abstract has no M1,
and reads the same 5.80% there whatever the top's grid (top_final_11,
12 and 14). `make own-ir-split`, which spreads each slice's current over
its supply pins, stands in and passes at 1.50% (`runs/tenth_pass.rst`
section 8). The default flow now ends the top with one ECO round that
sizes for setup, adds hold cells and reroutes the nets of any short
(`TOP_ECO_ROUNDS` 1). On top_final_12 such a round took setup from
-18.2 to -8.9 ps and hold from -7.2 to +8.3 ps on the routed wires. On
a copy of top_final_14's route it gave setup +3.6 ps and hold +9.1 ps on
the extracted wires and removed the short, leaving the two notch-edge
markers; that database has not been through sign-off
(`runs/tenth_pass.rst` sections 2 and 5).
Release 1.0 has not been made: the top has open items, and
`make signoff` has not been run from a clean checkout.

## Hand-off views

`make handoff SLICE_RUN=... TOP_RUN=...` writes the views below into
`build/handoff/<level>/` from the final databases in `build/`, with a
manifest of sizes and hashes (`build/handoff/MANIFEST.txt`), and reads
each mode's SDC back in OpenSTA (`readback.txt`). None of them is
committed. Both levels' sets were last built from `slice_final_8` and
`top_final_14` (`runs/handoff.rst` section 6).

| View | Files | Source |
|---|---|---|
| GDS | `<level>.gds` | `6_final.gds` of the level |
| LEF | `gre_slice.lef`, `gre_top.lef` | the slice's routed abstract, on which the top was built; the top's abstract from its final database |
| Liberty | `<level>_SS.lib`, `_TT.lib`, `_FF.lib` | one corner a session |
| Netlist | `<level>.v` | `6_final.v` |
| SPEF | `<level>_SS.spef`, `_TT.spef`, `_FF.spef` | `6_final.spef` (the kit has one set of extraction rules) |
| SDC | `<level>_func.sdc`, `_scan_shift.sdc`, `_mbist.sdc` | written from the final timing session, standing alone |

The func and mbist read-backs give sign-off's setup at SS and hold at FF (top_final_14: setup -0.3 ps, hold -19.4 ps at FF); the func hold at TT reads -0.7 ps against sign-off's +0.5 ps.
The scan_shift read-back fails at both levels, because OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1, and it
stays a listed miss.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | Reference model and simulation models of the two macros |
| tb/ | Self-checking top-level testbench |
| constraints/ | SDC by level and mode (func, scan_shift, mbist) |
| flow/ | Yosys and OpenROAD Tcl, one script per stage, and `flow.mk` |
| signoff/ | Sign-off configuration and the locked limits of each level |
| doc/ | Specification (`plan.rst`, `interface.rst`), review table, test plan |
| runs/ | Run table, run records and layout pictures |
| scripts/ | The project's own checks and report tools |
| tests/ | Test cases written here (`cases/`) and inputs from elsewhere (`fixtures/`) |

## Tools

The build needs these installed tools on the PATH: `signoff`, the
project's sign-off command, whose SIGNOFF PASS alone counts as signed off;
Yosys with `read_slang` and Python; OpenROAD with `sta`; Verilator and
Icarus Verilog for the netlist simulations; KLayout for the GDS and the
pictures; and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`
(default `/opt/orfs/flow`). `build/` is where every result goes;
it can be a link to a cache folder, and every stage is rebuilt when the
content of one of its inputs changes.

## Commands

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | Functional sign-off items, mutants and coverage of both levels, the slice flow through placement, the floorplan and scan check with its damaged inputs, and `signoff run --early` on both levels |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` those groups on both levels |
| `make early` | `signoff run --early` on the placed slice and the top's netlist |
| `make check` | `scripts/check_floorplan.tcl` on the placed slice, then on damaged copies that must fail |
| `make slice-place`, `make top-place` | Synthesis, floorplan, power grid and placement of a level |
| `make slice-global-route`, `make top-global-route` | Global route of the placed level, with the overflow map in `4_global_route.png` |
| `make slice-final`, `make top-final` | Clock tree, global route (at the top with repair on global-route wires, `TOP_GRT_REPAIR`), detailed route, an ECO round on extracted wires (`SLICE_ECO_ROUNDS` 1, `TOP_ECO_ROUNDS` 1, at the top by sizing and hold cells only), final database, netlist, SPEF and GDS of a level |
| `make slice-abstract` | LEF and one Liberty view per corner of the routed slice |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the own checks and the netlist simulations |
| `make own-checks`, `make own-checks-bad` | Flat timing and skew at SS and FF, slice utilization, channels, Vt mix, clock-tree cell drop and the top's drop with the slice pins split, and their damaged inputs |
| `make sim-checks`, `make sim-checks-bad` | Scan shift, memory BIST and four-state reset simulation of the final netlists, and their damaged netlists |
| `make halo-depth` | The halo run at queue depths 8 and 24 |
