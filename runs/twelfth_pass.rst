..
   ------------------------------------------------------------------
   twelfth_pass.rst  top_final_17 to sign-off, the APB clock relays,
   the clock balance on global-route wires and the ECO's slew misses
   ------------------------------------------------------------------

##########################################################################
Twelfth pass: top_final_17, clock relays and balance, ECO slew misses
##########################################################################

This record covers the runs after the eleventh pass. Figures are at SS
with 5% OCV and the 27 ps setup uncertainty unless a line says
otherwise. Flow stages ran on four threads, detailed routing and the
ECO's route on eight. The build cache of top_place_17 (commit 6d3a87c,
routed in the eleventh pass) was still there, so top_final_17 went on
from its detailed route.

1. top_final_17: ECO round and final stage
==========================================

The ECO round (``make top-final`` in a worktree at 6d3a87c, with the
stamps of the earlier stages held) ran for 3,428 s with a peak of
26.8 GB. On its first extraction the routed database read setup
-9.1 ps (TNS -27.8 ps, 5 endpoints) and hold -26.3 ps on 132 endpoints;
top_final_16 had read -67.8 ps and -41.0 ps there. The round resized 17
cells, put in 199 hold cells, rerouted the nets of 301 new and 24
resized cells, of 330 row neighbours and of the three markers of the
detailed route, and its own route ended with 3 markers:

- a V4 cut spacing on ``u_staging/net37882``, a net of the round's hold
  repair, at (85.66, 116.93) um;
- two M2 spacings of ``net28505`` against the notch's obstruction at
  (192.23, 192.50) um, the spot of two of the detailed route's markers.

On the final extraction: setup +7.0 ps with no failing endpoint, hold
+4.3 ps (both corners of the flow), and 18 pins over the 320 ps slew
limit at SS, worst 370.3 ps at ``u_staging/even_data_q[168]``. The final
stage (616 s) reads the same setup and hold; the design area is
67,401 um2 at 33% of the core.

2. Sign-off of top_final_17
===========================

Sign-off ran in the worktree at 6d3a87c with every check
(``signoff run signoff/gre_top.toml --out build/signoff/gre_top -j 11
--record``, signoff 1.6d, 1 h 55 min, the slice's sign-off folder of
5a8cbd6 beside it for ``levels``) and ends SIGNOFF FAIL with 22 checks
passed. The run wrote its figures to ``runs/signoff.csv`` (setup
+0.002139 ns, hold +0.004285 ns, power 378.834 mW, wire 1,505,420 um).

- ``lvs``, ``levels`` and ``slack`` fail only their consistency items:
  nothing fails under their pending rows. The rows of lvs and levels
  were removed on main after the eleventh pass, later than 6d3a87c, and
  the slack row is removed now. Against the pending file of this
  commit, these three pass.
- ``slack`` passes every item in all three modes at all three corners,
  for the first time at the top: setup +2.1 ps at SS in func
  (``fft_req_axis[1]`` to ``u_gather/read_index_q[26]``), +7.0 ps in
  mbist, hold +16.6 ps at SS, +14.1 ps at TT and +4.3 ps at FF
  (``u_ingress/u_net_port/main_word[93]`` to
  ``u_staging/even_data_q[93]``), output setup +55.0 ps and output hold
  +18.4 ps. The summaries are in ``runs/timing_gre_top.rst``.
- ``drc`` fails on one V4 spacing (V4.S.1-2-3) at (85.67, 116.94) um,
  the marker on ``u_staging/net37882`` that the ECO round's route left.
  It gets a pending row (``gre_top:drc``).
- ``routing`` (open): the same V4 marker and the M2 spacing of
  ``net28505`` against the notch's obstruction; no short, no open.
- ``electrical`` (open): the 18 slew pins at SS of section 1 in every
  mode; TT and FF pass (worst 319.6 ps and 312.6 ps); capacitance
  passes.
- ``clocks`` (open): port-register skew 61.2 ps at SS, 51.4 ps at TT and
  45.6 ps at FF against 45.5 ps (865 of 3,028 port registers over at
  SS; earliest ``u_ingress/u_net_port/skid_word[194]`` at 437.7 ps
  against a mean of 498.9 ps), and clock slew 163.9 ps at TT on two APB
  register pins (``u_regs/u_apb_reset_sync/stage_second``), against
  197.2 ps on four in top_final_16.
- ``ir`` (open, 'tool:'): VDD 5.7989% and VSS 6.1544% at the one node of
  u_slice_3, as in every run since top_final_11.
