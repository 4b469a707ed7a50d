..
   ------------------------------------------------------------------
   README.rst  Run table, run records and layout pictures
   ------------------------------------------------------------------

Runs
====

``runs.csv`` has a row for each run that reached placement or global
route, with the stage reached, the setup slack (WNS and TNS) and hold
slack at SS with ideal clocks, the overflow at global route, the DRC
count, the design area that OpenROAD reports (cells and macros) and the
runtime of placement and global route. A stage with its global-route
slack in parentheses was timed with global-route parasitics. The rows of
runs made by the flow as committed are written by ``scripts/run_row.py``
from the level's build folder, and the earlier rows were typed from the
logs of their runs.

The records below describe each run that decided something.

.. table:: Run records

   ========================  ========================================================
   Record                    Content
   ========================  ========================================================
   slice_first_pass.rst      First synthesis and placement of the slice, the mapping
                             of the fold adder's carry
   sizes.rst                 Cell counts of both levels, HALO_QUEUE_DEPTH and the
                             scan flip-flop mapping
   slice_congestion.rst      Global route of the slice, the bank rows and the scan
                             enable
   top_first_pass.rst        Floorplan and placements of the top, and the paths fixed
                             in the RTL
   flow_checks.rst           The floorplan and scan check, and the stage checks, each
                             seen to fail
   backend_first_pass.rst    Clock trees, global and detailed routing, GDS and the
                             first full sign-off runs of both levels
   second_pass.rst           Crossings, clock-tree leaves, bank columns, the top's
                             grid, the ECO stage and the second sign-off runs
   top_floorplan.rst         Cause of the top's M7 overflow and the notch-corner
                             floorplan
   third_pass.rst            Slice closure runs, top floorplan review and clock
                             balance, power window
   handoff.rst               Hand-off views and their read-back
   fourth_pass.rst           Slice port paths and ECO hold cells, the top rebuilt on
                             the routed slice's LEF
   fifth_pass.rst            Rebuild from committed files, the slice signed off
                             (slice_final_8), the top on the signed-off slice
   sixth_pass.rst            Scan input of chain 0, the split-gate experiment, the
                             top's detailed route and ECO round (top_final_7 and
                             top_final_8), the GDS merge of a block
   seventh_pass.rst          Rebuild from committed files, clock-gate enables from
                             registers (review F6), the top's ECO and sign-off
   eighth_pass.rst           Write-gate wake, read-pointer copies and gated scan
                             outputs (top_final_11), its sign-off, the trial of
                             slot read-pointer copies, the hold-only ECO
   ninth_pass.rst            Repair on global-route wires before detailed
                             routing (top_final_12), the stopped ECO attempts on
                             global-route wires, the staging-channel strap trial
                             (top_place_13), the slice under the release bars,
                             top_final_12's sign-off
   tenth_pass.rst            Slew at the slice inputs, the sizing-only ECO round,
                             clock gates moved to their registers, net names in
                             the netlist, top_final_14 and its sign-off, the ir
                             check's model of a hardened block
   eleventh_pass.rst         Constant nets at the top, clock gates moved by name,
                             the staging channel's grid (top_final_15 to 17)
   twelfth_pass.rst          top_final_17 to sign-off, clock relays by cluster,
                             the clock balance on global-route wires, the ECO's
                             slew misses and markers
   thirteenth_pass.rst       top_final_17e signed off, drop at the slice pins,
                             clock cells at row ends, bumps and M7 over the
                             slices, top_final_20
   fourteenth_pass.rst       Ghost credit, APB reset, virus with open clock
                             gates and the BIST enable's timing; slice_final_9
                             and slice_final_10; the top's drop at the new virus
   fifteenth_pass.rst        top_final_21 on that RTL, its sign-off, own checks
                             and netlist simulations, the cause of the top's drop
   sixteenth_pass.rst        The scripted ECO on the final top (top_final_21e),
                             its sign-off, own checks, netlist simulations and
                             hand-off
   seventeenth_pass.rst      The whole sign-off runs of top_final_21e against the
                             pending file (SIGNOFF OPEN, ir open), the routing
                             check's two tilings, the recorded figures
   timing_gre_top.rst        Timing summary of the top's sign-off by mode and
                             corner, generated by ``scripts/timing_summary.py``
   timing_gre_slice.rst      Timing summary of the slice's sign-off by mode and
                             corner, generated by ``scripts/timing_summary.py``
   timing_flat.rst           Flat timing summary of the top with its slices (SS and
                             FF), generated by ``scripts/timing_summary.py``
   ========================  ========================================================

The pictures are drawn by ``flow/picture.tcl`` and ``flow/picture.py``:
``gre_slice_place.png`` and ``gre_top_place.png`` show the placed levels,
and ``gre_slice_global_route_first_pass.png`` and
``gre_top_global_route.png`` add the routing cells that overflow at global
route in red. The slice's picture is of the first pass, with two rows of
four banks; with the bank columns its global route has no overflow. The routed
pictures ``gre_slice_routed.png`` and ``gre_top_routed.png`` show the
metal layers of each level's GDS, drawn by ``scripts/gds_picture.py``,
and ``gre_top_routed_signal.png`` the top's layers M2 to M7 only, under
the M8 and M9 mesh. The top's two routed pictures are of top_final_21e
(sixteenth pass, drawn from its 6_1_eco.gds), and the slice's of
slice_final_10. ``gre_slice_ir.png`` and ``gre_top_ir.png`` map the
sign-off drop of each level, drawn by ``scripts/ir_map.py``, and
``gre_top_ir_split.png`` the top's drop with each slice loaded evenly
over its pin pieces (``make own-ir-split``, VDD left and VSS right, 0 to
2.313%, the slices drawn as their pieces). The ir map is of
top_final_21e (0 to 4.174%, the drop standing at the one node of each
slice and staging memory), the split map of top_final_21e (sixteenth pass, section
3) and the slice's of slice_final_10 (0 to 0.551%).
