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

<img src="runs/gre_slice_global_route.png" width="280" alt="Placed gre_slice with the overflow at global route in red">

The picture shows the placed slice: the eight banks in two rows of four
around two lane channels, the corridor between the rows, the logic band
along the port edge, the M6 straps, and in red the routing cells that
still overflow at global route.

## Status

The design is at its trial netlist: RTL, testbench and constraints are
complete, and both levels are placed. Nothing is signed off. The figures
below come from the flow and RTL of commit 2adcfec and the runs named in `runs/runs.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slice | 909 ps at SS with OCV, WNS no worse than -45 ps at placement | WNS +6.0 ps, TNS 0 | slice_sdfh_20 | met at placement |
| Core clock, top | as above | WNS +8.1 ps, TNS 0 | top_place_5 | met at placement |
| Cells per slice | about 20,000 (ceiling 40,000) | 31,649 | slice_sdfh_20 | over the plan, pending |
| Cells at the top | about 16,000 (ceiling 32,000) | 55,531 | top_place_5 | over the ceiling, pending |
| HALO_QUEUE_DEPTH | 8 to 24, nearest the planned size | 8 | `runs/sizes.rst` | chosen |
| Ghost throughput (virus) | 7.9 points per cycle or more | 8.0 | bench `+test=virus` | met in RTL simulation |
| Pencil throughput (virus) | 7.9 points per cycle or more | 8.0 | bench `+test=virus` | met in RTL simulation |
| Pencil request to first beat | 7 cycles | 7, asserted on every request | bench `+test=pencil` | met in RTL simulation |
| Slice utilization | 54% | 54.0% at floorplan, 55.4% placed | slice_sdfh_20 | met |
| Slice overflow at global route | 0 before detailed routing | 778 | slice_sdfh_20 | open |
| Top global route | 0 overflow before detailed routing | router stops (GRT-0229); 38,682 overflows with the notch open | top_place_4 | open |
| Static IR drop | 3% at 1.25 x virus power | not measured yet | | open |
| Functional sign-off items | lock, design, bench pass | pass at both levels | `make bench` | met |
| Mutants | no survivor | 0 of 50 at each level | `make mutants` | met |
| Constraints | `signoff run --early` PARTIAL | PARTIAL at both levels | `make early` | met |

Open items: the top's cell count and global route, the slice's remaining
overflow, and everything after placement (clock trees, routing, GDS,
power and IR, full sign-off). `doc/design_review.rst` lists the review
findings and their state, and `runs/` holds the record of each run that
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
