..
   ------------------------------------------------------------------
   fifth_pass.rst  Slice signed off, top rebuilt on the signed-off slice
   ------------------------------------------------------------------

###############################################
Fifth pass: slice signed off, top on its views
###############################################

This record covers the runs after the fourth pass. Figures are at SS
with 5% OCV and the 27 ps setup uncertainty unless a line says
otherwise. Flow stages ran on four threads, detailed routing and the ECO
on eight, sign-off with ``-j 4``.

1. Rebuild from committed files
===============================

The build folder of the fourth pass was gone at the start of this pass,
so both levels were built again from a clean checkout of commit
5eea8f1. The slice came back identical to slice_final_7: the flow read
the same figures at every stage, the same ECO log (setup -21.4 ps with 7
endpoints before the round, +3.8 ps on repair's estimate, the same six
hold delay cells) and the same result on the new wires:

.. code-block:: text

   5_3_eco: setup WNS -20.8 ps, TNS -23.3 ps, 2 endpoints, hold WNS 8.1 ps, 0 endpoints

The slice's flow took about 55 minutes from synthesis to GDS (detailed
route 24 minutes, ECO 14 minutes). The routed slice's LEF of this pass is byte
for byte the one of slice_final_7.

2. Slice port paths: cause
==========================

The two setup misses of slice_final_7 were read again on the routed
database before and after the ECO, one corner loaded per session.

Clock tree. The port registers (``u_transpose/read_address``,
``read_*_q``, ``write_*_q``) hang on the tree builder's register tree
``core_clk_regs``, which leaves the clock port through seven delay
buffers and ``clkbuf_regs_0``, all BUFx12f (L) with about 3 fF of load.
The gated registers, among them the input reference register, come
through the root buffer, two delay buffers, a BUFx8 leaf, an ICGx1 (R)
and two loaded buffers. The two branches share only the port, so the
derates apply to each of them in full, and their cells scale differently
between the corners (Liberty, delay at 3 fF):

.. table:: Delay ratio SS over FF of the clock cells

   ==================  =========  =========  ======
   Cell                SS         FF         Ratio
   ==================  =========  =========  ======
   BUFx12f (L)         20.8 ps    11.3 ps    1.83
   BUFx12f (R)         26.5 ps    13.3 ps    1.99
   BUFx12f (SL)        17.3 ps    10.2 ps    1.70
   ICGx1 (R)           38.6 ps    17.2 ps    2.24
   HB4xp67 (R)         105.9 ps   49.9 ps    2.12
   ==================  =========  =========  ======

Against the mean register arrival, the 368 port registers read +12.8 ps
on average at SS (from -17.1 to +29.7 ps) and +9.8 ps at FF (-1.9 to
+26.7 ps) on the routed database before the ECO.

Hold cell. The failing path carries ``u_transpose/hold4906``, an
HB4xp67 that the clock-tree stage's hold repair inserted on placement
estimates. The ECO's setup repair left the path at +3.8 ps on its
estimate; the reroute doubled the cell's load (0.45 to 1.06 fF) and the
path read -20.8 ps. On slice_final_7's extracted wires the hold slack at
the cell's output at FF was far above any need:

.. table:: hold4906 on slice_final_7's wires, one corner a session

   ========  ==================  ==================
   Cell      Hold at FF (out)    Setup at SS (path)
   ========  ==================  ==================
   HB4xp67   64.1 ps             -20.8 ps
   HB3xp67   52.8 ps             +7.6 ps
   HB2xp67   42.5 ps             +33.9 ps
   ========  ==================  ==================

The second path (``read_valid`` into ``hold_raw_stage1``, -2.5 ps) has
the same form with ``hold4903``. The ECO's step that lightens hold cells
worked only on failing paths, and on repair's estimate none failed.

A change of the tree was tried on the same database as a what-if (no
reroute): with the eight buffers of ``core_clk_regs`` swapped from L to
R, the port registers moved +11.9 ps at SS and +3.8 ps at FF on average,
but the latest of them stood 76.4 ps over the mean at SS, beyond the
port-register limit of 45.5 ps of sign-off's ``clocks``. It was not
built.

3. slice_final_8: signed off
============================

``flow/eco.tcl`` now steps hold cells down on every setup path within
30 ps of failing, not only on failing ones (commit 1c5f470), keeping
the hold slack at each cell's output over 10 ps at both corners. The 30
ps cover the 24.6 ps that the reroute moved the path above. Run
slice_final_8 reran the ECO on the database of section 1:

