..
   ------------------------------------------------------------------
   backend_first_pass.rst  Clock trees, routing and GDS of both levels
   ------------------------------------------------------------------

#############################################
First pass from placement to GDS at SS and FF
#############################################

This record covers the runs of the first pass from the placed databases
to GDS. Figures are at SS with 5% OCV and the 27 ps setup uncertainty,
as ``report_stage_timing`` in ``flow/common.tcl`` prints them, unless a
line says otherwise. Every run was made with four threads, and detailed
routing with eight.

1. Slice clock tree
===================

``flow/cts.tcl`` takes the 16 bank clock pins off the clock net, builds
the register tree (BUFx12f root, BUFx4 to BUFx12f, sink clusters of 30
within 60 um, levels balanced) and then joins each bank pin to the tree
net whose driver is nearest. The hold delay cells HB1xp67 to HB4xp67 are
freed for repair from this stage on. Run ``slice_final_1``:

.. table:: Slice after the clock tree (run slice_final_1)

   ==============================  ===================================
   Figure                          Value
   ==============================  ===================================
   Setup WNS, TNS                  +2.7 ps, 0
   Hold WNS (FF and SS in one      -56.1 ps, input ``write_index`` to
   session)                        ``u_transpose/read_address``
   Utilization                     57%
   Bank clock pins, latency        124.8 to 416.1 ps
   ==============================  ===================================

The bank pins went to the nearest driver, which for several banks was a
buffer high in the tree, so the banks' clock arrives up to 290 ps apart.
The register tree itself starts behind eight delay buffers on the root
(``delaybuf_12`` to ``delaybuf_19``, 174 ps), which the tree builder
added to balance the ungated registers against the gated branches. Both
points are open for the next pass.

2. Slice global route and repair
================================

``flow/grt.tcl`` routed the clocked slice in 6 min 10 s to 1,828
overflows (M2 1,043, M4 724), the same cells over the bank pins as in
``slice_congestion.rst``. With global-route parasitics the slice read::

   5_1_grt_before_repair: WNS -355.1 ps, TNS -46947.1 ps

The worst paths ended in ``u_fold/g_lane[3]`` behind a net of 53 fF whose
route detoured, with 826 ps of slew at its load.

Repair on global-route parasitics (``repair_design`` inside
``global_route -start_incremental``) ran for 45 minutes without leaving
its first iteration. A stack sample showed every repeater rerouting its
net through the congested cells::

   grt::FastRouteCore::mazeRouteMSMD
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew
   rsz::RepairDesign::makeRepeater

The run was stopped. Repair now runs on placement parasitics, and the
changed nets are routed in one incremental pass. On placement parasitics
the slice has no setup violation, and hold repair left 17 endpoints at
-61.9 ps (``write_index_q``, RSZ-0064), which are input-port paths whose
hold budget depends on the top's clock arrival.

3. Top placement on the slice's clocked views
=============================================

The top is floorplanned and placed on views written from the slice's
``4_cts`` database, so that it need not wait for the slice's routing
(``SLICE_EARLY_VIEWS`` in ``flow/flow.mk``). These views carry the
slice's own clock tree (insertion delay 175 to 342 ps at SS), so its
outputs leave 266 ps after the clock pin, where the placed view had no
tree. With ideal clocks at the top the placed design read WNS -384.8 ps,
all of it in five paths from slice 3's scan outputs to ``test_scan_out``
at the north end of the west arm::

   Startpoint: u_slice_3 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: test_scan_out[6] (output port clocked by core_clk)
     266.21  266.21 v u_slice_3/test_scan_out[6] (gre_slice)
     ...
     811.78   data arrival time
    -384.78   slack (VIOLATED)

The chains passed the slices from 0 to 3 and so ended at the far end of
the south arm. The RTL now passes them from slice 3 to slice 0, which is
beside the test ports (commit 2df8ebb, bench passed).

4. Top global route
===================

On the placement above (elbow at 45% of its contents, M7 straps at a
10.8 um pitch, M7 adjustment 0.1), eight congestion iterations ended at
13,853 overflows, 10,765 of them on M7. ``scripts/congestion_map.py``
puts 8,921 of them over slice 1, in routing cells with no vertical
capacity left. The run with 30 iterations was stopped after 65 minutes in
its 22nd iteration.

The nets in those cells are slice 0's buses on their way to the elbow,
for example ``u_slice_0/write_data[173]`` from a repair buffer at
(51, 180) to its pin at (33, 313). Summed over a row across slice 1, M7
carries about 350 crossing wires on top of the straps, well under the
1,755 tracks, so the overflow is local: the wires run in the columns of
their repeaters and pins, and over the slice the horizontal layer M6 is
partly closed by the slice's straps, so the router does not spread them.

