..
   ------------------------------------------------------------------
   flow_checks.rst  Flow and floorplan checks seen to fail
   ------------------------------------------------------------------

###############################
Flow and floorplan checks
###############################

1. Floorplan check
==================

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan
and scan targets: placement, utilization, macro keep-outs, routing
layers, pin sides, bank orientation and channels, the eight scan chains
traced from ``test_scan_out`` back to ``test_scan_in`` through every SDFHx1,
the scan enable and test enable of every scan flip-flop and clock gate,
and the supply pins. ``tests/cases/check_floorplan_bad.sh`` runs it on the
placed slice and on five damaged copies, each made by a script in
``tests/cases/floorplan_faults``, and passes only if the clean database
passes and each copy fails on its own item. ``make check`` runs both, and
CI runs ``make check``. The bank item follows the bank columns of the
second pass (``runs/second_pass.rst``): each bank's pin edge in line with
its lane's channel, lanes 0 and 2 in the west channel, and each column
stacked down from the north edge. On the placed slice of run
``slice_final_4``::

   pass  every instance placed              0 unplaced
   pass  utilization near 54%               55.3% of 12135.2 um2
   pass  rows clear of macro halos          0 rows within 2.0 um
   pass  macros fixed inside the core
   pass  signal routing layers              M2 to M5, expected M2 to M5
   pass  slice pins on M5, south edge       842 pins, 0 wrong
   pass  banks face their lane channels
   pass  eight scan chains                  lengths 653/654/652/665/648/647/644/660, 5223 scan flip-flops, 0 outside the chains
   pass  scan enable, clock gates, registers 0 wrong
   pass  supply pins connected              0 open

and on the damaged copies::

   pass  clean database passes
   pass  bank_unmirrored is caught: FAIL  banks face their lane channels     {channel 1: pin edges not in line} {column at 87.8 um 34.2 um from the north edge} {column at 96.2 um not stacked}
   pass  layers_too_high is caught: FAIL  signal routing layers              M2 to M6, expected M2 to M5
   pass  pin_off_edge is caught: FAIL  slice pins on M5, south edge       842 pins, 1 wrong {write_valid M4 west}
   pass  scan_enable_moved is caught: FAIL  scan enable, clock gates, registers 1 wrong {config_q\[0\]$_DFF_P_ SE from port test_mode}
   pass  scan_input_open is caught: FAIL  eight scan chains                  ... {chain 3 open at input2422}

On the placed top of run ``top_place_4`` the check traces every chain
through the top's segment and all four slices::

   pass  outline is an L                    inner corner at 153.36 um
   pass  top pins on their edges            1692 pins, 0 wrong
   pass  slices R0 in the west arm, MX in the south
   pass  eight scan chains                  lengths 1718/1631/1613/1700/1616/1759/1793/1775, 13605 scan flip-flops, 0 outside the chains
   pass  scan enable, clock gates, registers 0 wrong
   10 passed, 0 failed

The netlist's chains agree with the RTL: the top segment and four slice
segments of each chain add up to the length that the scan run of the
testbench measures (chain 0: 1,718 + 4 x 653 = 4,330).

The first version of the check stopped its trace of the scan enable after
40 buffers, and so failed on the clean database, whose scan enable is a
chain of about 40 buffers. The trace now follows up to 500. Its first run
on the top stopped with a Tcl error in the channel measure, which counts
as a failure, and was corrected.

2. Stage checks
===============

Each stage stops on the faults listed below. Each was provoked once on the
slice, with the inputs named in the table, and the stage stopped with exit
status 1.

.. table:: Faults that stop a stage

   ==========================  ====================================  ================================================
   Fault                       Input                                 Message
   ==========================  ====================================  ================================================
   Constraint matches nothing  SDC with a false path from            constraint matches nothing: get_ports
                               ``write_vaild``                       write_vaild
   Unconstrained endpoint      SDC without output delays             Warning: There are 543 unconstrained endpoints,
                                                                     then: constraint check failed
   Illegal macro placement     Floorplan with bank s1_l0 moved onto  u_transpose/u_bank_s0_l0/u_macro overlaps
                               bank s0_l0                            u_transpose/u_bank_s1_l0/u_macro
   Unconnected supply          Top grid whose edge rows lay outside  PSM-0039 Unconnected instance ... then
                               the die                               check_power_grid failed
   ==========================  ====================================  ================================================

The last one was met by accident in the top's first grid, where the core
reached the die edge and the outermost rails had no via. The core now
keeps four rows from every edge.
