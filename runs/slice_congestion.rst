..
   ------------------------------------------------------------------
   slice_congestion.rst  Global route of gre_slice and the bank rows
   ------------------------------------------------------------------

######################################
gre_slice: congestion at global route
######################################

1. First global route
=====================

The slice placed at HALO_QUEUE_DEPTH 8 (run ``slice_place_3``, WNS +7.3 ps
at SS) was taken through global route with ``flow/global_route.tcl``. The
router ended with 12,047 overflows, nearly all on the two lower layers::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        193562   147647      76.28%         7 /  2 / 7609
   M3        343122   272004      79.27%         2 /  4 / 2032
   M4        290241   130903      45.10%         4 /  2 / 1696
   M5        277516   105661      38.07%         1 /  3 / 710

``scripts/congestion_map.py`` sorts the overflow of the router's report
by kind and place. Of the 12,047, 8,876 were horizontal wires over routing
cells with no horizontal capacity at all, which lie over the banks.

2. Cause
========

The banks obstruct M1 to M4, and the slice routes signals on M2 to M5 only,
so over a bank the two horizontal layers (M2 and M4) are closed. The
placer had filled the strips beside the banks (west of lane 0's first
bank, between the two lane pairs and east of the last bank) with cells,
and put logic that is shared by the lanes in both lane channels. Every net
between a strip or a channel and the next one has to cross a bank
horizontally, which it cannot, or to detour through the logic band below
the banks. The nets in the overflow cells were mostly fold and transpose
nets and their repair buffers, the bank write addresses and the MBIST
controller's nets.

3. Fixes
========

Three changes were made, each judged at global route:

- The rows within the bank rows are cut everywhere outside the two lane
  channels (``cut_rows_between`` in ``flow/floorplan_slice.tcl``), so no
  cell sits beside a bank and the strips carry only vertical wires to the
  logic band. A placement blockage was tried first, but the detailed
  placer then found the row-end cells inside it (DPL-0004), so the rows
  themselves are cut.
- The placer is routability-driven, and its target density is 0.1 above
  the cells' share of the free rows instead of 0.2.
- The two bank rows are set apart by a horizontal corridor with no cells,
  which the nets between the lane channels use to cross.

.. table:: Slice at global route (HALO_QUEUE_DEPTH 8, registers as DFFHQN)

   ================  ============  ===========  ============  ============  =============
   Run               Bank rows     Row gap      WNS placed    Overflow      WNS at global
                                   (um)         (ps)                        route (ps)
   ================  ============  ===========  ============  ============  =============
   slice_place_3     open          0.54         +7.3          12,047        not reported
   slice_strips      cut           0.54         +7.6          2,314         -1,517.5
   slice_gap_8       cut           8.1          +11.7         2,233         -575.0
   slice_gap_13      cut           13.5         +9.7          1,188         -183.4
   ================  ============  ===========  ============  ============  =============

The corridor of 13.5 um halved the overflow and took most of the detours
out of the timing at global route. What remains lies over the two inner
banks (lane 0's set 1 bank and lane 1's set 0 bank) and in the corridor
above them, where all the traffic between the two channels crosses.

4. Scan flip-flops and the scan enable
======================================

The first placement with every register mapped to SDFHx1 (``sizes.rst``)
ended at a WNS of -688.6 ps. The worst paths ran through a NOR2 whose
input slew was 36 ns::

   ------- input_net_transition = 36124.66
   Cell: NOR2x1_ASAP7_75t_SL
   Slew = 8859.58

That input was ``test_scan_en``, which loads all 5,223 scan flip-flops and
a few gates. It is constant under case analysis, and ``repair_design``
leaves a constant net alone, while the timer still propagates the slew of
the unbuffered net into the gates that it feeds. ``flow/place.tcl`` now
lifts the case analysis of the three test controls while
``repair_design`` runs and sets it again for ``repair_timing``. The
repaired scan enable is a chain of buffers about 40 deep, which is
timed in scan shift at 10 ns but is not a balanced tree.

5. Corridor width with scan flip-flops
======================================

With the SDFHx1 netlist and the scan enable repaired, the corridor was
measured again at 13.5 um and at 20 um (``slice_gap_20``, with the gap
set from the environment). The wider corridor cut the overflow by a
further 27%, and the flow now sets the bank rows 20 um apart
(``slice_sdfh_20``, the flow as committed). Its placement was the same,
byte for byte, at four and at six threads. The global-route slack of the
two 20 um runs differs by 150 ps, which shows how much of it comes from
the detours of a few nets rather than from the placement.

.. table:: Slice at global route with SDFHx1 (31,649 cells)

   ================  ===========  ============  ============  =============
   Run               Row gap      WNS placed    Overflow      WNS at global
                     (um)         (ps)                        route (ps)
   ================  ===========  ============  ============  =============
   slice_sdfh_13     13.5         +9.0          1,082         -536.8
   slice_gap_20      20.0         +6.0          785           -171.9
   slice_sdfh_20     20.0         +6.0          778           -325.5
   ================  ===========  ============  ============  =============

The remaining overflow lies over the two inner banks and in the corridor
between them, as the picture ``gre_slice_global_route_first_pass.png`` shows in red.
The lane channels hold about 4,000 um2 of rows against 2,100 um2 in the
logic band, so much of the transpose and unfold logic, whose nets run
between the lanes, is placed in the channels and crosses there.

4. Not done
===========

The flow does not repair timing after global route yet, so the slack at
global route includes every detour as routed. Detailed routing was not
started, since the overflow is not zero. Two causes are left for the next
pass: transpose and unfold logic in the lane channels, which region
constraints could keep in the logic band, and the traffic over the inner
banks, which a wider corridor or a different split of the lanes between
the channels could take.
