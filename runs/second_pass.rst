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
