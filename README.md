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

The pictures show the routed top_final_21e from its GDS with layers M2 to M7 (the
L with the four slices in the west and south arms, the elbow with the
staging memories at the inner corner, and slice 0's buses crossing
slice 1 on M7), and the routed slice with its banks in four columns
around the two lane channels (slice_final_10). `runs/gre_top_routed.png` shows the top's
M8 and M9 mesh over all of it.

## Status

The RTL holds the whole engine of the requirements: the halo fold of
ghost bricks with credit-based staging, the brick-to-pencil transpose
for the FFT engine, the potential unfold with the halo copies to the six
face neighbours, the APB registers, eight scan chains and memory BIST of
all 34 macros. The bench passes every test at both levels, no mutant
survives, and coverage is 100% of lines and branches in the slice and
100% of lines and 99.79% of branches at the top.

The slice `gre_slice` is signed off. Run `slice_final_10` ends SIGNOFF
PASS with 28 checks passed: setup +3.4 ps at SS and hold +8.6 ps at FF in
every mode, and at the virus 93.1 mW with a static drop of 0.551% on
each rail against 0.8% (`runs/fourteenth_pass.rst` sections 2 and 3).

The top `gre_top` is built as top_final_21e: top_final_21, routed on this
RTL and slice_final_10, through the scripted ECO of `flow/final_eco.tcl`
on its final database (`runs/sixteenth_pass.rst`). The stage times the
top as sign-off does, gives 36 clock leaf buffers of early port registers
a slower threshold flavour, puts repeaters on two long wires, steps up
one driver and routes 10 nets again. Its sign-off (signoff 1.6d, whole
run with `--record`) ends SIGNOFF OPEN: 29 checks pass and the ir
check is open on its pending row (`runs/seventeenth_pass.rst`). Setup is
+7.3 ps at SS and hold +8.5 ps at FF in every mode, the highest slew is
317.0 ps against 320 ps, the core clock's port skew is 40.2 ps at SS
against 45.5 ps, and routing, drc, lvs, macros, power, crossings,
gatesim and equiv pass. At the virus the top draws 457.4 mW. Its drop at the
slice pins is 2.313% (VDD) and 2.141% (VSS) against 1.6%
(`make own-ir-split`), and sign-off's ir check, which hangs each slice on
one node, a fault of the command, reads 3.89% and 4.17%. Flat timing
through the hierarchy passes at SS and FF; flat clock skew (136.6 ps at
SS against 100 ps) and the clock-tree cell drop stay open. The netlist
simulations pass on both final netlists, and the hand-off set of both
levels is built and read back.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slice | 909 ps at SS with 5% OCV, after routing | setup +3.4 ps at SS, hold +8.6 ps at FF, all modes | slice_final_10, sign-off at this commit's flow | met |
| Core clock, top | as above | setup +7.3 ps at SS (input `net_ghost_data[230]`), hold +8.5 ps at FF, every mode; slew 317.0 ps at most against 320 ps | top_final_21e, sign-off `slack` and `electrical` | met |
| Cells per slice | about 20,000 (ceiling 40,000) | 28,403 without buffers and ties, 33,261 placed | slice_final_10, sign-off `size` | over the plan, pending |
| Cells at the top | about 56,000 (ceiling 112,000) | 58,758 synthesized | this RTL, `1_synth` | met |
| Slice utilization | 54% | 56.6% routed | slice_final_10, `make own-utilization` | met (within -2/+6 points) |
| Channels between slices | at most 12 um | 11.88 um and 12.00 um | top_final_21e, `make own-channels` | met |
| SLVT share | at most 28% | top 2.06%, slice 0.91%, total 1.33% | top_final_21e and slice_final_10, `make own-vt` | met |
| Slice global route | 0 overflow | 0 | slice_final_10 | met |
| Slice detailed route | no violation | 0, sign-off routing and LVS clean, DRC pass | slice_final_10, sign-off | met |
| Top global route | 0 overflow | 0 after the clock tree, after the balance and after the repair at global route | top_grt_21 | met in the flow |
| Top detailed route | no violation | sign-off routing: no open, no short, no rule violation on 79,640 signal nets; drc and lvs pass | top_final_21e, sign-off | met |
| Static IR drop, slice | 0.8% at virus power | VDD 0.551%, VSS 0.551% (3.47 mV) at 93.1 mW with every clock gate open (slice 0's 128-cycle window); 0.689% at 1.25 times | slice_final_10, sign-off `ir` | met |
| Static IR drop, top | 1.6% at virus power | VDD 2.313% at slice 0's north-east corner, VSS 2.141% at slice 3's south-east corner at 457.4 mW, each slice loaded evenly over its pin pieces (`make own-ir-split`, standing in for sign-off `ir`, which hangs each slice on one node, a fault of the command) | top_final_21e, `runs/fifteenth_pass.rst` section 4 for the cause | open |
| Slice clocks | port skew 45.5 ps, clock slew 60 ps | every item passes | slice_final_10, sign-off `clocks` | met |
| Top clocks | as above | port skew 40.2 ps at SS (33.1 ps TT, 29.8 ps FF) over 3,029 port registers, clock slew 43.2 ps at TT | top_final_21e, sign-off `clocks` | met |
| Flat timing across the hierarchy | setup and hold met at SS and FF | setup +11.7 ps and hold +10.9 ps at SS, setup +145.6 ps and hold +6.6 ps at FF | top_final_21e and slice_final_10, `make own-flat-timing` | met |
| Clock skew, flat | 100 ps | 136.6 ps at SS (late arrivals 512.9 ps at `u_slice_2` to 649.5 ps at the gather's halo entries), 80.7 ps at FF | top_final_21e and slice_final_10, `make own-skew` | open |
| Clock-tree cell drop | slice 0.5%, top 1.1%, flat 1.6% (2% at 1.25 times) | slice 0.551% (VDD) and 0.506% (VSS) at `u_transpose/u_bank_s1_l0/bank_clock_buffer_43513`; top VDD 1.091% (met), VSS 1.172% at `clock_balance_buffer_16632197`; flat 2.864% and 2.646% with the top's drop at the slice pins | top_final_21e and slice_final_10, `make own-clock-drop` | open |
| Netlist simulations | scan shift, memory BIST, reset | pass on the slice_final_10 and top_final_21e netlists (8 chains each, 34 macros, 15 control outputs) | `make sim-checks` | met |
| Ghost and pencil throughput (virus) | 7.9 points per cycle or more | 8.000 and 7.922 with every clock gate open and both staging memories busy | bench `+test=virus` | met in RTL simulation |
| Pencil request to first beat | 7 cycles | 7, asserted on every request | bench `+test=pencil` | met in RTL simulation |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.79% | `make coverage` | met |
| Mutants | no survivor | none at either level | `make mutants` | met |
| Functional sign-off items | lock, design, bench pass | pass at both levels | `make bench` | met |

The rows of the top name top_final_21e: top_final_21, built from the RTL
and flow of commit 7c3d08d on slice_final_10, through the scripted ECO
of `flow/final_eco.tcl` at commit 617bdf3 (`runs/sixteenth_pass.rst`).
Later commits change neither. Open at the top: the drop at the slice pins, the clock-tree cell drop and the flat skew at SS. Each open item has its
figure in `signoff/pending`. No script or patch of an earlier ECO or
metal change is kept, since every layout is built by `make`.

Release 1.0 has not been made: the top has open items, and
`make signoff` has not been run from a clean checkout.

## Hand-off views

`make handoff SLICE_RUN=... TOP_RUN=...` writes the views below into
`build/handoff/<level>/` from the final databases in `build/`, with a
manifest of sizes and hashes (`build/handoff/MANIFEST.txt`), and reads
each mode's SDC back in OpenSTA (`readback.txt`). None of them is
committed. Both levels' sets were last built from `slice_final_10` and
`top_final_21e` (`runs/sixteenth_pass.rst` section 4).

| View | Files | Source |
|---|---|---|
| GDS | `<level>.gds` | the level's final GDS: `6_final.gds` of the slice, `6_1_eco.gds` of the top |
| LEF | `gre_slice.lef`, `gre_top.lef` | the slice's routed abstract, on which the top was built; the top's abstract from its final database |
| Liberty | `<level>_SS.lib`, `_TT.lib`, `_FF.lib` | one corner a session |
| Netlist | `<level>.v` | `6_final.v` of the slice, `6_1_eco.v` of the top |
| SPEF | `<level>_SS.spef`, `_TT.spef`, `_FF.spef` | `6_final.spef` of the slice, `6_1_eco.spef` of the top (the kit has one set of extraction rules) |
| SDC | `<level>_func.sdc`, `_scan_shift.sdc`, `_mbist.sdc` | written from the final timing session, standing alone |

The func and mbist read-backs of top_final_21e pass at every corner (setup +7.6 ps at SS, hold +8.5 ps at FF), those of slice_final_10 too (setup +3.3 ps at SS, hold +8.5 ps at FF).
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
| `make slice-final`, `make top-final` | Clock tree, global route (at the top with repair on global-route wires, `TOP_GRT_REPAIR`), detailed route, ECO rounds on extracted wires (`SLICE_ECO_ROUNDS` 2, the second by sizing alone, `TOP_ECO_ROUNDS` 1, at the top by sizing and hold cells only), threshold swaps on the routed wires, final database, netlist, SPEF and GDS of a level; at the top then the scripted ECO of `flow/final_eco.tcl` on the final database, timed as sign-off times it (`6_1_eco.*`, the top's final views) |
| `make slice-abstract` | LEF and one Liberty view per corner of the routed slice |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the own checks and the netlist simulations |
| `make own-checks`, `make own-checks-bad` | Flat timing and skew at SS and FF, slice utilization, channels, Vt mix, clock-tree cell drop and the top's drop with the slice pins split, and their damaged inputs |
| `make sim-checks`, `make sim-checks-bad` | Scan shift, memory BIST and four-state reset simulation of the final netlists, and their damaged netlists |
| `make halo-depth` | The halo run at queue depths 8 and 24 |
