..
   ------------------------------------------------------------------
   second_pass.rst  Crossings, bank columns, top grid and the ECO stage
   ------------------------------------------------------------------

###########################################
Second pass: fixes from the first sign-off
###########################################

This record covers the changes that the first sign-off runs called for,
and the runs that judged them. Figures are at SS with 5% OCV and the
27 ps setup uncertainty unless a line says otherwise. Every flow run used
four threads, and detailed routing and the ECO eight.

1. RTL changes after the freeze
===============================

Two changes, both listed in ``doc/plan.rst`` section 11 (commit 23a1bf9):

- The top's ``crossings`` check found seven core registers
  (``u_gather.clear_done_q``, ``u_gather.settle_count``) meeting in a gate
  ahead of the APB synchronizer ``u_regs.u_clearing_sync``. The gather now
  drives ``status_clearing`` from a register that is set from the next
  state, so that it equals the former decode in every cycle. The register
  ends scan chain 4, which grows from 4,230 to 4,231 places, and the
  bench's scan map follows.
- The top's ``gatesim`` failed 22 of 24 seeded runs at 0 or 1 ns: the
  transpose's bank-hold assertion saw a synchronized reset still high
  from random initial state, with its arming register random too. The
  arming register, which has no load in the netlist, now starts cleared
  in simulation. The slice's netlist is byte-identical after the change.

``signoff run --only lock,design,bench``: 16 of 16 bench items at the
top (scan chain 4 measured at 4,231), 15 of 15 at the slice.
``gre_top.toml`` lists the two handshake synchronizers, the qualified
CONFIG and snapshot words, the MBIST flags as static, the scan lock-up
latch and the 29 unread APB bits, each with its reason. The structure
check then passed on the netlist of ``top_final_1``.

2. Clock tree leaves and memory clocks
======================================

The first slice had 294 register clock pins above the 60 ps clock slew
limit at TT (worst 240.4 ps on ``clknet_leaf_6_core_clk_regs``, 33 sinks
on a BUFx8), and its banks were clocked from 125 to 416 ps because
``flow/cts.tcl`` hung each bank clock pin on the nearest net of any level
of the tree. Three runs from the same placement, judged at global route
with the clock pins' slew at TT (``build/exp``):

.. table:: Slice clock tree variants at global route

   ==========  ===================  ==============  =========  ==========  =========  ========
   Run         Leaves               Bank clocks     Over 60    Worst slew  WNS        Overflow
   ==========  ===================  ==============  =========  ==========  =========  ========
   first pass  30 sinks, 60 um      nearest net     405        252 ps      -355.1 ps  1,828
   cts1        16 sinks, 30 um      nearest net     113        279 ps      -342.1 ps  2,261
   cts2        16 sinks, 30 um      leaf nets       101        289 ps      -226.4 ps  2,229
   cts3        20 sinks, 40 um      register leaves 174        184 ps      -316.4 ps  2,152
   ==========  ===================  ==============  =========  ==========  =========  ========

In ``cts2`` the leaf nets still included those that feed clock gates, so
two banks stayed at 139 ps. The flow takes leaves of 16 sinks within
30 um and puts each bank clock pin on the nearest leaf that drives
registers (commit cd79e9c). The worst clock slew stays on a few gated
nets whose registers lie far apart, and is open.

3. Slice bank columns
=====================

The M4 shorts at the bank edges of the first slice were signal wires laid
across the two inner bank columns, over each bank's own M4 supply rails
(LEF rails every 0.768 um across the bank, obstruction from 0.1 to
8.26 um). The sign-off markers' x of 45.274 um is the centre of banks
``s1_l0`` and ``s1_l2``. With two rows of four banks, a net between the
two lane channels had 43 um of open M2 and M4 to cross in, and global
route put 1,176 of its 1,828 overflows over the four inner banks, whose
capacity is 0. The pins themselves lie on the M4 tracks.

Each outer column now holds three banks stacked from the north edge and
each inner column one, so that the channels meet over open rows below
the inner banks (commit 5102e62, ``doc/plan.rst`` section 8.3). Judged
with the first pass's clock tree, from floorplan to sign-off
(``build/exp_cols``, three threads):

