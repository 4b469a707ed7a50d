..
   ------------------------------------------------------------------
   thirteenth_pass.rst  top_final_17e signed off, drop at slice pins,
   clock cells at row ends, top_final_20
   ------------------------------------------------------------------

##########################################################################
Thirteenth pass: top_final_17e, drop at slice pins, top_final_20
##########################################################################

This record covers the runs after the twelfth pass. Figures are at SS
with 5% OCV and the 27 ps setup uncertainty unless a line says
otherwise. Flow stages ran on four threads, detailed routing and the
ECO's route on eight. The build caches of top_final_17e and top_grt_20
were still there.

1. Sign-off of top_final_17e
============================

top_final_17e is top_final_17's routed database with the ECO round of
commit b26c5e8 (twelfth pass, section 6). Sign-off ran on its final
database in a worktree at ef25000 (``signoff run signoff/gre_top.toml
--out build/signoff/gre_top -j 6 --record``, signoff 1.6d, 1 h 51 min,
beside a detailed route) and ends SIGNOFF FAIL with 25 checks passed.
The three failures are consistency items only: nothing fails any more
under the pending rows of ``routing``, ``drc`` and ``electrical``,
which are removed.

.. table:: Sign-off of top_final_17e against top_final_17

   ===========  ============================================  ==============================================
   Check        top_final_17                                  top_final_17e
   ===========  ============================================  ==============================================
   slack        pass: setup +2.1 ps at SS, hold +4.3 ps (FF)  pass: setup +2.8 ps at SS, hold +7.4 ps (FF)
   electrical   open: 18 pins over 320 ps at SS (370.3 ps)    pass
   drc          fail: one V4 spacing (u_staging/net37882)     pass
   routing      open: the V4 marker, one M2 spacing at the    pass
                notch corner (net28505)
   lvs          pass                                          pass
   clocks       open: port skew 61.2 ps, APB slew 163.9 ps    open: port skew 61.0 ps, APB slew 163.9 ps
   ir           open (tool): 5.80% / 6.15% at one node        open (tool): 5.80% / 6.15% at one node
   power        378.8 mW                                      378.8 mW
   ===========  ============================================  ==============================================

- The ECO's own route report still named the M2 spacing of
  ``net28505`` at (192.23, 192.50) um after its last marker pass, but
  the final layout has no M2 of that net there. A check of the router's
  rules on a 7 um box around the corner (``drt::check_drc -box``) finds
  no marker in top_final_17e's 5_3_eco and 6_final databases and the
  two M2 markers in top_final_17's. In top_final_17 the net ran an M2
  segment at y = 192.51 um to a V2 at x = 192.213 um, 27 nm from the
  notch's obstruction; the marker passes routed it down M3 at
  x = 192.033 um instead. Sign-off's ``routing`` passes.
- ``clocks`` is unchanged, since the tree is top_final_17's: port-register
  skew 61.0 ps at SS, 51.2 ps at TT and 45.5 ps at FF (796 of 3,028 over
  at SS, earliest ``u_ingress/u_net_port/skid_word[194]`` at 437.8 ps
  against a mean of 498.9 ps), and 163.9 ps of clock slew at TT on two
  pins of the APB reset synchronizer.
- ``slack`` passes in every mode and corner: setup +2.8 ps at SS in func
  (``fft_req_axis[1]`` to ``u_gather/read_index_q[26]``), +8.9 ps in
  mbist, hold +7.4 ps at FF (``u_slice_1/halo_data[29]`` to
  ``u_gather/halo_data_q[285]``). The summaries are in
  ``runs/timing_gre_top.rst``.
- Passed: lock, rebuilt, size, design, structure, rtl, equiv, coverage,
  bench, gatesim, mutants, grid, lvs, placement, crossings, parasitics,
  slack, corners, power, constrained, exceptions, sdc, levels, goals,
  and the consistency-free items of drc, routing and electrical.

2. Own checks on top_final_17e
==============================

The own checks ran in the same worktree on top_final_17e and
slice_final_8.

