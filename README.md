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

The RTL is frozen at commit 2df8ebb (`doc/plan.rst` section 11), with
the later changes that section lists. The slice `gre_slice` is signed
off: run `slice_final_8` (RTL of commit 80f680e, flow of commit
1c5f470) ends SIGNOFF PASS with 28 checks passed, setup +8.5 ps at SS
and hold +7.4 ps at FF in every mode (`runs/fifth_pass.rst` section 3,
`runs/signoff.csv`). The top `gre_top` is not signed off. It was last
built to GDS on the slice's routed views as `top_final_4` (324
detailed-route violations at the inner corner, setup -261.3 ps and hold
-128.4 ps in the flow), and its sign-off figures below are still those
of `top_final_3`, because no later top has been through sign-off. Since
then the staging memories stand 12 um further from the inner corner,
which removed the top's global-route overflow (`top_final_7`, built on
`slice_final_8`'s views to the global route after the tree, -287.8 ps
there), and a trial on the earlier views ended detailed route with 7
violations against 324 (`top_final_6`). The figures of this README are
from the commits of this pass, ce86a9b onward. The records are `runs/second_pass.rst`, `runs/third_pass.rst`,
`runs/top_floorplan.rst`, `runs/fourth_pass.rst` and
`runs/fifth_pass.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slice | 909 ps at SS with 5% OCV, after routing | setup +8.5 ps at SS, hold +7.4 ps at FF, all modes | slice_final_8, sign-off | met |
| Core clock, top | as above | sign-off of top_final_3: setup -274.7 ps at SS, reset recovery -467.1 ps, hold -204.5 ps at FF; flow on top_final_4's extracted wires: setup -261.3 ps (715 endpoints), hold -128.4 ps | top_final_3 sign-off, top_final_4 flow | open |
| Cells per slice | about 20,000 (ceiling 40,000) | 29,265 without buffers and ties, 35,033 placed | sign-off `size` | over the plan, pending |
| Cells at the top | about 56,000 (ceiling 112,000) | 51,584 without buffers and ties | sign-off `size` on top_final_3 | met |
| Slice utilization | 54% | 56.7% routed | slice_final_8, `make own-utilization` | met (within -2/+6 points) |
| Channels between slices | at most 12 um | 12.0 um | `make own-channels` | met |
| SLVT share | at most 28% | top 1.50%, slice 1.78%, total 1.68% | `make own-vt` | met |
| Slice global route | 0 overflow | 0 | slice_final_8 | met |
| Slice detailed route | no violation | 0, sign-off routing and LVS clean, DRC pass | slice_final_8, sign-off | met |
| Top global route | 0 overflow | 0 before and after the clock tree with the staging memories 15.24 um from the inner corner (321 after the tree before the move) | top_final_7, trial top_final_6, top_final_5 | met in the flow, not yet routed |
| Top detailed route | no violation | 324 after four iterations (M6 at the inner corner), not yet through sign-off; trial with the memories moved: 7 after four iterations, all metal spacing at block edges (no final database); top_final_3 sign-off: 2,203 router violations, 758 shorts, 104 LVS shorts, 18 of 21 DRC items | top_final_4, top_final_6, top_final_3 sign-off | open |
| Static IR drop, slice | 0.8% at virus power | VDD 0.519%, VSS 0.551% at 82.0 mW (slice 0's 128-cycle window); 0.649% and 0.689% at 1.25 times | slice_final_8, sign-off `ir`, `runs/gre_slice_ir.png` | met |
| Static IR drop, top | 1.6% at virus power | VDD 8.52%, VSS 8.46% at the lumped slice terminals; with the slice pins split VDD 1.631%, VSS 1.464% | sign-off `ir`, `make own-ir-split` | open |
| Slice clocks | port skew 45.5 ps, clock slew 60 ps | every item passes | slice_final_8, sign-off `clocks` | met |
| Top clocks | as above | 101.0 ps at SS, 213.4 ps at TT | sign-off `clocks` | open |
| Flat timing across the hierarchy | setup and hold met at SS and FF | setup -434.1 ps at SS, hold -211.8 ps at FF | `make own-flat-timing` | open |
| Clock skew, flat | 100 ps | 400.1 ps at SS, 305.7 ps at FF | `make own-skew` | open |
| Netlist simulations | scan shift, memory BIST, reset | pass on slice_final_7 and top_final_4 netlists | `make sim-checks` | met |
| Ghost and pencil throughput (virus) | 7.9 points per cycle or more | 8.0 and 8.0 | bench `+test=virus` | met in RTL simulation |
| Pencil request to first beat | 7 cycles | 7, asserted on every request | bench `+test=pencil` | met in RTL simulation |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.79% | `make coverage` | met |
| Mutants | no survivor | none at either level | `make mutants` | met |
| Functional sign-off items | lock, design, bench pass | pass at both levels | `make bench` | met |

Open items, each with its figure in `signoff/pending`, are all at the
top: its routing at the inner corner, where the staging memories closed
M1 to M4 beside the corner until they were moved 12 um further out
(`runs/fifth_pass.rst` sections 5 to 7); its timing (ingress into the
write registers, staging pointers, slice outputs into the gather, the
first scan flip-flops, and the clock-gate enables after the clock
balance), which has had no repair on routed wires yet; the drop in the
staging channel and the ir check's lumped model of a slice (`make
own-ir-split` stands in with the slice pins split); flat timing and skew,
which wait for the top's next sign-off. The top is built on the routed
slice's LEF from its floorplan on (`TOP_ON_ROUTED_SLICE = 1`, the
default).

## Hand-off views

`make handoff SLICE_RUN=... TOP_RUN=...` writes the views below into
`build/handoff/<level>/` from the final databases in `build/`, with a
manifest of sizes and hashes (`build/handoff/MANIFEST.txt`), and reads
each mode's SDC back in OpenSTA (`readback.txt`). None of them is
committed. The slice's set was last built from `slice_final_8`
(`runs/fifth_pass.rst` section 4), and the top's from `top_final_3`
(`runs/handoff.rst`).

| View | Files | Source |
|---|---|---|
| GDS | `<level>.gds` | `6_final.gds` of the level |
| LEF | `gre_slice.lef`, `gre_top.lef` | the slice's routed abstract, on which the top was built; the top's abstract from its final database |
| Liberty | `<level>_SS.lib`, `_TT.lib`, `_FF.lib` | one corner a session |
| Netlist | `<level>.v` | `6_final.v` |
| SPEF | `<level>_SS.spef`, `_TT.spef`, `_FF.spef` | `6_final.spef` (the kit has one set of extraction rules) |
| SDC | `<level>_func.sdc`, `_scan_shift.sdc`, `_mbist.sdc` | written from the final timing session, standing alone |

The func and mbist read-backs give sign-off's figures within 0.5 ps.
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
| `make slice-final`, `make top-final` | Clock tree, global and detailed route, one ECO round on extracted wires at each level (`SLICE_ECO_ROUNDS`, `TOP_ECO_ROUNDS`), final database, netlist, SPEF and GDS of a level |
| `make slice-abstract` | LEF and one Liberty view per corner of the routed slice |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the own checks and the netlist simulations |
| `make own-checks`, `make own-checks-bad` | Flat timing and skew at SS and FF, slice utilization, channels, Vt mix, clock-tree cell drop and the top's drop with the slice pins split, and their damaged inputs |
| `make sim-checks`, `make sim-checks-bad` | Scan shift, memory BIST and four-state reset simulation of the final netlists, and their damaged netlists |
| `make halo-depth` | The halo run at queue depths 8 and 24 |