.. code-block:: text

   24 steps to lighter hold cells on 12 cells
   5_3_eco_round1_repaired: setup WNS 11.0 ps, TNS 0.0 ps, 0 endpoints, hold WNS 4.6 ps, 0 endpoints
   5_3_eco: setup WNS 6.7 ps, TNS 0.0 ps, 0 endpoints, hold WNS 8.0 ps, 0 endpoints

``hold4906`` and ``hold4903`` became HB1xp67 cells (18.8 and 17.7 ps of
hold slack at their outputs). The routed LEF is unchanged; the Liberty
views are new.

The first sign-off run failed only because the pending row
``gre_slice:slack`` no longer had anything under it. With the row
removed, the recorded run gives:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: gre_slice sign-off, slice_final_8 (runs/signoff.csv)

   ============================  ============================================
   Figure                        Value
   ============================  ============================================
   Setup, worst of all modes     +8.5 ps at SS (func and mbist)
   Hold, worst of all modes      +7.4 ps at FF
   Power (virus window)          82.0 mW
   Static drop                   VDD 0.519% at FILLER_275_326 (18.74, 75.33)
                                 um; VSS 0.551% at u_transpose/u_bank_s0_l1
                                 (100.35, 60.05) um; 0.649% and 0.689% at
                                 1.25 times
   Utilization (own script)      56.7% of the core, target 54% (-2/+6)
   ============================  ============================================

``runs/timing_gre_slice.rst`` is the timing summary of this run,
``runs/gre_slice_ir.png`` its drop map and ``runs/gre_slice_routed.png``
its GDS.

.. table:: Attempts on the slice's port paths

   ==================  =======================================  ===================================
   Attempt             Change                                   Result
   ==================  =======================================  ===================================
   slice_final_6       ECO round of the third pass              setup -19.8 ps, hold -0.6 ps
   slice_final_7       delay cells at the branch, lightening    setup -18.8 ps, hold +8.0 ps
                       of failing paths after repair            (sign-off)
   slice ECO trial     lightening ahead of repair               DRT-0206 in the ECO's route
   tree what-if        register-tree buffers from L to R        port register 76.4 ps over the
                                                                mean at SS; not built
   slice_final_8       lightening of paths within 30 ps         setup +8.5 ps, hold +7.4 ps,
                                                                SIGNOFF PASS
   ==================  =======================================  ===================================

4. Slice hand-off read-back
===========================

``make build/handoff/gre_slice/readback.txt SLICE_RUN=slice_final_8``
copied the slice's GDS, netlist, SPEF, LEF and Liberty, wrote the three
stand-alone SDC files and read each back in OpenSTA on the hand-off
netlist and SPEF. The target failed, as in the fourth pass, on
scan_shift only:

.. table:: Slice read-back against sign-off, slice_final_8, ps

   ==========  ======  ============================  ============================
   Mode        Corner  Read-back                     Sign-off (timing summary)
   ==========  ======  ============================  ============================
   func        SS      setup +8.8, hold +28.3        setup +8.5, hold +28.3
   func        TT      setup +99.3, hold +15.9       setup +99.0, hold +15.8
   func        FF      setup +146.6, hold +7.8       setup +146.1, hold +7.4
   mbist       SS-FF   as func                       as func
   scan_shift  all     FAIL: 6,490 unconstrained     setup +3,644.5, hold +7.4
                       endpoints                     (FF)
   ==========  ======  ============================  ============================

The read-back loads all three corners in one session, so
``at_mean_arrival`` picks one reference register near the mean at every
corner, where sign-off picks one in each corner's own session; the
figures differ by 0.1 to 0.5 ps. The scan_shift read-back stays a listed
miss for the cause that ``runs/handoff.rst`` section 4 gives: OpenSTA
passes no clock edge through a clock gate whose test enable is held at
1, so the gated registers are untimed in the handed-off SDC.

5. Top overflow at the inner corner (top_place_8)
=================================================

The top's placement and pre-tree global route were built again from the
clean checkout on slice_final_7's views (run top_place_8, four threads).
Placement took 36 minutes and global route with 30 congestion iterations
42 minutes. The result differs from top_place_7 of the fourth pass
(237 overflows, -339.6 ps), whose placement two concurrent ``make``
commands had written:

.. code-block:: text

   M4             2256852        566629           25.11%             1 /  0 / 30
   M6             2263313        306663           13.55%             2 /  0 / 150
   Total         14434432       2778074           19.25%             4 /  3 / 196
   4_global_route: WNS -316.0 ps, TNS -14888.1 ps