.. table:: Own checks on top_final_17e

   ======================  ======  ================================================================
   Check                   Result  Figure
   ======================  ======  ================================================================
   flat timing SS          FAIL    setup -70.2 ps, TNS -279.4 ps, 13 endpoints
   flat timing FF          PASS    setup +126.8 ps, hold +0.5 ps
   clock skew SS           FAIL    210.2 ps
   clock skew FF           FAIL    181.9 ps
   slice utilization       PASS    56.7% against 54% (-2/+6 points)
   channels                PASS    2 channels, 12.0 um
   Vt mix                  PASS    SLVT: top 1.93%, slice 0.66%, all 1.12%
   scan shift simulation   PASS    8 chains of each level
   memory BIST simulation  PASS    34 macros, March C- and a stuck cell each
   reset simulation        PASS    15 control outputs known after reset
   ======================  ======  ================================================================

The flat misses are those of top_final_17 (twelfth pass, section 3),
since the tree is the same. The drop checks follow in section 3.

3. Static drop at the slice pins
================================

The own clock-cell check reads the top's drop at each slice's supply
pins, and so does the top rail check ``make own-ir-split`` that stands
in for sign-off's ``ir``. Both leaned on one figure per slice, and this
pass found that figure too low.

What the tool does with a slice, measured on a small database built
from the kit's LEFs (``write_pg_spice`` decks and voltage files): PSM
gives each supply pin of an instance one node, ties it by 1 mOhm to the
centre of each shape of the pin, puts an equal share of the instance's
current on each pin whatever its size, and writes one row per pin. The
split check of the twelfth pass cut each of the slice's 21 M6 straps per
net into 20 pieces but kept them in one pin. That pin's node tied all
420 pieces of a slice together, so the check read the drop at one node
near the slice's centre, with the slice's current free to enter the
grid wherever it was easiest (VDD 1.396%, VSS 1.193% on top_final_17).
Sign-off's ``ir`` has one pin of 21 or 22 rectangles per net, so its
current enters the grid at the centres of the straps, along one line
through the slice's centre (5.80% and 6.15%).

The check now gives every piece a pin of its own, so that each piece
takes an equal share (a slice loaded evenly over its area) and reports
its own voltage, and it copies the slice's own M5 and M6 supply shapes
and V5 vias onto each slice as top wires, so that the straps meet below
M6 as they do in the slice. On the small case PSM reports every copied
shape connected, and a floating copied strap fails the check. The mesh
changes the worst pieces by less than 0.7 mV. On top_final_17's
database (9.2 GB, 558 s on two threads):

.. table:: Worst drop at the slice pins, top_final_17's grid (mV)

   =========  ===============  ======================  ==============================
   Net        Slice            One pin (twelfth pass)  A pin per piece, slice mesh
   =========  ===============  ======================  ==============================
   VDD        u_slice_0        8.80                    23.07 at (181.84, 457.74) um
   VDD        u_slice_1        6.21                    11.55
   VDD        u_slice_2        6.27                    13.50
   VDD        u_slice_3        6.61                    14.87
   VSS        u_slice_0        6.56                    13.92
   VSS        u_slice_1        6.24                    10.58
   VSS        u_slice_2        6.30                    15.50
   VSS        u_slice_3        7.52                    18.10 at (431.54, 3.81) um
   =========  ===============  ======================  ==============================

