..
   ------------------------------------------------------------------
   top_floorplan.rst  Overflow over slice 1 and the top's new floorplan
   ------------------------------------------------------------------

###############################################
Top floorplan: the crossing of slice 1
###############################################

This record covers the global-route overflow of ``top_final_3`` over
slice 1, its cause, and the floorplan that replaced it. All runs used the
netlist and the slice's early views of ``top_final_3`` (the RTL has
changed since only in an assertion), SS at 909 ps and four threads.

1. Cause
========

``top_final_3`` ended its global route after the clock tree
(``5_1_grt.log``) with 11,242 overflows, 9,039 of them on M7, at an M7
use of 8.4%. The router's gcell data of that run (capacity and use per
layer, read from the database and compared with a run of the same grid
with no signal nets) shows where M7 went:

- Over every slice, the gcell rows that hold one of the slice's 21 M6
  strap pairs have all of their M7 tracks reserved (9 of 9 in a gcell),
  while the rows between them have none reserved apart from the top's
  own straps. The slice's abstract has an M6 obstruction over each strap
  pair (``RECT 1.08 1.449 111.24 2.121`` and 20 more).
- Over slice 1 the cut through a strap-pair row had 25 M7 tracks for 452
  wires, and the cut between two pairs 1,638 tracks for 351 wires (21%).
  Of the 8,514 vertical overflows over slice 1, 8,434 were on M7, in the
  3,709 gcells of those rows (capacity 0 in ``5_1_grt_congestion.rpt``).

The straps, the layer reserve and the channel were not the cause. In a
40 um test block the router reserved about half of M3 and M5 above M2
and M4 obstructions, and all of M7 above an M6 obstruction. The supply
pins alone, with the obstruction taken out of a copy of the abstract,
reserved no M7. The detailed route of ``top_final_3`` left 73 of its
2,194 violations over slice 1, so the detailed router lays M7 across the
slice without trouble.

With the M6 obstruction taken out of a copy of the abstract, the global
route of the same placements (scratch runs, not committed) gave the
totals below.

.. table:: Global route with and without the abstract's M6 obstruction

   ==========================  ===================  ==================
   Placement                   Abstract as written  No M6 obstruction
   ==========================  ===================  ==================
   ``top_final_3`` (old plan)  not run              749
   ``top_floorplan_1``         9,133                528
   ==========================  ===================  ==================

2. Fix
======

The router's model makes any crossing of a slice overflow, so the
floorplan keeps the buses off the slices. A first try
(``top_floorplan_1``) moved slice 0 to the north-west corner, over a
32 um channel. Its buses then ran east in the channel, but the placer
still laid 496 nets straight across slice 1 (buffers in the channel
driving gather registers in the elbow), and M7 kept 6,978 overflows.

``top_floorplan_2`` puts slice 0 in the north-east corner of the west
arm, against the notch, so that 645 of its 842 pins lie over the strip
along the notch. Slice 1 takes M7 straps at 10.8 um, like the other
slices. The APB and test pins stay on the north edge, now over open rows.

.. table:: Before and after

   ====================  ================  ==================  ==================
   Figure                ``top_final_3``   ``top_floorplan_1``  ``top_floorplan_2``
   ====================  ================  ==================  ==================
   Placed WNS (SS)       -17.6 ps          -1.7 ps             -11.1 ps
   Placed TNS (SS)       -18.1 ps          -1.7 ps             -20.2 ps
   Global route stage    after clock tree  before clock tree   before clock tree
   Overflow, total       11,242            9,133               3,801
   Overflow, M7          9,039             6,978               1,664
   Over slice 1 (vert.)  8,514             6,516               725
   Global-route WNS      not comparable    -189.7 ps           -171.5 ps
   ====================  ================  ==================  ==================

``make top-global-route`` of ``top_floorplan_2`` reports::

   M6             2256160        352318           15.62%             6 /  1 / 1020
   M7             3338069        215413            6.45%             1 / 11 / 1664
   Total         14298917       2691620           18.82%            25 / 27 / 3801

The remaining overflow lies over slice 1's east part (1,260, from the
buses of slice 0's 197 westmost pins and gather buffers laid across it),
over slice 2's pin rows (1,280), in the channel between the elbow and
slice 1 (168) and at the inner corner (259). The picture is
``gre_top_global_route.png``.

The worst path from slice 0 to the gather register, with global-route
parasitics, ends at ``u_gather/classify_enable_q`` from
``u_slice_0/result_clear_done``: arrival 742.0 ps with 210.9 ps at the
slice pin, so 531.1 ps on the top, slack +116.1 ps. The hop keeps its
cycle, so the 7-cycle pencil bound holds. Slice 1's worst is +144.0 ps.

``make top-check`` passes 10 of 10. Its slice rule now wants slice 0 in
the north-east corner and slice 1 at most 12 um above the elbow. Two
damaged copies in ``tests/cases/floorplan_faults_top`` (slice 0 back at
the west edge, slice 1 raised 2.7 um) each fail it.

3. Not checked
==============

- The clock tree, the global route after it, detailed routing and
  sign-off were not run on the new floorplan, and neither was the top's
  drop with the new M7 straps over slice 1.
- The global route stopped at 8 congestion iterations, as set in
  ``flow/flow.mk``.
- The best fix is an abstract without the M6 obstruction over the strap
  pairs, which belongs to the slice's flow and was not made.
- Section 9 of ``doc/plan.rst`` still says that slice 1 has straps at
  21.6 um for slice 0's buses.
