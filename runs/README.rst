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
the M8 and M9 mesh. ``gre_slice_ir.png`` and ``gre_top_ir.png`` map the
sign-off drop of each level, drawn by ``scripts/ir_map.py``.
