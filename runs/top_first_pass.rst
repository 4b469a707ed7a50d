..
   ------------------------------------------------------------------
   top_first_pass.rst  First floorplans and placements of gre_top
   ------------------------------------------------------------------

###################################
gre_top: first placements at SS
###################################

1. Floorplan
============

``flow/floorplan_top.tcl`` builds the L from the slice abstract and the
top's synthesized area. The elbow is a square that its cells and the two
staging memories fill to 60%, which came to 153.36 um with the SDFHx1
netlist (57,076 cells, 8,507 um2) and 162 um before it. The slices stand
R0 in the west arm and MX in the south arm with 12 um channels, the notch
is blocked for cells and on every routing layer, and the staging memories
sit at the inner corner. The outline is 414.29 x 422.28 um.

2. Paths fixed in the RTL
=========================

The first placement (``top_place_1``, registers as DFFHQN) started timing
repair at -383 ps. All of its worst paths began at ``net_halo_ready``,
which arrives 460 ps into the cycle and chose the slice whose halo entry
was loaded into the 266-bit output register::

   Startpoint: net_halo_ready (input port clocked by core_clk)
   Endpoint: u_gather/u_halo_out/entry[101]$_DFF_P_
     460.00  460.00 v input external delay
     ...
   -383.13   slack (VIOLATED)

The slice is now picked from the entries that hold a group alone, and the
ready input only enables the load. The pencil output register had the
same shape with ``fft_pencil_ready`` choosing between the credit buffer
and the gathered beat, and now chooses by the buffer's count alone.

The second placement (``top_place_2``) ended at -243.1 ps. Its worst
paths ran from the core reset synchronizer through the reset tree of the
whole core to the gates in front of the handshake outputs::

   Startpoint: u_core_reset_sync/stage_second$_DFF_PN0_
   Endpoint: net_ghost_ready (output port clocked by core_clk)
   -243.09   slack (VIOLATED)

Each pin edge (west, south and notch) now has its own reset synchronizer
for these gates. A copy can release one cycle apart from the core reset,
and every gated output is then still low, because the streams stay not
ready and empty through the 128-cycle clear that follows a reset. The
bench passes with both changes (``signoff run --only lock,design,bench``
at both levels).

3. Placements
=============

.. table:: Placements of gre_top at SS (ideal clocks)

   ===========  =======================================  ============  =============  ==========
   Run          Netlist and placement                    WNS (ps)      TNS (ps)       Hold (ps)
   ===========  =======================================  ============  =============  ==========
   top_place_1  DFFHQN, timing-driven, density +0.2      -383 (start)  stopped        not read
   top_place_2  DFFHQN, RTL fixes above                  -243.1        -6,171.4       +28.8
   top_place_3  SDFHx1, timing and routability, +0.1     -142.4        -236,325.2     +12.9
   top_place_4  SDFHx1, timing-driven, +0.2                 -148.8        -54,547.3      +12.9
   ===========  =======================================  ============  =============  ==========