The overflow map (``runs/gre_top_global_route.png``, and the 10 um grid
of ``4_global_route_congestion.txt``) puts 171 of the 188 overflowing
tracks on horizontal layers, in one column of cells from x = 180 to 190
um and y = 110 to 200 um, with a few more south-east of it, above
slice 2. That column is the east edge of the odd staging memory
(``u_staging/u_ram_odd``, x 155.74 to 188.99 um, y 104.78 to 188.78 um),
3.24 um from the inner corner at x = 192.24 um.

The memory closes M1 to M4 (its LEF obstructions), and M5 and M7 run
vertically, so every horizontal wire between the elbow and the east arm
between y = 104.78 and 188.78 um has only M6, less the grid's straps,
over the memory. Below the memory the east arm's cells sit above slice
2 (from y = 113.4 um), so wires that pass under the memory must climb
to them in the 3.24 um strip east of it. The memory's own nets are not
the cause: of the 1,034 pins joined to the odd memory, 895 lie west of
it, 119 between its edges and 20 east of the elbow, and the even
memory's pins all lie west of the elbow. This matches review finding
F2, which asked for a path for the strip's buses past the memories, and
the position of the 324 detailed-route violations of top_final_4 (x 160
to 200 um, y 80 to 200 um, mostly M6).

A trial floorplan (section 7) moves both memories 12 um away from the
inner corner, which opens a channel east of and above them.

6. Top on slice_final_8's views, first floorplan (top_final_5)
==============================================================

The top was built on slice_final_8's LEF and Liberty with the committed
floorplan, as top_final_5. Placement gave -47.9 ps, and the clock
balance brought the 13,592 sinks to 520.2 to 554.0 ps (mean 531.7 ps).
The tree stage ended at -257.2 ps. The global route after the tree took
41 minutes and left the overflow at the same place as in top_place_8:

.. code-block:: text

   M4             2256854        581500           25.77%             2 /  0 / 34
   M6             2263313        315600           13.94%             2 /  0 / 247
   Total         14434512       2859342           19.81%             7 /  3 / 321
   5_1_grt: WNS -406.8 ps, TNS -34561.5 ps

The run was stopped before detailed route, since the trial of section 7
had already shown the cause of the overflow, and a route of this
placement would have repeated top_final_4's violations at the inner
corner.

7. Staging memories moved from the inner corner (trial)
=======================================================

The trial moved both staging memories 12 um further from the inner
corner (``corner_margin`` of ``flow/floorplan_top.tcl`` from 3.24 to
15.24 um), to x 90.45 to 123.70 um and 143.75 to 177.00 um, y 92.88 to
176.88 um, and left everything else as in top_place_8, on the same
slice_final_7 views. It was judged at the global route before the tree:

.. table:: Global route before the tree, memories 3.24 and 15.24 um from the corner

   ============  ===========  ==========  =========  ==========  ============
   Run           Distance     Overflows   WNS        Wire        Route time
   ============  ===========  ==========  =========  ==========  ============
   top_place_8   3.24 um      196         -316.0 ps  1,766.6 mm  42 minutes
   trial         15.24 um     0           -96.8 ps   1,593.8 mm  4 minutes
   ============  ===========  ==========  =========  ==========  ============

The router's demand fell from 2,778,074 to 2,539,478 track units, and
placement ended at -43.4 ps (against -48.9 ps). The router wrote no
congestion report, and the overflow map stopped on the missing file;
``flow/global_route.tcl`` now writes an empty report when the route's
final total overflow is 0. The move was reviewed against the
requirements and the changed plan before it was committed; the findings
are C1 to C3 of ``doc/design_review.rst``.

The trial went on through the tree and the global route that follows
it, on four threads:

.. code-block:: text

   clock balance balanced   13592 sinks, late arrival  537.4 to  575.5 ps (5%  544.7, 95%  564.6), mean  553.5 ps
   4_cts: WNS -262.1 ps, TNS -1621.3 ps
   Total         14438236       2614609           18.11%             0 /  0 /  0
   5_1_grt: WNS -259.9 ps, TNS -8940.7 ps

The global route after the tree took 5 minutes and left no overflow,
against 41 minutes and 321 overflows in top_final_5 (-406.8 ps). Hold
repair at the tree stage added 2,196 buffers (2,827 in top_final_4).

8. Top timing at global route, memories moved
=============================================

The worst paths of the trial after the tree's global route fall into
the classes below (setup at SS and hold at FF, propagated clocks,
global-route parasitics):

