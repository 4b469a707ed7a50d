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

<img src="runs/gre_top_routed.png" width="320" alt="Routed gre_top, metal layers M2 to M9">

The picture shows the routed top from its GDS: the L with the four
slices in the west and south arms, the elbow with the staging memories
at the inner corner, and the M8 and M9 mesh over all of it.

## Status

The RTL is frozen at commit 2df8ebb (`doc/plan.rst` section 11). Both
levels have been taken once from RTL to a routed database and GDS, and
`signoff run` has been run in full on each; the top's run had not
finished its timing, routing and DRC checks when this was written. Nothing is signed off: the
first pass leaves timing, routing and IR open at both levels. The
figures below come from the RTL of 2df8ebb and the flow of commit
b7abc34 (runs `slice_final_3` and `top_final_1` in `runs/runs.csv`), and
from the sign-off runs recorded in `runs/backend_first_pass.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slice | 909 ps at SS with 5% OCV, after routing | setup -281.6 ps, hold -80.4 ps at SS | slice_final_3, sign-off | open |
| Core clock, top | as above | setup -387.3 ps, TNS -259.9 ns (flow, early slice views) | top_final_1 | open |
| Cells per slice | about 20,000 (ceiling 40,000) | 31,649 | slice_final_3 | over the plan, pending |
| Cells at the top | about 16,000 (sign-off ceiling 48,000) | 51,693 without buffers and ties | sign-off `size` | over the ceiling, pending |
| Slice utilization | 54% | 57.3% routed | `make own-utilization` | met (within -2/+6 points) |
| Channels between slices | at most 12 um | 12.0 um | `make own-channels` | met |
| SLVT share | at most 28% | top 1.92%, slice 0.72%, total 1.12% | `make own-vt` | met |
| Slice global route | 0 overflow | 1,828 at the bank pins | slice_final_3 | open |
| Top global route | 0 overflow | 11,510, over slice 1 on M7 | top_final_1 | open |
| Detailed route | no violation | slice 181, top 1,564 | slice_final_3, top_final_1 | open |
| Static IR drop, slice | 0.8% at virus power | VDD 0.978%, VSS 0.968% | sign-off `ir` | open |
| Flat timing across the hierarchy | setup and hold met at SS and FF | setup -434.5 ps at SS, hold -116.6 ps at FF | `make own-flat-timing` | open |
| Clock skew, flat | 100 ps | 441.0 ps at SS, 352.1 ps at FF | `make own-skew` | open |
| Static IR drop, top | 1.6% at virus power | VDD 21.2%, VSS 18.4% | sign-off `ir` | open |
| Netlist simulations | scan shift, memory BIST, reset | pass on both final netlists | `make sim-checks` | met |
| Ghost and pencil throughput (virus) | 7.9 points per cycle or more | 8.0 and 8.0 | bench `+test=virus` | met in RTL simulation |
| Pencil request to first beat | 7 cycles | 7, asserted on every request | bench `+test=pencil` | met in RTL simulation |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.79% | `make coverage` | met |
| Mutants | no survivor | none at either level | `make mutants` | met |
| Functional sign-off items | lock, design, bench pass | pass at both levels | `make bench` | met |

Open items, each with its figure in `signoff/pending`: the top's routing
over slice 1 and its clock-gate enables, repair of the routed wires at
both levels, the slice's bank-edge shorts and drop, the top's cell count,
the top's gate-level runs (an assertion armed without reset), the top's
clock-domain crossings, which have no entries yet, and flat timing and
skew. The top's clock tree and routing ran on the slice's views
from its clock-tree stage, and the top has not been implemented on the
routed slice views yet. `runs/` holds the record of each run that
decided something.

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
| `make slice-final`, `make top-final` | Clock tree, global and detailed route, final database, netlist, SPEF and GDS of a level |
| `make slice-abstract` | LEF and one Liberty view per corner of the routed slice |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the own checks and the netlist simulations |
| `make own-checks`, `make own-checks-bad` | Flat timing and skew at SS and FF, slice utilization, channels, Vt mix and clock-tree cell drop, and their damaged inputs |
| `make sim-checks`, `make sim-checks-bad` | Scan shift, memory BIST and four-state reset simulation of the final netlists, and their damaged netlists |
| `make halo-depth` | The halo run at queue depths 8 and 24 |