- Passed: lock, rebuilt, size, design, equiv, structure, rtl, bench,
  coverage, crossings, gatesim, mutants, grid, placement, macros,
  parasitics, corners, power (378.8 mW on the virus run at SS), constrained,
  exceptions, sdc, goals.

3. Own checks on top_final_17
=============================

``make -k own-checks`` in the same worktree, on the final databases of
top_final_17 and slice_final_8 and the voltages and instance powers of
the two sign-off runs:

.. table:: Own checks on top_final_17

   ======================  ======  ================================================================
   Check                   Result  Figure
   ======================  ======  ================================================================
   flat timing SS          FAIL    setup -70.4 ps, TNS -282.3 ps, 13 endpoints
   flat timing FF          PASS    setup +126.2 ps, hold +0.5 ps
   clock skew SS           FAIL    210.6 ps (top 469.7 to 666.7 ps, slice 3 to 680.3 ps)
   clock skew FF           FAIL    182.1 ps
   slice utilization       PASS    56.7% against 54% (-2/+6 points)
   channels                PASS    2 channels, 12.0 um
   Vt mix                  PASS    SLVT: top 1.93%, slice 0.66%, all 1.12%
   clock-tree cell drop    FAIL    slice 0.519% (VDD); top 1.127% (VDD) and 1.084% (VSS) at wire31978
   top drop, split pins    PASS    VDD 1.396% at u_slice_0's pins, VSS 1.193% at u_slice_3's
   ======================  ======  ================================================================

- Flat setup at SS fails on three kinds of path. Six are scan links
  from the last flip-flops of u_slice_2's chain into u_slice_1's scan
  input (worst ``u_slice_2/u_unfold/present[0]`` to
  ``u_slice_1/write_data_q[191]/SI``, -70.4 ps). The flat session times
  them in func mode; slice 2's registers are clocked about 124 ps after
  slice 1's (597.6 to 655.4 ps against 473.6 to 531.4 ps late arrival),
  and the worst path launches at 635.8 ps and captures at 436.5 ps.
  Seven start at ``fft_req_axis[1]`` and end in ``u_gather/read_index_q``
  and ``read_axis_q`` (-17.8 ps flat, +2.1 ps in sign-off). One is
  ``test_scan_in[6]`` into ``u_ingress/u_spr_port/main_word[223]/SI``
  (-4.3 ps). Why sign-off, with the slices' timing views, passes the
  first two kinds was not worked out in this pass.
- The flat skew has the slices at the far end of the south arm last:
  slices 2 and 3 at 597.6 to 680.3 ps, slices 0 and 1 at 473.6 to
  556.0 ps (section 5 gives the cause).
- The top's clock cells read 1.127% and 1.084% on the new grid, against
  1.625% and 1.675% in top_final_16; the worst is now the feed repeater
  ``wire31978`` in the south arm, 0.027 points over at VDD.
- The top's drop with split slice pins passes at 1.396% and 1.193%
  (top_final_16: 1.660% and 1.705%). It stands in for sign-off's ir
  item, whose reason stays 'tool:'.

4. The APB clock's slew
=======================

Sign-off read 197.2 ps of clock slew at TT on four pins of
``u_regs/u_apb_reset_sync`` in top_final_16, with the relays of the
repair at global route in place. A read of top_place_17's global-route
database (an OpenROAD session that walks the APB clock net by net) gave
the cause. The two registers of the APB reset synchronizer stand at
(8, 459) um, beside the reset port in the die's north-west corner, and
the other APB registers at about (40, 210) um. The tree builder gave both
groups one leaf buffer, ``clkbuf_1_0_0_apb_pclk_regs`` at (32, 338) um,
and ``relay_clock_nets`` moved that buffer halfway to the centroid of
its eleven loads and put the relay at that centroid, (33, 221) um, so
the relay then drove 240 um of wire to the synchronizer.

``relay_clock_nets`` (``flow/repair_cells.tcl``) now groups the loads of
each clock buffer into clusters, two loads sharing a cluster when they
lie within half the relay distance (30 um) of each other. A net with one
far cluster keeps the old repair. A net with several clusters gets a
chain of relays, one every 60 um or less, to each cluster that lies more
than 1.5 times the distance (90 um) away, and its driver stays. A buffer
with a single load is left alone, as before: the slice and bank clock
buffers of the tree stage stand where they are on purpose.

