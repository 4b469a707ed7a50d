..
   ------------------------------------------------------------------
   fifteenth_pass.rst  top_final_21 on the RTL of the fourteenth pass
   ------------------------------------------------------------------

##########################################################################
Fifteenth pass: top_final_21
##########################################################################

This record covers the top built on the RTL of the fourteenth pass and
on slice_final_10, its sign-off, the project's own checks and the
netlist simulations. Figures are at SS with 5% OCV and the 27 ps setup
uncertainty unless a line says otherwise. The top's detailed route and
ECO ran on twelve threads, its other stages on four.

1. Build
========

The global route of top_grt_21 (fourteenth pass, section 5) had no
overflow. The detailed route took 70 minutes and left 18 markers for
the ECO round. On the route's extraction the ECO read setup -18.4 ps on
2 endpoints, hold -12.4 ps on 316 and 15 pins over the slew limit. It
added 482 cells, 461 of them hold cells, and resized 34.

The ECO's estimate after repair read setup +11.1 ps, and its routed
extraction -118.2 ps on 380 endpoints (TNS -24.1 ns). Every worst path
runs from ``fft_pencil_ready`` through ``u_gather/hold38356``, an
HB4xp67 that hold repair put on the input buffer's net and the flow
then placed at its loads in the gather. The input wire ends there with
a 280 ps slew, which the estimate could not see, because the new net had
no wire yet.

.. code-block:: text

   Pin                                          Slew    Delay   Time
   input28383/Y (BUFx3_ASAP7_75t_SL)            76.03   26.26   894.54 v
   u_gather/hold38356/A (HB4xp67_ASAP7_75t_R)  279.61   92.72   987.26 v
   u_gather/hold38356/Y (HB4xp67_ASAP7_75t_R)   47.33  199.95  1187.20 v
   ...
   slack (VIOLATED)                                             -118.15

The final stage's threshold swaps on the ECO's extraction changed 221
cells, the hold cell among them, and read setup +15.8 ps and hold
+8.4 ps before the swapped cells' nets were routed again.

.. table:: top_final_21 by stage (flow extraction, setup at SS, hold at FF)

   ==========================  ==========  ========  ====================
   Stage                       Setup       Hold      Route
   ==========================  ==========  ========  ====================
   Detailed route              -18.4 ps    -12.4 ps  18 markers, 70 min
   ECO, repaired estimate      +11.1 ps    +5.3 ps
   ECO, routed                 -118.2 ps   +8.4 ps   20 markers, 100 min
   Threshold swaps, estimate   +15.8 ps    +8.4 ps
   Final, routed               +13.4 ps    +8.5 ps   7 markers, 51 min
   ==========================  ==========  ========  ====================

The final route left seven markers in four places. Three lie at the
notch's corner (192.24, 192.24) um, where an M2, an M4 and an M6 wire of
the gather and the ingress come within spacing of the notch's
obstruction, and one is at ``u_slice_2``'s pin ``result_data[657]`` on
M5. Two pins stay over the slew limit, the D inputs of
``u_staging/even_data_q[92]`` and ``odd_data_q[92]`` (325.3 ps against
320 ps, 354.3 ps before the ECO).

The final stage stopped at ``write_verilog`` after it had written the
database and the DEF. Its script had been edited and restored while
the stage ran, and OpenROAD reads a script as it runs it, so the
command it read was garbled. The steps after the DEF (netlist,
extraction, SPEF and reports) were run again on the written database
with the same commands, and ``make top-final`` then wrote the GDS. The
committed script is the one that the stage started with.

2. Sign-off
===========

Sign-off 1.6d ran twice on top_final_21: the groups slack, clocks,
electrical, power, ir and routing alone, and the whole configuration.

.. table:: Sign-off of top_final_21

   ===========  =======  ================================================
   Check        Result   Figure
   ===========  =======  ================================================
   slack        FAIL     setup -13.1 ps at SS in func and mbist on 32
                         endpoints, all from ``fft_pencil_ready`` through
                         ``u_gather/hold38356`` (now BUFx4_ASAP7_75t_SL,
                         163.5 ps) into ``u_gather/u_pencil_out``; hold
                         met in every mode and corner
   electrical   FAIL     2 pins over the 320 ps slew limit in each mode
                         (``u_staging/even_data_q[92]`` and
                         ``odd_data_q[92]``, 325.3 ps)
   power        PASS     457.4 mW at the virus, summed from its
                         instance file with the added slice and memory
                         power as the split check reads it (four slices
                         at 93.1 mW, staging memories 22.4 mW, top cells
                         62.6 mW)
   drc          PASS     whole run
   lvs          PASS     whole run
   crossings    PASS     whole run
   ir           running  the check's model, which hangs each slice on one
                         node, reads VDD 3.89% at ``u_slice_1``'s node and
                         VSS 4.17%; the split check of section 3 stands in
   clocks       running
   routing      running  the flow's router left 7 markers (section 1)
   ===========  =======  ================================================