.. table:: Worst paths of the trial at global route

   ============================================  =================================================  =========
   Start                                         End                                                Slack
   ============================================  =================================================  =========
   ``test_scan_in[0]``                           ``u_regs/config_register[4]`` (SI, apb_clk)        -259.9 ps
   ``net_halo_ready``                            ``u_gather/u_halo_out/u_gate/u_icg`` (ENA)         -205.3 ps
   ``net_ghost_valid``                           ``u_ingress/u_net_port/u_main_gate/u_icg`` (ENA)   -136.0 ps
   ``u_staging/head_pointer[0]``                 ``u_ingress/g_write[0].data_q[107]``               -122.5 ps
   ``u_gather/beat_slice_q[0]``                  ``u_gather/u_pencil_out/entry[198]``               -97.7 ps
   ``u_core_reset_sync/stage_second``            ``u_gather/g_pencil[7].u_entry/u_gate/u_icg``      -83.9 ps
   ``u_slice_0`` (hold, FF)                      ``u_gather/halo_data_q[205]``                      -34.6 ps
   ============================================  =================================================  =========

- The first path is a constraint fault. ``test_scan_in`` is timed
  against the core clock's reference register, which arrives at
  584.8 ps, and the first flip-flop of chain 0 is clocked by
  ``apb_clk``. The crossing's ``set_max_delay -ignore_clock_latency``
  of one core period does not take the reference register's latency
  off the input delay, so the path fails by that latency whatever the
  wire. Its input delay needs the APB clock as reference for the APB
  domain's chain head.
- Clock-gate enables from input ports and from the reset synchronizer
  lose the gates' early clock. The gates' CLK pins arrive at about 376
  ps and the registers at 537 to 576 ps, while the port budgets count
  from the mean register arrival. This is review finding F6.
- The staging head pointer into the ingress write registers and the
  gather's pencil output are register paths of 100 to 120 ps too many
  at global route, left for the ECO round.
- The hold miss from slice 0 into the gather is a fast-corner one, as in
  top_final_4, where it was -121.5 ps after routing.

9. Detailed route of the trial, and the top on slice_final_8
============================================================

The trial (run top_final_6) went on into detailed route with four
iterations on eight threads, in 79 minutes (peak 15.1 GB), against
top_final_4 with the memories at the corner:

.. table:: Violations after each detailed-route iteration

   =========  ===========  ===========
   Iteration  top_final_4  top_final_6
   =========  ===========  ===========
   0          18,078       17,620
   1          2,450        1,742
   2          1,447        630
   3          324          9
   guides     not run      7
   =========  ===========  ===========

The seven that remain are metal spacing at block edges: two on M2 and
two on M7 at the notch corner (192.2, 192.7 um and 195.5, 192.2 um),
one on M4 at the odd memory's west edge and two on M5 at slice 2's top
edge. None lies in the column east of the memories. The trial's route
ended after the last record of the pass was written up to this point,
so it has no ECO round, final database, GDS or sign-off.

With the floorplan change committed, the top was built again on
slice_final_8's views as top_final_7 and taken to the global route that
follows the tree, to be routed in the next pass. Placement gave -47.7
ps, the balance brought the sinks to 513.4 to 546.3 ps (mean 523.9 ps),
hold repair added 2,218 buffers, and the global route took 4 minutes
with no overflow:

.. code-block:: text

   4_cts: WNS -293.0 ps, TNS -1572.0 ps
   Total         14438102       2603741           18.03%             0 /  0 /  0
   5_1_grt: WNS -287.8 ps, TNS -3178.9 ps

Its worst paths are of the classes of section 8: ``test_scan_in[0]``
into the APB domain's first scan flip-flop (-287.8 ps), clock-gate
enables from ``net_halo_ready`` and ``net_ghost_valid`` (-234.1 and
-175.0 ps), the ingress port words into the write registers (-89.3 ps)
and, at FF, hold from the gather's result registers into its z hold
queue (-90.8 ps).

10. Not run in this pass
========================

- No top has been through sign-off since top_final_3. Every top row of
  ``signoff/pending`` and of the README still gives top_final_3's
  sign-off figures.
- No ECO round ran at the top.
- Flat timing, flat skew, the clock-tree cell drop and the top's drop
  with split slice pins were not run, since they need a routed top.
- The netlist simulations were not run on slice_final_8's netlist,
  whose registers and chains are those of slice_final_7 (sign-off's
  ``rtl``, ``equiv`` and ``gatesim`` passed on it).
- The track-budget cuts of review findings C1 and C2 were not measured.
