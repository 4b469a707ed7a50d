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
(`runs/ninth_pass.rst` section 5).

The top `gre_top` is not signed off. Its last sign-off is of
`top_final_12` (RTL of commit bc77922, flow of commit 5193e62, sign-off
at commit 357901b), the first top built with repair on global-route
wires before detailed routing (`flow/grt_repair.tcl`). Its sign-off,
with every check, ends SIGNOFF FAIL with 25 checks passed, among them
LVS, DRC, macros and levels. The one failed check is `clocks`, on its
pending row alone, since clock slew and port skew now pass (the row is
removed). It is open on slack, slew, IR and seven router markers
(`runs/ninth_pass.rst` section 8). The repair took the top's worst setup on extracted wires from -87.5 ps
(top_final_11) to -18.2 ps, hold from -25.2 ps to -15.0 ps at FF, and
the slew misses from 291 pins to 20 (`runs/ninth_pass.rst` sections 3
and 6). The figures below are from the runs they name.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slice | 909 ps at SS with 5% OCV, after routing | setup +8.5 ps at SS, hold +7.4 ps at FF, all modes | slice_final_8, sign-off at db5e328 | met |
| Core clock, top | as above | setup -18.2 ps at SS (13 endpoints, write data behind the ingress grants), hold -15.0 ps at FF (14 endpoints, `fft_req_pair[2]` into `u_gather/read_index_q[16]`), no ECO round | top_final_12, sign-off | open |
| Cells per slice | about 20,000 (ceiling 40,000) | 29,265 without buffers and ties, 35,033 placed | sign-off `size` | over the plan, pending |
| Cells at the top | about 56,000 (ceiling 112,000) | 58,506 synthesized (RTL of bc77922) | sign-off `size` on top_final_12 | met |
| Slice utilization | 54% | 56.7% routed | slice_final_8, `make own-utilization` | met (within -2/+6 points) |
| Channels between slices | at most 12 um | 12.0 um | `make own-channels` | met |
| SLVT share | at most 28% | top 1.26%, slice 0.66%, total 0.88% | top_final_12, `make own-vt` | met |
| Slice global route | 0 overflow | 0 | slice_final_8 | met |
| Slice detailed route | no violation | 0, sign-off routing and LVS clean, DRC pass | slice_final_8, sign-off | met |
| Top global route | 0 overflow | 0 after the clock tree and after the repair at global route | top_final_12 | met in the flow |
| Top detailed route | no violation | 9 after five iterations; sign-off routing reads 7 markers (spacing on M2 to M5, one V5 cut, one M3 end-of-line); LVS clean; `drc` passes its judged rules | top_final_12, sign-off | open |
| Static IR drop, slice | 0.8% at virus power | VDD 0.519%, VSS 0.551% at 82.0 mW (slice 0's 128-cycle window); 0.649% and 0.689% at 1.25 times | slice_final_8, sign-off `ir`, `runs/gre_slice_ir.png` | met |
| Static IR drop, top | 1.6% at virus power | VDD 5.80%, VSS 6.16% at u_slice_3's terminals (sign-off `ir`, each slice fed at one point); VDD 1.951%, VSS 2.595% in the staging channel with the slice pins split (`make own-ir-split`) | top_final_12, `runs/gre_top_ir.png` | open |
| Slice clocks | port skew 45.5 ps, clock slew 60 ps | every item passes | slice_final_8, sign-off `clocks` | met |
| Top clocks | as above | clock slew and port-register skew pass (clock relays on the APB register leaves) | top_final_12, sign-off `clocks` | met |
| Flat timing across the hierarchy | setup and hold met at SS and FF | setup -94.3 ps at SS (a scan link between slices), hold -15.5 ps at FF | top_final_12, `make own-flat-timing` | open |
| Clock skew, flat | 100 ps | 117.8 ps at SS, 100.0 ps at FF | top_final_12, `make own-skew` | open |
| Clock-tree cell drop | slice 0.5%, top 1.1% (2% in all at 1.25 times) | slice 0.519% at a bank clock buffer; top 1.921% (VDD, clkbuf_1_1_0_core_clk) and 2.563% (VSS, wire32077) in the staging channel; 5 cells over | top_final_12 and slice_final_8, `make own-clock-drop` | open |
| Netlist simulations | scan shift, memory BIST, reset | pass on the slice_final_8 and top_final_12 netlists (8 chains each, 34 macros, 15 control outputs) | `make sim-checks` | met |
| Ghost and pencil throughput (virus) | 7.9 points per cycle or more | 8.0 and 8.0 | bench `+test=virus` | met in RTL simulation |
| Pencil request to first beat | 7 cycles | 7, asserted on every request | bench `+test=pencil` | met in RTL simulation |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.79% | `make coverage` | met |
| Mutants | no survivor | none at either level | `make mutants` | met |
| Functional sign-off items | lock, design, bench pass | pass at both levels | `make bench` | met |

Open items, each with its figure in `signoff/pending`, are all at the
top: setup into the write registers' data behind the ingress grants
(-18.2 ps), hold at FF (-15.0 ps), 20 slew misses (8 of them the scan output buffers, whose drivers stand 360 to 400 um away), seven router markers, the drop at the
slice terminals (5.8%, where the ir check feeds each slice at one point)
and, with split pins, in the staging channel (2.6%), which has no M7
strap, clock-tree cell drop, flat timing (a scan link between slices at
-94.3 ps) and flat skew. No ECO round is in the signed-off database: an
ECO on extracted wires loses setup on the nets that it makes, and one on
global-route wires cannot run on a routed database (`runs/ninth_pass.rst`
sections 1 and 2). Branch `f9`, not on main, carries the next changes:
an M7 strap pair in the staging channel, copies of the slot read
pointer, repeaters to the scan output buffers and wider repair margins;
its trial through global route is `top_place_13` (section 4). The top is
built on the routed slice's LEF from its floorplan on
(`TOP_ON_ROUTED_SLICE = 1`, the default). Release 1.0 has not been made:
the slice passes the release bars, the top has open items, and
`make signoff` has not been run from a clean checkout.

## Hand-off views

`make handoff SLICE_RUN=... TOP_RUN=...` writes the views below into
`build/handoff/<level>/` from the final databases in `build/`, with a
manifest of sizes and hashes (`build/handoff/MANIFEST.txt`), and reads
each mode's SDC back in OpenSTA (`readback.txt`). None of them is
committed. Both levels' sets were last built from `slice_final_8` and
`top_final_12` (`runs/handoff.rst` section 5).

| View | Files | Source |
|---|---|---|
| GDS | `<level>.gds` | `6_final.gds` of the level |
| LEF | `gre_slice.lef`, `gre_top.lef` | the slice's routed abstract, on which the top was built; the top's abstract from its final database |
| Liberty | `<level>_SS.lib`, `_TT.lib`, `_FF.lib` | one corner a session |
| Netlist | `<level>.v` | `6_final.v` |
| SPEF | `<level>_SS.spef`, `_TT.spef`, `_FF.spef` | `6_final.spef` (the kit has one set of extraction rules) |
| SDC | `<level>_func.sdc`, `_scan_shift.sdc`, `_mbist.sdc` | written from the final timing session, standing alone |

The func and mbist read-backs give sign-off's figures within 0.5 ps (top_final_12: setup -18.2 ps, hold -15.1 ps at FF).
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
| `make slice-final`, `make top-final` | Clock tree, global route (at the top with repair on global-route wires, `TOP_GRT_REPAIR`), detailed route, an ECO round on extracted wires (`SLICE_ECO_ROUNDS` 1, `TOP_ECO_ROUNDS` 0), final database, netlist, SPEF and GDS of a level |
| `make slice-abstract` | LEF and one Liberty view per corner of the routed slice |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the own checks and the netlist simulations |
| `make own-checks`, `make own-checks-bad` | Flat timing and skew at SS and FF, slice utilization, channels, Vt mix, clock-tree cell drop and the top's drop with the slice pins split, and their damaged inputs |
| `make sim-checks`, `make sim-checks-bad` | Scan shift, memory BIST and four-state reset simulation of the final netlists, and their damaged netlists |
| `make halo-depth` | The halo run at queue depths 8 and 24 |
