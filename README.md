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

The pictures show the routed top_final_21 from its GDS with layers M2 to M7 (the
L with the four slices in the west and south arms, the elbow with the
staging memories at the inner corner, and slice 0's buses crossing
slice 1 on M7), and the routed slice with its banks in four columns
around the two lane channels (slice_final_10). `runs/gre_top_routed.png` shows the top's
M8 and M9 mesh over all of it.

## Status

The RTL of this commit mends four faults found at the ports: every fold
start now grants a ghost credit that a sender can count, STATUS and the
core registers read the core's values from the first access after an
APB reset alone, `test_mbist_en` is registered and timed at each level,
and CONFIG.GATES_OPEN lets the power virus run its traffic with every
clock gate open while both staging memories are busy (interface 3.3,
5.2 and 6; `runs/fourteenth_pass.rst` section 1). The bench, mutants
and coverage pass at both levels.

The slice `gre_slice` was built again on this RTL. Run `slice_final_10`
ends SIGNOFF PASS with 28 checks passed: setup +3.4 ps at SS and hold
+8.6 ps at FF in every mode, and at the new virus 93.1 mW with a static
drop of 0.551% on each rail against 0.8% (`runs/fourteenth_pass.rst`
sections 2 and 3). Its final stage now swaps threshold flavours on the
routed wires, since each ECO reroute took more than the repair margin
off the slice's input paths.