The top is sparse (38% of its core), and the routability-driven spreading
of ``top_place_3`` lengthened the wires of its wide multiplexers. Placement
at the top is therefore timing-driven only, with the target density 0.2
above the cells' share of the rows (``top_place_4``, the flow as
committed). That cut the TNS by a factor of four, while the WNS stayed at
-148.8 ps, 104 ps short of the target of -45 ps. Of the 400 worst
endpoints, 279 are data registers of the slice write channels::

   Startpoint: u_gather/settle_count[0]$_DFFE_PP_
   Endpoint: u_ingress/g_write[0].data_q[1]$_DFF_P_
      60.12   60.12 ^ u_gather/settle_count[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     274.36  v u_gather/_33802_/Y (NOR3x2_ASAP7_75t_SL)      engine state decode
     524.48  v u_ingress/place17176/Y (BUFx4f_ASAP7_75t_SL)   request qualifiers
     609.56  v u_ingress/_5016_/Y (AOI22x1_ASAP7_75t_SL)      slice grant
     841.63  v u_ingress/rebuffer29085/Y (BUFx3_ASAP7_75t_SL) select tree
     996.85  v u_ingress/place16171/Y (BUFx6f_ASAP7_75t_SL)
    -148.85   slack (VIOLATED)

The engine state that gre_gather decodes from its settle counter and set
phases reaches the request qualifiers of gre_ingress, the per-slice round
robin and then a select tree over 256 bits and four sources. The other
failing groups are the staging pointers, whose read decision runs from
gre_staging through the replay request and grant of gre_ingress and back
(about 28 gate levels), and the halo output register from ``halo_read``.
The pencil gather and the ``spr_brick_valid`` path of ``top_place_3`` are
no longer among the 400 worst endpoints. All three remaining groups need
RTL changes that keep the port behaviour: the write data chosen from
registers alone with the grant as the load enable, the engine state
decoded one cycle ahead into registers, and the staging read decision
registered. They are open.

4. Global route
===============

``make top-global-route`` on ``top_place_4`` stops in the router's
fourth extra iteration, with the notch closed on every routing layer::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (276, 282) usage=65535 limit=3400

The first attempt also routed the top's clock net, 2,655 pins before the
clock tree is built, so ``flow/global_route.tcl`` now leaves nets of more
than 1,000 pins out (the slice's result was unchanged by this). The error
stayed. To see the congestion at all, the same database was routed in a
session of its own with the notch's routing obstructions removed and five
congestion iterations (``global_route -congestion_iterations 5
-skip_large_fanout_nets 1000 -allow_congestion``, layer adjustments as in
the flow). It ended with 38,682 overflows. ``scripts/congestion_map.py``
gives their places, in 30 um squares::

   19094 congested routing cells, overflow 34639
     horizontal                       9485
     horizontal over closed cells     5013
     vertical                         1531
     vertical over closed cells       18610
      y \ x      0    30    60    90   120   150   180   210   240   270
        270    330   300   262    76     0     0     0     0     0     0
        240   1255  1096   926   266     0     0     0     0     0     0
        210    927   808   668   182     0    32    38    48     0     0
        180   1256  1187  1032   272     0   719   679   167     0     0
        150    666   713   781   710   151  3327  2101   449     0     0
        120      0     0    92   334  1810  1420  1085     2     0     0
         90      0     0    98    86   676  1764  1545   469    63     0
         60      0     0     3    61    53  1326  1386   374    40     0
         30      0     0     0     0     0   174   189    79    42     8

(The congestion report counts 34,639 of the router's 38,682.) The
overflow lies over the near slices (slice 1 at x 0 to 112, y 166 to 278,
and slice 2 at x 165 to 278, y 0 to 112) and in the elbow's north-east
quarter around the inner corner, where the staging memories stand. The
square at x 150 and y 150 lies mostly in the notch, which this session
left open, so wires cut across the corner there. With the notch closed,
the router stopped at routing cell (276, 282), which with 0.57 um cells
lies about 5 um into the notch from the inner corner. Over a
slice only M6 between its straps and M7 are open, so the buses of the far
slices and the gather buses at the corner compete for them. The elbow's
west and south parts are free of overflow. The top's global route is
open: the router's failure with the notch closed and the overflow over
the near slices both need the next pass.

A count of tracks, not a run, shows the scale. The south arm's strip
along the notch is about 40 um tall between the slices' port edge and the
notch, which gives about 510 M2, 670 M4 and 500 M6 tracks after the
flow's layer adjustments, about 1,680 in all. Slices 2 and 3 have 842
signal pins each, and nearly all of their nets run west along the strip
to the elbow, with the pencil output and credit buffer placed in it too.
In the west arm, slice 1's port edge faces the elbow, and slice 0's nets
cross slice 1 on M7 or run down the arm's strip. The nets of all four
slices, about 3,400, therefore enter the elbow near the inner corner.

5. Not done
===========

Timing is judged with ideal clocks and placement parasitics. The top is
timed against the slice's Liberty view written from its placed database,
so paths inside a slice are left out. The mbist and scan shift modes were
not timed by the flow.