Of the whole run, 23 checks had passed when this record was written:
lock, rebuilt, size, design, structure, equiv, rtl, bench, coverage,
gatesim, placement, mutants, grid, drc, lvs, macros, crossings, power,
parasitics, corners, exceptions, constrained and sdc. Clocks, ir,
routing, antenna, levels, goals, faults, record and frozen were still
running, so the run's verdict is not known here, and it is FAIL at least
for slack and electrical.

3. Own checks and netlist simulations
=====================================

.. table:: Own checks on top_final_21 and slice_final_10

   ========================  =======  ==========================================
   Check                     Result   Figure
   ========================  =======  ==========================================
   Flat timing, SS           FAIL     setup -3.7 ps on 4 endpoints (TNS -8.4 ps),
                                      the ``fft_pencil_ready`` paths of section 2
   Flat timing, FF           PASS     setup +138.7 ps, hold +6.6 ps
   Flat skew, SS             FAIL     136.6 ps over 35,094 registers (late
                                      arrivals 512.9 to 649.5 ps, from
                                      ``u_slice_2`` to the gather's halo entries)
   Flat skew, FF             PASS     84.3 ps
   Slice utilization         PASS     56.6% (6,862.6 of 12,135.2 um2)
   Channels                  PASS     2 channels, at most 12.0 um
   SLVT share                PASS     top 2.06%, slice 0.91%, together 1.33%
   Top drop, split pins      FAIL     VDD 2.313% at ``u_slice_0``'s north-east
                                      corner (187.35, 457.74) um, VSS 2.141% at
                                      ``u_slice_3``'s south-east corner
                                      (431.54, 3.81) um, against 1.6%
   Clock-tree cell drop      FAIL     slice 0.551% (VDD) and 0.506% (VSS) at
                                      a bank clock buffer against 0.5%; top
                                      VDD 1.091%, VSS 1.172% at
                                      ``clock_balance_buffer_16632197`` against
                                      1.1%; flat 2.864% and 2.646% against 1.6%
   ========================  =======  ==========================================

The netlist simulations passed on the final netlists of slice_final_10
and top_final_21: every scan chain of both levels shifts the pattern at
the scan map's lengths (5,240 registers in the slice, 35,139 at the
top), March C- passes on all 34 memories and a stuck cell in each is
flagged, and the 15 control outputs are known after reset with zero
and with unknown data. The three benches now share one port list
(``scripts/sim_harness.svh``); on the placed top's netlist they printed
the same tables and verdicts before and after that change.

4. The top's drop
=================

The split check on the routed top, now with the top's own power from
sign-off, reads what the fourteenth pass estimated on the placed top
with an assumed 60 mW: VDD 2.313% and VSS 2.141% against the top's
1.6%. The drop is set by the virus power and by where the slices sit.
Sign-off's virus power is 457.4 mW, about twice the plan's 200 to
250 mW, and its memories draw 299 mW against the plan's 96 mW, because
each bank's Liberty power (6.1 mW at one access a cycle) comes on top of
the 2.5 mW that the limits add. The slices draw 7.4 W/mm2, more than
twice the L's average of 3.3 W/mm2, and lie against the die's north and south edges,
whose frozen outline leaves their outer corners 27 um beyond the
outermost bump rows. Static drop scales with current, so the committed
grid would read about 1.27% at the plan's 250 mW.

Three grids have now missed 1.6% at this power: the committed one, the
bump nets swapped (2.112%) and M8 and M9 at their 2.0 um maximum width on
a 5.0 um pitch (2.028%), the last two on the placed top (fourteenth
pass, section 4). The item stays pending with 2.313% as measured on the
routed top.

5. Not run
==========

Top picture and sign-off figures are of top_final_21; the README names
the commit. No ECO has been run on top_final_21 for the slack, slew and
marker misses above. The hand-off views and the release have not been
made at this RTL.
