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
   top_place_5  RTL changes of section 4                    +8.1          0.0            +13.3
   ===========  =======================================  ============  =============  ==========

The top is sparse (38% of its core), and the routability-driven spreading
of ``top_place_3`` lengthened the wires of its wide multiplexers. Placement
at the top is therefore timing-driven only, with the target density 0.2
above the cells' share of the rows (``top_place_4``). That cut the TNS
by a factor of four, while the WNS stayed at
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
no longer among the 400 worst endpoints. All three groups needed RTL changes that keep the port behaviour.

4. Paths fixed in the RTL, second round
=======================================

Each change below moves a decision one cycle ahead into a register that
is loaded from the next-state logic, so that the register equals the old
decode in every cycle and the ports see the same beats on the same
cycles.

.. table:: RTL changes for the top's timing

   ==============================  ================================================  ==============================
   Change                          Path it shortens                                  Check
   ==============================  ================================================  ==============================
   ``fold_ready_q`` and the fold   gather's settle and phase decode into every       k-induction against the decode
   and fill flags as registers     ingress request qualifier
   (gre_gather)
   ``classify_enable_q``           ``config_valid`` from gre_regs through            simulation of all 12 runs, port
   (gre_gather to gre_ingress)     ``fold_start`` into ghost classification          traces identical (see below)
   ``ghost_idle_q``,               the beat-zero and started-below-captured          k-induction; the whole ingress
   ``ghost_more_q`` (gre_ingress)  compares inside the classification                proved equivalent to the old
   registered ``read_valid``       the loop from gre_staging through the replay      k-induction, with at most two
   (gre_staging)                   grant of gre_ingress and back                     reads outstanding
   halo pick and one select per    ``halo_read`` and ``net_halo_ready`` into the     k-induction against the round
   halo entry as registers         265-bit output multiplexer                        robin
   pencil beat selects as          ``result_valid_q`` through the select tree of     k-induction against the
   registers (gre_gather)          the beat multiplexer                              priority of the old selects
   skid ready prepared for both    ``spr_brick_valid`` into the port's ready         equivalence of the ingress
   outcomes of the transfer        register
   ==============================  ================================================  ==============================

The classify enable rests on one fact of the design rather than on a
proof: ``config_valid`` rises before the engine can run and falls only at
a core reset, which stops the engine too, so that while the engine runs
``fold_start`` equals ``fold_ready_q``. It was checked by recording every
output port on every core clock edge in all 12 runs of the testbench for
the old and the new RTL: every functional cycle is the same. The proofs
were run with Yosys scripts outside the repository.

The 31 new registers are mux-D scan registers that end chains 1, 2 and 4,
after the slices, so that no other register moves in the chains. In
functional mode ``test_scan_out`` bits 1, 2 and 4 therefore show these
registers instead of slice 3's last scan register. The testbench's chain
lengths were updated to 4,330, 4,248, 4,223, 4,360, 4,230, 4,347, 4,369
and 4,415, and its scan run measures exactly these.

With these changes (``top_place_5``, the flow and RTL as committed) the
top meets placed timing: WNS +8.1 ps, TNS 0.0 and hold +13.3 ps at SS,
and timing repair started from -159.7 ps at 825 endpoints instead of
-541.3 ps at 1,464. The placement took 584 s instead of 1,840 s. Three
intermediate runs reached -138.5 ps (the qualifiers and selects alone,
where ``config_valid`` then led every failing path) and -1.1 ps (with the
classify enable), and the per-entry halo selects gave the last 9 ps. The
worst paths now start at ``net_halo_ready`` (460 ps input delay) and end
in the halo credit state and the halo output's clock gate::

   Startpoint: net_halo_ready (input port clocked by core_clk)
   Endpoint: u_gather/halo_owed[4]$_DFF_P_
     460.00  460.00 v input external delay
     ...
       8.10   slack (MET)

The top has 55,531 cells with these changes (``sizes.rst``).

5. Global route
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

On ``top_place_5`` the router went past the iteration where it had
stopped, but its extra iterations slowed from about one minute to over
four, and the run was stopped as not converging in the 17th of 30, after
40 minutes.

A count of tracks, not a run, shows the scale. The south arm's strip
along the notch is about 40 um tall between the slices' port edge and the
notch, which gives about 510 M2, 670 M4 and 500 M6 tracks after the
flow's layer adjustments, about 1,680 in all. Slices 2 and 3 have 842
signal pins each, and nearly all of their nets run west along the strip
to the elbow, with the pencil output and credit buffer placed in it too.
In the west arm, slice 1's port edge faces the elbow, and slice 0's nets
cross slice 1 on M7 or run down the arm's strip. The nets of all four
slices, about 3,400, therefore enter the elbow near the inner corner.

6. Not done
===========

Timing is judged with ideal clocks and placement parasitics. The top is
timed against the slice's Liberty view written from its placed database,
so paths inside a slice are left out. The mbist and scan shift modes were
not timed by the flow.
