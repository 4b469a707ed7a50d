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

The pictures show the routed top_final_14 from its GDS with layers M2 to M7 (the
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
`top_final_16` (RTL of commit 40fb549, flow and sign-off at commit
afae37a): repair at global route with the constant-net repairs (tie
cells beside their loads, test nets free during design repair, buffers
at the scan-output ports), the gather's slot gates and the pot port's
main gate moved to their registers, and one ECO round. It ends
SIGNOFF FAIL with 23 checks passed, the functional ones, DRC, macros,
grid and placement among them. `lvs` and `levels` fail only their
consistency items, since their pending rows had nothing left to cover
(both rows are removed), and `record` fails because `runs/signoff.csv`
holds top_final_14's recorded setup; routing (one spacing marker),
slack, clocks, electrical and ir are open.
Setup misses by 62.7 ps at SS on the pot port's main
clock-gate enable, hold at FF by 14.8 ps on input ports against their
reference register, port skew by 16.2 ps, and 2 slice inputs are over
the slew limit by up to 7.4 ps (`runs/eleventh_pass.rst` section 10).
The next top, `top_final_17` on the new grid (M5 straps at 2.7 um),
read setup -1.7 ps and hold +14.3 ps at global route and is routed
with 3 violations; its ECO round and sign-off are the next step. The
figures below are from the runs they name.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slice | 909 ps at SS with 5% OCV, after routing | setup +8.5 ps at SS, hold +7.4 ps at FF, all modes | slice_final_8, sign-off at db5e328 | met |
| Core clock, top | as above | setup -62.7 ps at SS (161 endpoints, `u_ingress/u_net_port/main_valid` into the pot port's main clock-gate enable), hold -14.8 ps at FF (115 endpoints, input ports against their reference register), after one ECO round; top_final_17 read -1.7 ps and +14.3 ps at global route | top_final_16, sign-off | open |
| Cells per slice | about 20,000 (ceiling 40,000) | 29,265 without buffers and ties, 35,033 placed | sign-off `size` | over the plan, pending |
| Cells at the top | about 56,000 (ceiling 112,000) | 58,622 synthesized (RTL of 40fb549) | sign-off `size` on top_final_14 | met |
| Slice utilization | 54% | 56.7% routed | slice_final_8, `make own-utilization` | met (within -2/+6 points) |
| Channels between slices | at most 12 um | 12.0 um | `make own-channels` | met |
| SLVT share | at most 28% | top 2.22%, slice 0.66%, total 1.23% | top_final_16, `make own-vt` | met |
| Slice global route | 0 overflow | 0 | slice_final_8 | met |
| Slice detailed route | no violation | 0, sign-off routing and LVS clean, DRC pass | slice_final_8, sign-off | met |
| Top global route | 0 overflow | 0 after the clock tree and after the repair at global route | top_final_16, top_place_17 | met in the flow |
| Top detailed route | no violation | 2 after five iterations (metal spacing at u_slice_2's edge and at the odd memory's edge, no short), 1 after the ECO round (the M5 spacing at u_slice_2); LVS passes its layout items; `drc` passes its judged rules | top_final_16, sign-off | open |
| Static IR drop, slice | 0.8% at virus power | VDD 0.519%, VSS 0.551% at 82.0 mW (slice 0's 128-cycle window); 0.649% and 0.689% at 1.25 times | slice_final_8, sign-off `ir`, `runs/gre_slice_ir.png` | met |
| Static IR drop, top | 1.6% at virus power | VDD 1.660%, VSS 1.705% at the clock buffer `wire32303` on the staging channel's edge with the slice pins split (`make own-ir-split`, standing in for sign-off `ir`, which reads 5.80% and 6.16% at the one node on which it hangs each slice); top_final_14 read 1.497% and 1.501%; the grid of commit 6d3a87c rebuilt on top_final_14 read 1.397% and 1.193% | top_final_16, `runs/gre_top_ir.png` of top_final_14 | open; sign-off item pending (tool) |
| Slice clocks | port skew 45.5 ps, clock slew 60 ps | every item passes | slice_final_8, sign-off `clocks` | met |
| Top clocks | as above | port-register skew 61.7 ps at SS (874 port registers over, earliest `u_spr_port/skid_word[62]`), clock slew 197.2 ps at TT on 4 APB register pins | top_final_16, sign-off `clocks` | open |
| Flat timing across the hierarchy | setup and hold met at SS and FF | setup -62.7 ps at SS (the top's endpoint); hold +2.0 ps at FF, met | top_final_16, `make own-flat-timing` | open |
| Clock skew, flat | 100 ps | 203.8 ps at SS, 185.2 ps at FF (slices 2 and 3 arrive last) | top_final_16, `make own-skew` | open |
| Clock-tree cell drop | slice 0.5%, top 1.1% (2% in all at 1.25 times) | slice 0.519% at a bank clock buffer; top 1.625% (VDD) and 1.675% (VSS) at `wire32303` on the staging channel's edge; 5 cells over; with the grid of commit 6d3a87c rebuilt on top_final_14 the top's clock cells read 1.037% and 1.103% (`runs/eleventh_pass.rst` section 4) | top_final_16 and slice_final_8, `make own-clock-drop` | open |
| Netlist simulations | scan shift, memory BIST, reset | pass on the slice_final_8 and top_final_16 netlists (8 chains each, 34 macros, 15 control outputs) | `make sim-checks` | met |
| Ghost and pencil throughput (virus) | 7.9 points per cycle or more | 8.0 and 8.0 | bench `+test=virus` | met in RTL simulation |
| Pencil request to first beat | 7 cycles | 7, asserted on every request | bench `+test=pencil` | met in RTL simulation |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.79% | `make coverage` | met |
| Mutants | no survivor | none at either level | `make mutants` | met |
| Functional sign-off items | lock, design, bench pass | pass at both levels | `make bench` | met |

Open items, each with its figure in `signoff/pending`, are all at the
top: setup on the pot port's main clock-gate enable (-62.7 ps, whose
enable takes `out_take` from the ingress arbitration), hold at FF on
input ports against their reference register (-14.8 ps), port-register
skew and APB clock slew, 2 slice inputs over the slew limit, one
router spacing marker at u_slice_2's edge, clock-tree cell drop and
flat skew (slices 2 and 3 arrive last). Moving every clock gate to its
registers cost port skew and flat skew in top_final_14, and moving none
left the gather's slot gates 267 ps early for their enables
(top_final_15), so the tree stage now moves only the slot gates and the
pot port's main gate (`TOP_CTS_GATE_MOVE_NAMES`, commit afae37a); port
skew also misses in top_final_16, with the spr port's gates in place.
The top's grid has M5 straps at 2.7 um since commit 6d3a87c, for the
drop at the staging channel's clock cells (`runs/eleventh_pass.rst`
section 4); top_final_17 is the first top built on it, routed but not
yet through its ECO round or sign-off. The sign-off `ir` item stays
pending with a reason that starts with 'tool:': that check hangs each
hardened slice on one node at its centre on M1, where the slice's
abstract has no M1, and reads the same 5.80% there whatever the top's
grid (top_final_11, 12 and 14; tried again with version 1.6d of the
command, `runs/eleventh_pass.rst` section 1). `make own-ir-split`,
which spreads each slice's current over its supply pins, stands in and
passed at 1.50% on top_final_14 (`runs/tenth_pass.rst` section 8) and
fails on top_final_16 at 1.660% and 1.705%, at a clock buffer on the
staging channel's edge (`runs/eleventh_pass.rst` section 11). The default flow ends the top with one
ECO round that sizes for setup, adds hold cells and reroutes the nets
of every marker that the detailed route left (`TOP_ECO_ROUNDS` 1). On
top_final_16 it took hold from -41.0 to +10.0 ps and setup from -67.8
to -62.7 ps on the extracted wires, and left one of the two markers.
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