.. table:: Top global route, eight congestion iterations

   ======  ===========================================  =========  =========
   Run     Change                                       Overflow   M7
   ======  ===========================================  =========  =========
   e0      elbow at 45%, M7 straps 10.8 um, adj. 0.1    13,853     10,765
   e1      elbow at 38%                                 11,528     8,968
   e2      elbow at 45%, routability-driven placement   14,640     10,895
   e3      e1 with every other M7 strap removed, M7     11,008     9,182
           adjustment 0
   ======  ===========================================  =========  =========

The larger elbow took 17% off the overflow and is kept (die 453.17 x
461.16 um). The thinner M7 grid added capacity that the router did not
use, which confirms that the overflow is a matter of columns, not of
tracks. It is kept as well, since it costs the grid little and frees M7
in the elbow. The crossing of slice 1 stays open.

5. Top clock tree
=================

The tree builder balances the slices by the insertion delay in their
Liberty view. In the previous session's trial that put a chain of about
20 BUFx12f on the root and spread the core clock from 158 to 890 ps. The
slices' clock pins are now taken off the net before the tree is built,
and afterwards each is driven from the root net by a BUFx12f placed at the
pin (``block_clock_buffer_N``), with ``repair_clock_nets`` buffering the
long root net. A trial on the placement of section 3 (``build/exp``,
early views, no repair) read at SS:

.. table:: Clock arrival at the top's trial tree

   ===================================  =====================
   Point                                Arrival (ps)
   ===================================  =====================
   Top register clock pins (13,697)     min 191.6, 10th
                                        percentile 476.4,
                                        median 496.2, 90th
                                        percentile 545.5,
                                        max 606.2
   Slice clock pins                     154.6 (slice 1) to
                                        285.5 (slice 3)
   Slice registers behind their pins    +175.0 to +342.4
   ===================================  =====================

So the slices' registers arrive at 330 to 628 ps, around the top's own
median, and the top needs no delay on its root. The top's register tree
itself is deep, because the tree builder gives the 43 clock gates a tree
of their own near the root and delays the ungated registers to meet the
gated ones, whose subtrees of about 256 registers span the elbow. A clock
gate's enable check then sees its enable launched about 360 ps after the
gate's own clock::

   Startpoint: u_ingress/u_net_port/main_valid$_DFF_P_
   Endpoint: u_ingress/u_net_port/u_main_gate/u_icg (rising clock gating-check end-point)
     603.95 ^ u_ingress/u_net_port/main_valid$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    1431.94   data arrival time
    1153.68 ^ u_ingress/u_net_port/u_main_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
    -377.24   slack (VIOLATED)

The enable logic of that gate is 828 ps long on its own, with two wires
of over 110 ps, so it would miss even without the skew. The clock gates
of the top's 256-bit entry registers take their enables from the port
handshakes through several levels of logic. The fix lies in the RTL
(enables computed a cycle ahead from registers) or in gates split by leaf
cluster, and is open for the next pass.

6. Slice detailed route and GDS
===============================

The slice's detailed route (eight threads) fell from 17,553 violations in
its first iteration to 221 in the 8th, and then stood between 160 and 230
while each further iteration took longer, five minutes by the 23rd. That
run was stopped, and the stage now stops at 12 iterations. Two runs were
lost on the way, which the flow now avoids: the router's layer flags are
deprecated in this OpenROAD (DRT-0509), and RVT filler alone stopped the
stage after 42 minutes of routing (DPL-0050, no fillers for LVTN), before
the database was written. The routed database is now written straight
after routing, and the final stage places filler of all three flavours.

Run ``slice_final_3`` ended with 181 violations, 167 of them shorts on M4
at the bank edges (for example ``u_fold/net1348`` to VDD and to bank
``s1_l0`` at (43.3, 54.4)), where the global route overflowed. With the
extracted parasitics the final stage read::

   6_final: WNS -281.6 ps, TNS -49167.7 ps

The worst paths run from the transpose's slot registers to
``u_transpose/result_data`` and from ``write_axis_q`` into the fold lanes,
behind wires that were not repaired after global route.

7. Slice sign-off
=================

``signoff run signoff/gre_slice.toml`` (full, every mode and corner) gave
SIGNOFF FAIL with 21 checks passed. The failing checks are listed below.

.. table:: Failing checks of gre_slice (first full run)

   ===========  ==================================================================
   Check        Figure
   ===========  ==================================================================
   slack        setup func SS -281.6 ps (783 of 11,636 endpoints), output setup
                func SS -91.1 ps, hold func SS -80.4 ps, TT -61.3 ps, FF -52.6 ps
                (318 endpoints, ``write_index`` to ``write_index_q``)
   electrical   slew up to 725 ps against 320 ps (373 pins at SS)
   clocks       port register skew 92.2 ps against 45.5 ps (64 of 891 port
                registers), clock slew at TT 240.4 ps against 60 ps (294 pins)
   routing      208 rule markers (192 M4 shorts at the banks), 76 shorts
   lvs          one short of VDD, VSS and two bank read data nets
   ir           VDD 0.978%, VSS 0.968% against 0.8%, worst at
                ``clkbuf_leaf_6_core_clk_regs`` (73.7, 94.8)
   record       no row in ``runs/signoff.csv`` (written by a run with
                ``--record``)
   ===========  ==================================================================