.. table:: Slice with bank columns against the first pass

   ====================================  =====================  ======================
   Figure                                First pass             Bank columns
   ====================================  =====================  ======================
   Global-route overflow                 1,828                  0
   Global-route wirelength               363,670 um             295,491 um
   Detailed-route violations             181 after 12 passes    0 after 4
   WNS, TNS at final                     -281.6 ps, -49.2 ns    -89.4 ps, -0.86 ns
   Sign-off routing                      192 shorts             clean
   Sign-off lvs                          1 short                clean
   Sign-off ir, VDD and VSS              0.978%, 0.968%         0.503%, 0.547%
   ====================================  =====================  ======================

OpenROAD's own ``analyze_power_grid`` read 1.3 to 1.4 times sign-off's
drop on the same databases, from its default activity (84.4 mW against
the bench's 74.9 mW). A core M5 pitch of 2.7 um instead of 5.4 um gave the
same sign-off drop, since the worst point now lies inside a bank, and
was not taken.

4. Top grid
===========

The first top sign-off read VDD 21.2% and VSS 18.4% against 1.6%. A
script that runs ``analyze_power_grid`` with the sign-off run's instance
power and layer resistances reproduced 21.23% on ``top_final_1`` and
found four causes:

- The 1.6 um M8 and M9 straps on a 25 um pitch held the whole die down:
  23.6 mV average drop at the cells on VDD, 14.8 mV on VSS.
- The inner corner had no V6 or V7 at all. Its M7 straps were kept out
  for the gather buses, and the connect from M6 to M8, two horizontal
  layers, made no vias.
- The channel between slices 0 and 1 and the strip east of slice 3
  reached M8 only over long M7 hops (72 mV at 52, 320 um; 75.6 mV at
  452, 1.6 um).
- Each slice's current enters its M6 pin straps at the slice's centre
  and runs 8 to 13 um to the nearest V6 of a 21.6 um M7 pitch.

M8 and M9, which carry no signals, now hold 2 um straps on pitches of 6.0
and 6.25 um; slices 0, 2 and 3 have M7 macro grids at 10.8 um; slice 1
keeps 21.6 um for slice 0's buses; only the staging channel keeps its M7
keep-out; V6 arrays use a cut pitch of 0.34 by 0.08 um (commit 952a088).
Measured on the placed top with the same script:

.. table:: Top drop before and after the grid change

   ======================================  =====================  =====================
   Measure                                 Before                 After
   ======================================  =====================  =====================
   VDD worst, slice lumped (sign-off's)    133.7 mV, 21.23%       53.9 mV, 8.56%
   VSS worst, slice lumped                 115.7 mV, 18.36%       53.6 mV, 8.50%
   Top cells, VDD worst                    72.2 mV, 11.46%        10.3 mV, 1.64%
   Top cells, VSS worst                    75.6 mV, 12.0%         10.4 mV, 1.64%
   VDD worst, slice pins split in 20       66.7 mV, 10.59%        9.4 mV, 1.49%
   VSS worst, slice pins split in 20       57.7 mV, 9.16%         10.7 mV, 1.69%
   ======================================  =====================  =====================

Global route on the same placement moved M7 overflow from 9,340 to 9,534.
With the pins split, the worst point is the rail stub east of the odd
staging memory (191.4, 126.9 um), fed from one end over 4.7 um between
the memory's 2 um halo and the first core M5 strap. That stub is not yet
fixed.

The split-pin measure is kept as the own check ``make own-ir-split``
(``scripts/ir_split.tcl``), which stands in for sign-off's lumped figure
at the slices. Its figure at the slice pins depends on the piece count
(u_slice_1 VDD 10.97, 8.35 and 7.05 mV at 10, 20 and 40 pieces), since
the solver ties all pieces of a pin to one terminal; the top cells'
figure does not (9.36 to 9.44 mV). Ten damaged inputs each fail
(``make own-checks-bad``).

5. ECO stage
============

``flow/eco.tcl`` repairs the routed database on extracted parasitics and
reroutes the changed nets (commit bba3c8b). Tested on the first pass's
routed slice: extraction 45 s, ``repair_design`` 72 buffers for 115 slew
misses, setup repair from -331 to -17.8 ps (677 resizes, 556 of them to a
lower threshold), hold repair from -98.8 to -112.6 ps at the input ports
(RSZ-0064). In this OpenROAD the detailed route after an ECO assigns
tracks on every guide again, so it costs about a full route, and it
stopped once on a scan-enable pin without access (DRT-1231), which the
stage now mends by destroying that net's wires and routing again. The
top's ECO would cost another 50 minutes of routing and is left out of
this pass (``TOP_ECO_ROUNDS = 0``).

6. Slice run slice_final_4
==========================

The slice was rebuilt from its floorplan with the bank columns, the new
leaves and the ECO (``make slice-final slice-abstract``):

.. table:: Slice stages of slice_final_4

   ===================  ==================================================
   Stage                Result
   ===================  ==================================================
   Placement            55.3% utilization, 112 s
   Clock tree           WNS +8.2 ps, hold +8.0 ps (placement parasitics);
                        bank clocks on register leaves; 108 s
   Global route         no overflow, WNS -47.8 ps, TNS -0.84 ns, hold
                        -16.2 ps, 61 clock pins above 60 ps; 80 s
   Detailed route       9,368, 1,598, 1,137, 22, 2, 2, 0 violations in
                        seven iterations; 1,120 s
   ECO, extracted       before: WNS -61.6 ps (38 endpoints), hold -3.8 ps,
                        40 slew misses; repair 11 buffers, 53 cells added,
                        55 resized; reroute 534 s to 0 violations; after:
                        WNS -67.6 ps (34 endpoints), hold +9.9 ps, no slew
                        miss
   Final                WNS -67.6 ps, TNS -0.80 ns, hold +9.9 ps
   ===================  ==================================================

Setup repair on the extracted wires ended with RSZ-0075 (makeBufferedNet
failed) on the fold's decode of ``write_axis_q``, whose 67-load buffer
tree sets the worst path. The views were written one corner a session.
The routed LEF's M2 to M4 obstructions now follow the slice's own wires
to within 0.04 um of its south edge, where the clock-tree views stopped
at the core's 1.07 um margin, so the two LEFs differ on those layers.
The top was routed on the earlier LEF.

The full sign-off run (``signoff run signoff/gre_slice.toml --record``,
second run of this pass, after the pending rows of the items that now
pass were taken out) gave SIGNOFF OPEN with 25 checks passed:

.. table:: Slice sign-off, slice_final_4

   ==============  ===============================================================
   Check           Figure
   ==============  ===============================================================
   routing         0 router violations, no short or open (first pass: 192 shorts)
   lvs             clean (first pass: one short)
   drc             pass
   ir              VDD 0.589%, VSS 0.575% against 0.8%, at clkbuf_leaf_15
   electrical      pass (first pass: 373 slew misses, worst 725 ps)
   slack, func     setup -67.6 ps at SS (34 of 11,636 endpoints); hold met at
                   SS, TT and FF (+25.8, +16.9, +9.9 ps)
   slack, mbist    setup -290.8 ps at SS (201 endpoints, BIST write data into
                   the banks), -13.1 ps at TT; hold -23.0 ps at FF (11
                   endpoints, BIST address into a bank's read address)
   clocks          port skew 67.5 ps at SS against 45.5 ps (5 of 891 port
                   registers, test_mbist_done); clock slew 179.6 ps at TT
                   against 60 ps (61 of 5,223 pins)
   gatesim         24 of 24
   power           74.8 mW at the virus window
   ==============  ===============================================================

The ECO repairs with the functional constraints only, so the BIST paths
into the banks kept their misses.

7. Top runs top_final_2 and top_final_3
=======================================

``top_final_2`` took the top's new RTL through the first pass's grid. Its
clock tree stopped at its last line once, with a script that was edited
while the stage read it (the stage now reruns from a fresh start only).
Run again, it reached global route with WNS -600.9 ps, TNS -431.6 ns and
10,800 overflows, and was stopped in detailed route when the new grid
landed.

``top_final_3`` has the RTL of commit 23a1bf9, the new grid, leaves of
16 and the slice's clock-tree views from before the bank columns. Its
stages:

.. table:: Top stages of top_final_3

   ===================  ==================================================
   Stage                Result
   ===================  ==================================================
   Grid                 242 s
   Placement            WNS -17.6 ps, 32% of the L, 878 s
   Clock tree           WNS -235.1 ps, TNS -4.86 ns, hold +6.6 ps after
                        1,613 hold buffers; 641 s
   Global route         11,242 overflows (M7 9,039, M6 1,095, M4 588),
                        WNS -452.8 ps, TNS -82.4 ns; 691 s
   Detailed route       22,371, 3,316, 3,186, 2,194 violations in three
                        iterations; 3,514 s, 15.9 GB
   ECO stage            no round (antennas only); on extracted wires WNS
                        -385.8 ps (1,893 endpoints), hold -160.9 ps
                        (2,647), 1,508 slew misses (worst -677 ps)
   Final                WNS -385.8 ps, TNS -106.1 ns; 709 s
   ===================  ==================================================

M7 over slice 1 carries slice 0's buses down to the gather, and its
overflow is where the detailed route's violations stay
(``gre_top_routed_signal.png``). The hold misses on the routed top come
partly from the views: the top's repair ran on the slice's clock-tree
views, whose clock-to-output and latencies differ from the routed
slice's.

8. Slice ECO with the BIST constraints
======================================

To see whether the slice's BIST write paths can be repaired like the
functional ones, ``flow/eco.tcl`` ran on the slice's ECO result with
``constraints/gre_slice_mbist.sdc`` (``build/exp/eco_mbist``). Before the
repair it read WNS -290.8 ps over 201 endpoints, as sign-off did.
``repair_timing -setup`` stopped with signal 11 in its first pass, on
``u_transpose/u_bank_s1_l0/u_macro/wdata_in[8]``. The BIST paths stay
open.

9. Top sign-off, top_final_3
============================

The first full run of the top on ``top_final_1`` (started at the
beginning of this pass from a copy of that run's files) was stopped by
the kernel for want of memory after 20 minutes, with the structure,
equiv, rtl, bench, coverage, placement, gatesim and lvs checks done, and
is not counted. The run on ``top_final_3`` (``signoff run
signoff/gre_top.toml --record``, six jobs) took the slice's views of
``slice_final_4``. Its items:

.. table:: Top sign-off, top_final_3

   ============  ================================================================
   Check         Figure
   ============  ================================================================
   structure     pass, with the lock-up latch and unread APB bits listed
   crossings     pass, 10 of 10 items, the clearing flag from its register
   gatesim       2 of 24 items: the bank-hold assertion fired at 3 ns in every
                 seeded run (see section 10)
   size          51,584 cells against 48,000
   macros        the slice's LEF differs on M2 to M5 from the one the layout
                 was made with (section 6)
   lvs           104 shorts
   drc           18 of 21 items fail in 433 of the die's 2,162 windows, most
                 markers near (190.5, 191.4) um
   slack         setup -274.7 ps at SS (1,937 of 29,025 endpoints); recovery
                 of core_rst_n into its synchronizer -467.1 ps; hold -204.5 ps
                 at FF (2,152 endpoints, slice outputs into the gather)
   electrical    1,505 slew misses at SS, worst 997 ps
   ir            VDD 8.52%, VSS 8.46% at u_slice_1's lumped terminal
   routing       2,203 router violations, 758 net shorts
   clocks        port skew 101.0 ps at SS (1,468 of 2,588 port registers), clock
                 slew 213.4 ps at TT (19 of 13,654 pins)
   levels        the slice's run is OPEN, and its RTL changed while the top's
                 run went on (section 10)
   verdict       SIGNOFF FAIL: 19 passed; failed gatesim and macros, which had
                 no pending row when the run started; open size, routing, ir,
                 drc, lvs, slack, clocks, electrical and levels
   ============  ================================================================

The run took two hours, most of it in the router's check of the die in
tiles (one tile over slice 1 took 100 minutes) and in DRC.

The drop map ``gre_top_ir.png`` shows the lumped slice terminals as the
only warm points. ``make own-ir-split`` on the routed top, with the
slice pins in 20 pieces, gave VDD 10.28 mV (1.631%) at
``clkbuf_4_0_0_core_clk_regs`` (138.3, 125.0 um), in the staging channel
where M7 is kept out, and VSS 9.22 mV (1.464%), FAIL against 1.6%.
``make own-clock-drop``: top clock cells 1.597% on VDD against 1.1%,
slice clock cells 0.589% against 0.5%, FAIL.

10. Bank-hold assertion at the top, second change
=================================================

With its arming register cleared, the assertion still fired at 3 ns in
the top's seeded gate-level runs. The bench holds ``core_rst_n`` high for
its first 2 ns, so the slices see a reset that toggles from random state
before the top's reset has passed its registers, and the check armed in
that window. A version that waited for the reset to be seen low once
still fired at 3 ns, since the random state can show it low for a cycle.
It now waits for a reset of at least four cycles. The change has no load
in the netlist, but it moved Yosys's internal numbering, and the slice's
synthesis from it maps to 31,403 cells against 31,649, so both levels
rebuild from synthesis in the next run. ``signoff run signoff/gre_top.toml --only gatesim``
on the netlists of ``top_final_3`` with that RTL passed 24 of 24 runs
(the 25th item asked to remove the pending row that the change answers;
at the top the slices are simulated as RTL). ``make bench`` passed 15 of
15 at the slice and 16 of 16 at the top with it.

11. Own checks and netlist simulations on the final data
========================================================

On ``slice_final_4`` and ``top_final_3``, with the sign-off runs' drop
files:

.. table:: Own checks of this pass

   ======================  =========================================================  =======
   Check                   Figure                                                     Verdict
   ======================  =========================================================  =======
   own-utilization         58.2% of the slice core, target 54% within -2/+6 points    PASS
   own-channels            two channels, each at most 12.0 um                         PASS
   own-vt                  SLVT top 1.50%, slice 1.78%, in total 1.68%                PASS
   own-flat-timing         SS: setup -434.1 ps (2,132), hold -198.1 ps (1,001);       FAIL
                           FF: setup -174.9 ps (69), hold -211.8 ps (2,547)
   own-skew                400.1 ps at SS, 305.7 ps at FF over 34,480 registers       FAIL
   own-clock-drop          top clock cells 1.597% against 1.1%, slice clock cells     FAIL
                           0.589% against 0.5%; flat 9.1% through the lumped slices
   own-ir-split            VDD 1.631%, VSS 1.464% against 1.6%                        FAIL
   sim-checks              scan shift of all chains, March C- on 34 memories with a   PASS
                           stuck cell flagged in each, no unknown control output
                           after reset
   ======================  =========================================================  =======

The worst flat setup paths are the reset's recovery into the
synchronizers (``u_core_reset_sync``, ``g_edge_reset``) and the top's
paths into the slices' input registers (``u_slice_3/reset_n`` -390.9 ps,
``u_slice_2/u_transpose/read_address``). The worst hold paths are the
slices' result outputs into ``u_gather/result_data_q`` (-198.1 ps at SS).
The top was repaired against the slice's clock-tree views, not the
routed slice's.

12. Open after this pass
========================

- The top on the routed slice's views (``TOP_ON_ROUTED_SLICE = 1``),
  with an ECO round, which the macros check, flat timing, skew and the
  top's hold need.
- Slice 0's buses across slice 1 on M7 (9,039 overflows), which keep the
  top's routing, LVS and DRC open.
- The top's clock gates and reset synchronizers clocked ahead of its
  registers, and its port skew of 101 ps.
- The slice's BIST write paths into the banks (repair crashed on them),
  its write-axis decode (-67.6 ps) and its gated clock leaves (61 pins
  above 60 ps).
- The top's drop in the staging channel (1.631% with the pins split) and
  the ir check's lumped slices.