The first trial (top_grt_18) had no floor on single loads and no 1.5
factor: it put relays on the four slice clock nets, the two bank clock
nets and one core clock leaf with one register 61.5 um away, seven relays
that the old repair never made. In top_grt_20 the repair made three: the
APB leaf net gets a chain of three to the eight registers at
(39, 214) um and a chain of two to the synchronizer's two registers at
(8, 459) um, and the second APB leaf gets the old relay. No sign-off has
read the APB slew on this repair yet.

5. Port registers and the clock balance on global-route wires
=============================================================

Sign-off read 61.7 ps of port-register skew at SS in top_final_16
against 45.5 ps, with the earliest register at
``u_ingress/u_spr_port/skid_word[62]``. The own flat report of that run
(``build/own/clock_skew_SS.rpt``) gives the late arrivals of each group
of port registers:

.. table:: Port-register groups in top_final_16 (flat, SS, late)

   ================================  =======  ========  ========  ========
   Group                             Count    Mean ps   Min ps    Max ps
   ================================  =======  ========  ========  ========
   u_gather/u_halo_out               266      467.2     461.9     472.7
   u_ingress/u_net_port (words)      518      471.3     465.9     476.2
   u_gather/u_halo_out_1             266      480.5     473.9     488.6
   u_ingress/u_spr_port (words)      514      495.4     459.7     503.6
   u_gather/u_brick_out              256      495.8     489.5     507.6
   u_ingress/u_pot_port (words)      532      518.1     510.3     530.7
   u_gather/u_pencil_out             256      532.3     516.4     548.3
   ingress valid and ready           9        552.7     534.0     564.5
   ================================  =======  ========  ========  ========

At the tree stage the same tree read 496.0 to 536.0 ps over all 14,136
sinks (placement parasitics, ``4_cts.log``). The spread comes from the
difference between the placement estimate of the clock wires (M5's
resistance and capacitance for every clock net) and the wires that the
global route lays on M4 to M7: on the global-route estimate of
top_place_17 the sinks read 481.4 to 635.4 ps (trial top_grt_20, before
the balance), the slices' clock pins from 506.8 ps (u_slice_1) to
635.4 ps (u_slice_3, the far end of the south arm, with its own mean),
and the port registers spread from 489.8 to 568.4 ps, 101 of them more
than 45.5 ps from their mean.

The clock balance (``flow/clock_balance.tcl``) can now run a second time
at the start of the repair at global route (``GRT_CLOCK_BALANCE``), on
the global-route estimate, in an incremental route of its own that ends
before the repair begins: run inside the repair's incremental route, the
repair stopped on EST-0104 (inconsistent parasitics state) right after
the balance (trial top_grt_19). Both runs of the balance now report the
port registers' window: the registers reached from a data input port
or reaching an output port, clock, reset and test ports left out
(1,978 registers of core_clk).

.. table:: Clock balance at global route, trial top_grt_20

   ==================================  ===================  ===================
   Figure (SS, late, estimate)         Before the balance   After 10 rounds
   ==================================  ===================  ===================
   All sinks                           481.4 to 635.4 ps    587.7 to 668.7 ps
   All sinks, 5% to 95%                493.0 to 591.4 ps    600.9 to 623.7 ps
   Mean                                534.6 ps             611.5 ps
   Port registers                      489.8 to 568.4 ps    598.3 to 627.3 ps
   Port registers over 45.5 ps         101                  0
   Setup WNS (before repair)           -142.1 ps            -103.1 ps
   ==================================  ===================  ===================

The balance put in 546 buffers (BUFx12f) in ten rounds. Each of them
added about 15 ps on the global-route wires against the 35 ps stage that
the balance assumes, so the rounds took the early sinks up by about
15 ps each and stopped at the round limit. The mean insertion grew by
77 ps.

The repair at global route then ran as before. Against top_place_17's
global route, the same repair without the balance:

.. table:: Repair at global route with and without the balance

   =========================  ==================  ===================
   Figure (estimate)          top_place_17        top_grt_20
   =========================  ==================  ===================
   Setup WNS after repair     -1.7 ps             -9.5 ps
   Setup TNS after repair     -4.0 ps             -106.5 ps
   Hold WNS after repair      +14.3 ps (FF)       +3.6 ps
   Overflow                   0                   0
   Design area                67,371 um2          67,445 um2
   Stage time                 2,929 s             4,026 s
   =========================  ==================  ===================

The worst setup endpoints of top_grt_20 are
``u_ingress/u_net_port/main_word[69]`` and its neighbours (-9.5 to
-4.2 ps): the net port's registers were the earliest port registers and
were taken up most. top_grt_20 is not routed, so the balance has no
sign-off figure yet. The buffers that it adds are clock cells, whose
power and drop (``make own-clock-drop``) the next routed run will show.