Bench, gate-level simulation, mutants, coverage, equivalence, crossings,
DRC, power, constraints and the grid passed. The drop map
(``gre_slice_ir.png``, VDD left, VSS right, blue no drop to red 0.978%)
shows the worst drop in single rows of the lane channels between the
banks, where the rails run furthest between M5 straps.

8. Top route and GDS
====================

Run ``top_final_1`` took the top from the 38% elbow through the clock
tree and routing on the slice's early views (``TOP_ON_ROUTED_SLICE`` 0):

.. table:: Top through the stages (run top_final_1)

   ==============  ===========================================================
   Stage           Figures
   ==============  ===========================================================
   Placement       WNS +3.5 ps, TNS 0, ideal clocks, 32% utilization
   Clock tree      WNS -248.7 ps, TNS -41.5 ns, hold +1.2 ps after 1,862 hold
                   buffers; setup repair on 10% of 1,346 violating endpoints
   Global route    11,510 overflows in eight iterations, WNS -347.6 ps
   Detailed route  three iterations: 1,564 violations left
   Final           WNS -387.3 ps, TNS -259.9 ns with extracted parasitics
   ==============  ===========================================================

The worst final paths are the core reset input to its synchronizers and
``test_scan_in[0]`` into ``u_regs``, whose registers the tree clocks
early against the port budget's mean arrival, and the clock-gate enables
of section 5. The top's GDS merges the slice's GDS; the kit's macros have
no layout and stay empty cells.

9. Own checks and netlist simulations
=====================================

The project's scripts ran on the final databases, netlists and SPEF of
both levels.

.. table:: Own checks on the first routed pass

   ====================  =======================================================  ======
   Check                 Figure                                                   Result
   ====================  =======================================================  ======
   Slice utilization     57.3% (6,949.2 of 12,135.2 um2)                          PASS
   Channels              two channels, each at most 12.0 um                       PASS
   SLVT share            top 1.92%, slice 0.72%, top and four slices 1.12%        PASS
   Flat timing, SS       setup -434.5 ps (6,127 endpoints), hold -92.7 ps (135)   FAIL
   Flat timing, FF       setup -52.8 ps (6 endpoints), hold -116.6 ps (3,030)     FAIL
   Clock skew, flat      441.0 ps at SS, 352.1 ps at FF, 34,479 registers         FAIL
   Scan shift            8 chains per level at the scan map's lengths, slice      PASS
                         5,223 and top 34,522 registers
   Memory BIST           March C- over 34 macros, a stuck cell in each flagged    PASS
   Four-state reset      15 control outputs known after reset, data at 0 and X    PASS
   ====================  =======================================================  ======

The first flat sessions left 120,146 drivers without parasitics, because
the joined SPEF named the slice's flat nets (``\u_unfold/_03753_``) with a
bare slash under the slice instance. With the slash escaped 1,138 were
left, all of them without loads (unread inputs, the tree's dummy loads
and unused outputs), and the check now counts only drivers with loads.

10. Top sign-off, first full run
================================

``signoff run signoff/gre_top.toml`` ran in full but had not finished when
the session ended. The checks that had reported are listed below; timing
(slack, clocks, electrical), routing and DRC had not.

.. table:: Checks of gre_top reported in the first full run

   ==========  ===================================================================
   Check       Result
   ==========  ===================================================================
   passed      lock, rebuilt, design, equiv, bench, rtl, coverage, mutants, grid,
               placement, power
   size        FAIL, 51,693 cells against 48,000, buffers and ties aside
   structure   FAIL, the APB lock-up latch and 29 unread APB inputs not under
               ``[[allow]]``
   gatesim     FAIL, 22 of 24 runs: the transpose's bank-hold assertion fires at
               the first clock edge with random initial state, since its arming
               register has no reset
   crossings   FAIL, 93 core-to-APB crossings without a ``[[crossing]]`` entry
   ir          FAIL, VDD 21.2% and VSS 18.4% against 1.6%, worst 134 mV at slice 3
               (``gre_top_ir.png``), cause not yet read
   lvs         FAIL, 74 shorts from the routing violations left
   ==========  ===================================================================

11. Not done in this pass
=========================

The top was not implemented on the routed slice views, no ECO repaired
the routed wires of either level, the clock-tree cell drop script did not
run (it needs the top's full run), and the top's timing, routing and DRC
checks have no figure from sign-off yet.