The top `gre_top` was built on this RTL and slice_final_10 as
top_final_21 (`runs/fifteenth_pass.rst`). It is not signed off. Its
sign-off fails setup by 13.1 ps at SS on 32 endpoints, all from
`fft_pencil_ready` through one ECO hold cell at the far end of a long
input wire, and the slew limit on 2 staging register inputs by 5.3 ps.
The flow's router leaves 7 markers in 4 places, three at the notch's
corner. In the whole sign-off run of top_final_21, 23 checks had passed
when this commit was made (drc, lvs, crossings, gatesim, equiv and sdc
among them), while clocks, ir, routing and antenna were still running.
The ir check's own model reads VDD 3.89% and VSS 4.17% at the one node
on which it hangs each slice, a fault of the command. At the new virus
the top draws 457.4 mW, and the top's drop at the slice pins is 2.313%
(VDD) and 2.141% (VSS) against 1.6% (`make own-ir-split`). The drop
follows from a virus power about twice the plan's and from slices at the
die's edges beyond the outermost bump rows (`runs/fifteenth_pass.rst`
section 4). Three grids have missed the share, and it stays pending. The
netlist simulations pass on both final netlists.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slice | 909 ps at SS with 5% OCV, after routing | setup +3.4 ps at SS, hold +8.6 ps at FF, all modes | slice_final_10, sign-off at this commit's flow | met |
| Core clock, top | as above | setup -13.1 ps at SS on 32 endpoints in func and mbist (from `fft_pencil_ready` through an ECO hold cell), hold met in every mode and corner | top_final_21, sign-off `slack` | open |
| Cells per slice | about 20,000 (ceiling 40,000) | 28,403 without buffers and ties, 33,261 placed | slice_final_10, sign-off `size` | over the plan, pending |
| Cells at the top | about 56,000 (ceiling 112,000) | 58,758 synthesized | this RTL, `1_synth` | met |
| Slice utilization | 54% | 56.6% routed | slice_final_10, `make own-utilization` | met (within -2/+6 points) |
| Channels between slices | at most 12 um | 12.0 um | top_final_21, `make own-channels` | met |
| SLVT share | at most 28% | top 2.06%, slice 0.91%, total 1.33% | top_final_21 and slice_final_10, `make own-vt` | met |
| Slice global route | 0 overflow | 0 | slice_final_10 | met |
| Slice detailed route | no violation | 0, sign-off routing and LVS clean, DRC pass | slice_final_10, sign-off | met |
| Top global route | 0 overflow | 0 after the clock tree, after the balance and after the repair at global route | top_grt_21 | met in the flow |
| Top detailed route | no violation | 7 markers in 4 places after the final stage (three wires within spacing of the notch's obstruction at its corner, one at `u_slice_2`'s pin `result_data[657]`); sign-off `routing` still running at this commit, `drc` passes | top_final_21 | open |
| Static IR drop, slice | 0.8% at virus power | VDD 0.551%, VSS 0.551% (3.47 mV) at 93.1 mW with every clock gate open (slice 0's 128-cycle window); 0.689% at 1.25 times | slice_final_10, sign-off `ir` | met |
| Static IR drop, top | 1.6% at virus power | VDD 2.313% at slice 0's north-east corner, VSS 2.141% at slice 3's south-east corner at 457.4 mW, each slice loaded evenly over its pin pieces (`make own-ir-split`, standing in for sign-off `ir`, which reads VDD 3.89% at the one node on which it hangs slice 1, a fault of the command) | top_final_21, `runs/fifteenth_pass.rst` section 4 | open |
| Slice clocks | port skew 45.5 ps, clock slew 60 ps | every item passes | slice_final_10, sign-off `clocks` | met |
| Top clocks | as above | sign-off `clocks` of top_final_21 still running at this commit; every item passed in top_final_20 (`clocks` run alone) and port-register skew failed in top_final_17e | top_final_21, sign-off `clocks` | open until a full sign-off |
| Flat timing across the hierarchy | setup and hold met at SS and FF | setup -3.7 ps at SS on 4 endpoints (the `fft_pencil_ready` paths); FF setup +138.7 ps, hold +6.6 ps | top_final_21 and slice_final_10, `make own-flat-timing` | open |
| Clock skew, flat | 100 ps | 136.6 ps at SS (late arrivals 512.9 to 649.5 ps, `u_slice_2` earliest, the gather's halo entries latest), 84.3 ps at FF | top_final_21, `make own-skew` | open |
| Clock-tree cell drop | slice 0.5%, top 1.1%, flat 1.6% (2% at 1.25 times) | slice 0.551% (VDD) and 0.506% (VSS) at `u_transpose/u_bank_s1_l0/bank_clock_buffer_43513`; top VDD 1.091% (met), VSS 1.172% at `clock_balance_buffer_16632197`; flat 2.864% and 2.646% with the top's drop at the slice pins | top_final_21 and slice_final_10, `make own-clock-drop` | open |
| Netlist simulations | scan shift, memory BIST, reset | pass on the slice_final_10 and top_final_21 netlists (8 chains each, 34 macros, 15 control outputs) | `make sim-checks` | met |
| Ghost and pencil throughput (virus) | 7.9 points per cycle or more | 8.000 and 7.922 with every clock gate open and both staging memories busy | bench `+test=virus` | met in RTL simulation |
| Pencil request to first beat | 7 cycles | 7, asserted on every request | bench `+test=pencil` | met in RTL simulation |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.79% | `make coverage` | met |
| Mutants | no survivor | none at either level | `make mutants` | met |
| Functional sign-off items | lock, design, bench pass | pass at both levels | `make bench` | met |

The rows of the top name top_final_21, built from the RTL and flow of
commit 7c3d08d, which later commits leave unchanged. Open items, each with its figure in `signoff/pending`,
are all at the top: setup on the `fft_pencil_ready` paths, slew at two
staging register inputs and the route's markers (each for a scripted
ECO on the routed database, not yet written), the top's clocks (its sign-off check had not finished), the top's drop
at the slice pins, clock-tree cell drop, flat timing at SS and flat
skew at SS. No script or patch of an earlier ECO or metal change is
kept, since every layout is built by the flow.

Release 1.0 has not been made: the top has open items, and
`make signoff` has not been run from a clean checkout.

## Hand-off views

`make handoff SLICE_RUN=... TOP_RUN=...` writes the views below into
`build/handoff/<level>/` from the final databases in `build/`, with a
manifest of sizes and hashes (`build/handoff/MANIFEST.txt`), and reads
each mode's SDC back in OpenSTA (`readback.txt`). None of them is
committed. Both levels' sets were last built from `slice_final_8` and
`top_final_17` (`runs/handoff.rst` section 7).

| View | Files | Source |
|---|---|---|
| GDS | `<level>.gds` | `6_final.gds` of the level |
| LEF | `gre_slice.lef`, `gre_top.lef` | the slice's routed abstract, on which the top was built; the top's abstract from its final database |
| Liberty | `<level>_SS.lib`, `_TT.lib`, `_FF.lib` | one corner a session |
| Netlist | `<level>.v` | `6_final.v` |
| SPEF | `<level>_SS.spef`, `_TT.spef`, `_FF.spef` | `6_final.spef` (the kit has one set of extraction rules) |
| SDC | `<level>_func.sdc`, `_scan_shift.sdc`, `_mbist.sdc` | written from the final timing session, standing alone |

The func and mbist read-backs of top_final_17 give sign-off's hold at every corner (+4.3 ps at FF) and its setup within 0.5 ps (+2.6 ps at SS against +2.1 ps).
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
| `make slice-final`, `make top-final` | Clock tree, global route (at the top with repair on global-route wires, `TOP_GRT_REPAIR`), detailed route, ECO rounds on extracted wires (`SLICE_ECO_ROUNDS` 2, the second by sizing alone, `TOP_ECO_ROUNDS` 1, at the top by sizing and hold cells only), threshold swaps on the routed wires, final database, netlist, SPEF and GDS of a level |
| `make slice-abstract` | LEF and one Liberty view per corner of the routed slice |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the own checks and the netlist simulations |
| `make own-checks`, `make own-checks-bad` | Flat timing and skew at SS and FF, slice utilization, channels, Vt mix, clock-tree cell drop and the top's drop with the slice pins split, and their damaged inputs |
| `make sim-checks`, `make sim-checks-bad` | Scan shift, memory BIST and four-state reset simulation of the final netlists, and their damaged netlists |
| `make halo-depth` | The halo run at queue depths 8 and 24 |