6. The ECO's slew misses and markers
====================================

The 18 slew misses of top_final_17's ECO have two causes, read from its
final database:

- Four pins behind two hold cells of the round's hold repair:
  ``u_staging/hold37888`` and ``u_staging/hold37774`` (HB4xp67) stood at
  y = 128 and 133 um in the staging channel, 58 to 63 um from the
  registers that they feed at y = 191 um, and drove that wire with 369
  to 370 ps of slew.
- The others on long nets with weak drivers: BUFx3 repeaters over 160 um
  to three slice pins (``u_slice_0/write_data[104]`` at 350.7 ps), a
  BUFx5 at y = 49 um over 144 um to six loads at y = 183 to 204 um, a
  BUFx6f over 126 um and an AO21x1 over 74 um.

Three changes to the ECO round (``flow/eco.tcl``, set for the top in
``flow/flow.mk``):

- ``ECO_HOLD_CELLS_AT_LOADS``: each cell of the round's hold repair moves
  to the middle of its loads before legalization, so that the weak delay
  cell drives a short wire and the net's own driver the long one.
- ``TOP_ECO_DESIGN = size``: the drivers of nets over their slew limit
  are stepped up one drive strength a pass (three passes), which makes
  no net without parasitics.
- ``ECO_MARKER_PASSES``: the nets of the markers that the round's own
  route leaves are routed again from no wire, twice at most.

The slice keeps its ECO as signed off: none of the three is set for it.

top_final_17e is top_final_17's routed database with the ECO round of
commit b26c5e8 (``make top-final`` in a build folder of its own, the
stamps of the stages before the ECO held). Its first extraction reads
as top_final_17's. Then:

- Sizing for slew stepped up five drivers in two passes
  (``u_gather/place20345`` BUFx6f to BUFx12f, ``u_staging/_2181_``
  AO21x1 to AO21x2, three BUFx3 repeaters on slice write buses to BUFx4,
  one of them on to BUFx5), and left no pin over the limit on the
  round's view.
- Hold repair put in 199 hold buffers, as in top_final_17. The 301 new
  cells of the round's hold steps moved to the middle of their loads,
  52 of them by more than 20 um.
- The round's route went from 3,270 violations to 88, 23 and 2. Both
  are the M2 spacing of ``net28505`` against the notch's obstruction;
  top_final_17's V4 marker did not come back.
- Marker pass 1 routed ``net28505`` again from no wire. The router ran
  over the whole top again (12, then 4, 4, 4 and 2 violations, 39
  minutes), and the same two markers stayed. Pass 2 gave the same
  sequence and the same two markers.

On the final extraction top_final_17e reads setup +8.9 ps and hold
+7.4 ps with no failing endpoint, and no pin over the slew limit at SS
(worst slack +0.8 ps), against +7.0 ps, +4.3 ps and 18 pins for
top_final_17. Its route stage took 7,521 s, 4,532 s of it in the two
marker passes (2,313 s and 2,219 s).

.. table:: ECO round on top_final_17's routed database

   ===========================  ==============  ===============
   Figure (extracted, flow)     top_final_17    top_final_17e
   ===========================  ==============  ===============
   Setup WNS                    +7.0 ps         +8.9 ps
   Hold WNS                     +4.3 ps         +7.4 ps
   Pins over the slew limit     18              0
   Router markers               3               2
   ===========================  ==============  ===============

Its final stage was started before this record was written, and no
sign-off has read top_final_17e yet.

The flow's default is now one marker pass (``TOP_ECO_MARKER_PASSES``),
since a pass costs a whole route of the top and did not move this
marker.

7. Open
=======

- top_final_17's sign-off misses, each in ``signoff/pending``: one V4
  spacing (drc and routing), one M2 spacing at the notch corner
  (routing), 18 slew pins at SS (electrical), port-register skew and
  APB clock slew (clocks), and the ir item (tool).
- Own checks: flat setup at SS (-70.4 ps), flat skew (210.6 ps), and the
  clock-tree cell drop (slice 0.519%, top 1.127% at VDD).
- Not run: top_final_17e's sign-off, and a top with the balance on
  global-route wires and the clustered relays routed and signed off
  (top_grt_20 is in the build cache at global route). The flat setup
  misses between slices 2 and 1 were not compared with the sign-off's
  view-based timing.
- Release 1.0 and a ``make signoff`` from a clean checkout are not
  made.