The worst VDD piece, 3.662% of 0.63 V, lies at slice 0's north-east
corner, between the north edge and the notch. The analysis of the bump
map put that corner 87.6 um from the nearest VDD pad (50 to 58 um for
the other slices' farthest points), with two VDD pads over slice 0
against five over slice 1. The worst VSS piece (2.872%) lies at slice
3's south-east corner, 79.8 um from a VSS pad, and the worst top cell
reads 15.38 mV (2.44%) at the die's south-east corner. Against the
1.6% of the top's rail share the top fails by this measure, whatever
the sign-off check's own fault, and the pending row of ``gre_top:ir``
no longer starts with 'tool:'. The even load is an assumption: the
slice's banks and cells do not draw evenly, and the rails and via
stacks below M5 are not modelled.

4. Clock cells at row ends
==========================

The same analysis traced the clock-cell drops over their limits to
rails that end in a stub beyond the last via stack to M5. In the
slice, the three bank clock buffers over 0.45% sit at the first site
of a row beside the west bank column, 1.73 um of rail from the first
stack (rail 1.85 mV of the worst cell's 3.27 mV); the 825 clock cells
within 1.35 um of a stack read at most 0.277%. At the top,
``wire31978`` stands at the end of a staging-channel row 1.8 to 2.0 um
past the last stacks, whose next M5 straps miss the row by 0.08 and
0.28 um.

``flow/clock_supply.tcl`` now moves every clock-tree cell whose centre
lies more than 1.35 um (``CLOCK_STACK_UM``, half the M5 pitch) along
either rail from a stack of that rail's net to the nearest site of its
row that has both, before the stage legalizes: after the tree in
``flow/cts.tcl`` at both levels, and after the balance at global route
at the top. Tried on existing databases, not yet in a built run:

.. table:: Clock-tree cells farther than 1.35 um from a via stack

   ===========================  =====  ==============  ============================
   Database                     Cells  Over 1.35 um    After the move and legalizing
   ===========================  =====  ==============  ============================
   slice_final_8, 4_cts         830    5 (worst 2.13)  0, largest displacement 0.6 um
   top_grt_20, 5_1_grt          2794   31 (worst 2.14) not legalized in the trial
   ===========================  =====  ==============  ============================

A limit of 1.0 um would have moved 249 of the slice's cells and 923 of
the top's, since the straps of a pair lie up to 1.35 um from a cell
between them.

5. M7 over the slices
=====================

The top's slices each had M7 straps at 10.8 um. The M7 pitch over a
slice is now set per slice in ``flow/pdn_top.tcl``: 2.7 um over slices
0 and 3, which stand farthest from their pads and carry almost no top
wire on M7 (1.1 um over slice 0 and 56.5 um over slice 3 in
top_final_17), and 5.4 um over slices 1 and 2 (15.4 mm and 3.7 mm). To
judge it, the supply wires of top_final_17's final database were
removed and the grid was built again by ``flow/pdn_top.tcl`` as
committed and as changed, on the same cells; the bump feed points came
out identical. The split check on both:

.. table:: Split check with the grid rebuilt on top_final_17's cells (mV)

   ==========  =========================  =========================
   Net         M7 at 10.8 um (committed)  M7 at 2.7 and 5.4 um
   ==========  =========================  =========================
   VDD slices  23.07 (u_slice_0)          18.14 (u_slice_0)
   VDD cells   9.58                       8.25
   VSS slices  18.10 (u_slice_3)          13.68 (u_slice_3)
   VSS cells   15.38                      12.64
   Verdict     3.662% / 2.872%            2.880% / 2.171%
   ==========  =========================  =========================

The rebuilt committed grid reads the same as the database's own grid.
The M7 change takes a fifth of the worst drop off but does not reach
1.6%.

The bump array stood against the west and south edges (x = 10.88 + 50i,
y = 25 + 50j um), 42.3 um from the east edge and 36 um from the north,
so that the far corners of slices 0 and 3 were 64 to 88 um from a pad of
their net. Three more grids were built the same way with the array
centred on the die box (rows at y = 30.58 + 50j, columns on an M9 pair
next to the centred position); each has 28 VDD and 28 VSS bumps with
252 feed points per net:

.. table:: Split check with the bump array centred (mV, worst piece)

   ==========  ====================  ====================  ====================
   Net         M7 2.7/5.4 um,        M7 2.7 um,            M7 2.7 um,
               x = 23.38 + 50i       x = 23.38 + 50i       x = 29.63 + 50i
   ==========  ====================  ====================  ====================
   VDD slices  13.78 (u_slice_0)     13.78 (u_slice_0)     12.84 (u_slice_0)
   VDD cells   7.35                  7.34                  7.10
   VSS slices  12.92 (u_slice_3)     12.85 (u_slice_3)     11.88 (u_slice_3)
   VSS cells   11.85                 11.78                 10.87
   Verdict     2.187% / 2.051%       2.187% / 2.040%       2.037% / 1.885%
   ==========  ====================  ====================  ====================

Centring takes the worst drop from 23.07 to about 13 mV, and M7 at
2.7 um over slices 1 and 2 as well brings their worst VDD pieces from
10.07 and 11.63 mV to 8.50 and 10.28 mV. The flow now builds the last
grid of the table (``flow/pdn_top.tcl`` rounds the centred column
position to the nearer M9 pair, which is x = 29.63 um), and
``signoff/gre_top.sources.toml`` holds its feed points; the old grid,
rebuilt the same way, wrote exactly the committed file of the old
array. Neither change is in a built top yet. The grid still misses the
1.6% share at slice 0's north-east corner (187.35, 457.74) um and slice
3's south-east corner (431.54, 3.81) um, and the VSS of the top's cells
at the die's south-east corner (1.725%). Those corners face the notch
and the die's east and south edges, and the checkerboard puts every
other pad there on the other rail.

6. top_final_20
===============

top_grt_20, the trial of the twelfth pass (top_final_17's placement and
tree, three clock relays by load cluster, the core clock balanced again
on global-route wires with 546 buffers, then the repair at global
route), was taken on at commit ef25000. Its tree database is byte for
byte top_final_17's, and the global-route stage reads no ECO setting,
so the build cache's stamps were brought to that commit's content and
the flow went on from the global route (``make top-final``).

- Detailed route: 4,170 s, peak 18.9 GB, four iterations, 8 violations
  left (two shorts, two metal spacings, four end-of-line rules).
- ECO round: the first attempt was killed by the kernel's
  out-of-memory handler 525 s in (16.7 GB), when a sign-off's ir check
  and a drop experiment ran beside it; the second ran for 3,143 s with
  a peak of 20.4 GB. On its first extraction the routed database read
  setup -37.2 ps (TNS -1,761.2 ps, 111 endpoints), hold -1.9 ps on 2
  endpoints and 6 slew pins. Sizing stepped up three slew drivers and
  swapped 159 cells to a faster Vt; repair put in 52 hold cells, all at
  their loads. The round's route ended with no violation, so no marker
  pass ran. Final extraction: setup +10.4 ps, hold +9.7 ps, 3 pins over
  the slew limit, on one net that a BUFx16f (``u_gather/wire35198``)
  drives 130 um to two halo-queue entries and a scan input. The ECO now
  puts a repeater on such a net (tried on this database: one
  BUFx12f halfway, no pin over the limit on the estimate).
- Final stage: 603 s, design area 67,448 um2.

.. table:: Own checks, top_final_17e against top_final_20

   ======================  ==============================  ==============================
   Check                   top_final_17e                   top_final_20
   ======================  ==============================  ==============================
   flat timing SS          -70.2 ps, 13 endpoints          -0.5 ps, 1 endpoint
   flat timing FF          +126.8 ps, hold +0.5 ps         +154.1 ps, hold +1.5 ps
   clock skew SS           210.2 ps                        106.0 ps
   clock skew FF           181.9 ps                        116.0 ps
   Vt mix                  top 1.93%, all 1.12%            top 1.73%, all 1.05%
   utilization, channels   pass                            pass
   ======================  ==============================  ==============================

The one flat miss left is a scan link timed in func mode,
``u_slice_2/write_spread_q[0]`` into ``u_slice_1/write_data_q[31]``.
The flat skew now comes from slice 3 alone at SS (its registers 623.1
to 681.2 ps, the top's earliest 575.3 ps), because the balance cannot
speed up the latest branch. At FF slices 2 and 3 arrive 45 to 65 ps
after slice 1: the balance works at SS, and the long wires to the
south arm's slices lose less of their delay at FF than the buffers
that pad the other branches.

Sign-off of top_final_20 (every check, ``-j 11 --record``, at ef25000) stopped after 4,384 s when the machine's
disk filled; the old build caches were removed. By then ``slack`` had
passed all 63 items and ``electrical`` failed on the three pins above
at SS, TT and FF (352.7 ps at SS). A run of ``clocks`` and ``ir`` alone
(``--only clocks,ir``, its own folder) then passed every item of
``clocks`` (24 of 25; the last is the consistency item of the pending
row that the worktree still held): port-register skew and clock slew
are met in every mode and corner, against 61.0 ps of skew and 163.9 ps
of APB clock slew in top_final_17e. Its ``ir`` item had not ended when
this record was written. A full sign-off of top_final_20 is still to
be run.
