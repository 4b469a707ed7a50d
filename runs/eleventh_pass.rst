..
   ------------------------------------------------------------------
   eleventh_pass.rst  Constant nets, named clock gates, the staging
   channel's grid, top_final_15 and top_final_16
   ------------------------------------------------------------------

##########################################################################
Eleventh pass: constant nets, named clock gates and the channel's grid
##########################################################################

This record covers the runs after the tenth pass. Figures are at SS
with 5% OCV and the 27 ps setup uncertainty unless a line says
otherwise. Flow stages ran on four threads, detailed routing and the
ECO's route on eight. Both top runs start from top_final_14's
placement (RTL of commit 40fb549, the same floorplan, grid and
placement stamps) and the slice views of slice_final_8.

1. The ir check tried again
===========================

The sign-off command is now version 1.6d. Its ``ir`` check ran alone
(``signoff run signoff/gre_top.toml --only ir``, 25 minutes) on
top_final_14's database and read the same figures as before: VDD
5.8013% and VSS 6.156% at the node on which it hangs u_slice_3. Its
script (``ir/VDD.tcl`` in the run folder) differs from the one of the
tenth pass only in its paths: it still sets each instance's power with
``psm::set_inst_power`` and solves with ``analyze_power_grid``, and its
voltage file still has one row for each slice. The pending row
``gre_top:ir`` keeps its reason starting with 'tool:', and
``make own-ir-split`` still stands in.

2. Nets that the timer held constant
====================================

Sign-off read 17 pins over the 320 ps slew limit in top_final_14 that
the flow's repair never saw, since the flow's constraints hold
``test_mode`` and ``test_scan_en`` at 0 and the timer gives a constant
net no slew:

- ``u_slice_1/config_slice[0]`` at 501 ps: the top's synthesis left one
  TIEHI and one TIELO cell for the slices' ``config_slice`` bits, and
  the TIELO's net ran to three slices.
- ``u_slice_3/test_mode`` at 450.9 ps and the scan enables of two
  ingress write gates at 344 to 358 ps.
- the eight ``test_scan_out`` ports, up to 758 ps: placement's repair
  had put a buffer (``wire31493`` and the like) on each net beside its
  AND gate, 380 to 384 um from the port, and the port-buffer step of
  the repair at global route took that buffer for the port's own.

Commit 5a8cbd6 changes three steps of the repair at global route
(``flow/grt_repair.tcl``, ``flow/repair_cells.tcl``):

- ``repair_tie_cells`` gives each load of a tie cell a copy beside it
  (``repair_tie_fanout``); top_final_15 got 19 TIEHI and 4 TIELO cells.
- ``REPAIR_FREE_PORTS`` lifts the case analysis of ``test_mode`` and
  ``test_scan_en`` for design repair and sets it again for timing repair.
- ``buffer_output_ports`` takes a driving buffer as the port buffer only
  within 20 um of the port; further away it puts a buffer at the port
  and repeaters every 100 um back to the driver. top_final_15 got eight
  port buffers and three repeaters on each scan output.

The ECO round at the top also reroutes the nets of every marker that
the detailed route left, not only of shorts (``ECO_REROUTE_MARKERS``).

3. Clock gates left in place and moved by name
==============================================

top_final_15 builds the tree with no gate moved (the default after the
tenth pass). At global route, before repair, setup read -82.2 ps; after
repair -60.5 ps (TNS -377.0 ps, 5 endpoints below zero), all on
clock-gate enables: ``u_gather/g_slot[1]``, ``[5]``, ``[3]`` and ``[6]``
and ``u_ingress/u_pot_port/u_main_gate``. On the worst path the launch
register ``u_gather/result_valid_q[3]`` is clocked 554.2 ps after the
edge and the slot gate 287.5 ps after it: the gate stands 83 um from its
registers, beside its enable logic, so the tree clocks it near its root
and the enable has 267 ps less than a cycle. Hold was repaired to
+15.0 ps with 2,052 hold cells.

In top_final_14 moving all 37 gates had taken these enables to -0.3 ps
but put the ingress port and write registers early and late. The tree
stage now moves only the gates whose names match
``TOP_CTS_GATE_MOVE_NAMES`` (commit afae37a): the gather's eight slot
gates (83 to 91 um) and the pot port's main gate (58.9 um). That run is
top_final_16.

4. The staging channel's grid
=============================

In top_final_14 the top's clock-tree cells over 1.1% all stand at the
two edges of the staging channel, at x = 126.3 um and 141.1 um, within
2.6 um of the memories' faces (x = 123.70 and 143.75 um); the worst is
``clkbuf_1_1_0_core_clk`` at 1.497% (VDD, own-ir-split). Along its row
the drop falls from 1.50% at the row's west end to 0.75% six microns
east. The grid explains it: the core's M5 straps (pitch 5.4 um) that
fall within 2 um of a memory are cut by the memories' grid halo, so
over the 20 um channel only the pairs at x = 131.0 and 136.4 um run
through, and a cell at a row's end hangs 5 to 7 um of M1 and M2 rail
away from its nearest via to M5.

Four grids were tried on top_final_14's routed database (the grid
ripped up and rebuilt with ``pdngen``, then ``scripts/ir_split.tcl``
with top_final_14's power), clock cells judged against 1.1%:

.. code-block:: text

   grid                                         rail drop VDD / VSS   clock cells over 1.1%, worst
   as built                                     1.497% / 1.501%       VDD 7, VSS 8; 1.497% / 1.501%
   v1: core M7 pitch 10.8 um                    1.390% / 1.390%       VDD 5, VSS 5; 1.377% / 1.390%
   v2: channel's M7 keep-out removed            1.497% / 1.501%       unchanged (one pair falls there)
   v3: memories' grid halo 0.5 um               1.417% / 1.500%       VDD 2, VSS 8; 1.417% / 1.500%
   v4: v3 and core M5 pitch 2.7 um              1.397% / 1.193%       VDD 0, VSS 1; 1.037% / 1.103%

With the halo at 0.5 um the straps at x = 125.6 and 141.8 um run
through the channel, but the VSS strap at 125.52 to 125.64 um lies just
west of the rows, which start at 125.77 um, so only VDD gained there.
Halving the M5 pitch gives every row end a strap within 2.7 um and
leaves one clock cell 0.003 points over. A global route of
top_final_14's placement with grid v4 against the same placement with
the built grid gives its cost in tracks (section 5).

5. Track cost of grid v4
========================

Global route (``global_route``, 30 congestion iterations, the flow's
layer adjustments, two threads) of top_final_14's placement before the
tree, once with the built grid (trial g0) and once with grid v4 built
over it (trial g4). Neither overflows:

.. code-block:: text

   layer   resource g0   resource g4   change    usage g0   usage g4
   M2        1,495,806     1,495,806     0.0%      25.07%     25.25%
   M3        2,685,601     2,580,826    -3.9%      25.55%     26.22%
   M4        2,257,139     2,221,931    -1.6%      22.58%     22.55%
   M5        2,220,252     2,096,721    -5.6%      18.61%     19.62%
   M6        2,263,313     2,259,617    -0.2%      16.54%     16.91%
   M7        3,510,112     3,510,112     0.0%       6.12%      6.55%
   wire      1,621,002 um  1,625,699 um

The doubled M5 straps and their via stacks take 5.6% of M5's and 3.9%
of M3's resource; the routes keep their layers. Grid v4 is not built
into a run in this pass: the top's runs of this pass had already been
placed on the built grid, and a run from the grid on takes about four
hours before its sign-off.

6. top_final_15 and top_final_16 to detailed route
==================================================

Both runs took the constant-net repairs of section 2. top_final_15
(commit 5a8cbd6, no gate moved) was stopped in its detailed route's
first iteration, once its global route had shown the slot gates'
enables (section 3), so that top_final_16 had the eight threads alone.

top_final_16 (commit afae37a, the nine named gates moved): the tree
stage took 1,020 s, the global route with its repair 2,755 s. Setup
read -107.4 ps before repair (the pencil entries' select from
``u_gather/beat_high_q``) and -59.2 ps after it (TNS -408.1 ps), hold
+15.0 ps at FF with 2,052 hold cells. The slot gates' enables are no
longer among the ten worst paths of the stage's report, but
``u_ingress/u_pot_port/u_main_gate`` still misses: its gate is
clocked 318.7 ps after the edge against 569.1 ps at the launching
register ``u_ingress/u_net_port/main_valid``, the same as in
top_final_14, whose repair at global route had brought that path to
-2.7 ps; this run's repair brought it from -61.7 to -56.5 ps. The gate's
enable, ``main_free & (skid_valid | ready_q)`` in ``rtl/gre_top_skid.sv``,
takes ``out_take`` from the ingress arbitration, whose cone reaches back
to the other ports' registers. Next in the report come eight entries
of ``u_gather/g_slot[0]`` (-36.5 to -21.2 ps) and the spr port's main
gate (-18.3 ps).

Its detailed route (four iterations and the guide pass, 3,785 s,
16.0 GB) went 20,036, 1,940, 867, 18 and 2 violations. The two left are
metal spacing, neither at the notch: M5 at (263.62, 113.26) um between
``result_data[687]`` and u_slice_2's edge, and M2 at (143.74, 166.04) um
between ``u_staging/u_ram_odd/macro_write_data[215]`` and the odd
memory's edge. There is no short.

The ECO round was left out (``TOP_ECO_ROUNDS=0``) so that the sign-off
could run inside this session: the round's reroute takes about an hour
at the top, and a sign-off about two.

7. top_place_17: grid v4 to global route
========================================

Commit 6d3a87c (grid v4 of section 4, the named gate move, the
constant-net repairs) from top_final_14's synthesis and floorplan: grid
269 s, placement 1,708 s, tree 703 s, global route with repair 2,929 s,
four threads, beside top_final_16. Placement read setup +15.3 ps
(top_final_14's placement: +11.8 ps). The global route has no overflow
on any layer (M5 at 20.1% of its resource, M3 at 26.8%) and
1,652,229 um of wire (top_final_16: 1,666,859 um). Setup read
-142.1 ps before repair and -1.7 ps after it (TNS -4.0 ps, three
endpoints: ``u_ingress/u_net_port/main_word[84]`` and two bits of
``u_gather/read_axis_q``); hold at FF -54.0 ps before repair and
+14.3 ps after it, with 459 hold cells (top_final_16: 2,052). The
gate enables that limit top_final_16 are not among its violators. Its
detailed route was started at the end of this pass as top_final_17
(section 9).

8. top_final_16: ECO round, final stage and own checks
======================================================

Without a round, the extracted wires of top_final_16's route read setup
-67.8 ps (TNS -4,105.9 ps, 217 endpoints) and hold -41.0 ps at FF (104
endpoints, the data registers of ``u_ingress/g_write[2]`` from the spr
and net ports' ``main_word``), where the global-route estimate had read
+15.0 ps. The default ECO round (sizing and Vt swaps for setup, hold
cells, the two marker nets rerouted) then ran on eight threads
(3,248 s, 19.6 GB): its repair read setup +4.7 ps and hold +10.0 ps
before the reroute; 1,815 nets were changed and rerouted (detailed
route 2,640 s: 1,566, 59, 27 and 1 violations). On the new extraction
setup reads -62.7 ps (TNS -2,305.2 ps, 161 endpoints) and hold
+10.0 ps. Sizing gave back 5.1 ps of setup on the worst path, which
still starts at ``u_ingress/u_net_port/main_valid`` and ends at the pot
port's main gate (-62.7 ps), the write registers of ``g_write[0]``
(-51.1 ps) and the spr port's main gate (-43.9 ps). The one marker
left is the M5 spacing at u_slice_2's edge; the M2 marker at the odd
memory is gone. Final stage 705 s, GDS 45 s.

Own checks on top_final_16 and slice_final_8 (``make -k``):

.. code-block:: text

   FAIL flat timing SS: setup WNS -62.7 ps, TNS -2305.2 ps, 161 failing endpoints
   PASS flat timing FF: setup WNS 152.6 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 2.0 ps, TNS 0.0 ps, 0 failing endpoints
   FAIL clock skew SS: core_clk skew 203.8 ps over 35088 registers, limit 100 ps
   FAIL clock skew FF: core_clk skew 185.2 ps over 35088 registers, limit 100 ps
   PASS slice utilization: 56.7% (6877.2 of 12135.2 um2), target 54% within -2/+6 points
   PASS slice channels: 2 channels, each at most 12.0 um
   PASS SLVT share: gre_top 2.22%, gre_slice 0.66%, top and 4 slices 1.23%, each at most 28.0%
   PASS scan_shift_sim: 8 chains of each level, slice 5239 registers, top 35131 registers

Flat hold passes for the first time (+2.0 ps at FF). Flat skew is worse:
the latest registers are slice 3's and slice 2's (``u_slice_3/u_fold``
at 663.5 ps late arrival at SS, against 598.7 ps in top_final_14), the
earliest ``u_ingress/u_spr_port/skid_word[62]`` (459.7 ps). Slices 0
and 1 arrive as in top_final_14 (554.8 and 560.5 ps against 549.1 and
552.3 ps at the same fold register), so the branch to the south arm's
slices came out about 60 ps later after routing than in top_final_14.

9. top_final_17 to detailed route
=================================

top_place_17's global route went on to detailed routing (four
iterations and the guide pass, eight threads, 4,787 s, 16.5 GB, beside
top_final_16's ECO round and sign-off): 23,670, 3,132, 1,732, 30 and 3
violations. The three left are metal spacing: M3 at (187.73, 91.78) um
between ``u_gather/net24167`` and a VSS strap, and two M2 markers at
the notch corner (192.23, 192.55) um. Its ECO round, final stage and
sign-off were not run in this pass; the database stays in the build
cache, and the next pass starts from it.

10. Sign-off of top_final_16
============================

The slice's sign-off ran again at commit 5a8cbd6 on slice_final_8
(``-j 8``, 11 minutes): SIGNOFF PASS, 29 passed, its ``record`` check
comparing its 53 figures with ``runs/signoff.csv``. Its folder served
the top's ``levels`` check.

The top's sign-off ran at commit afae37a, whose flow built the run,
with every check (``signoff run signoff/gre_top.toml -j 12``), beside
top_final_17's detailed route and the netlist simulations. Items as
read from its log:

- Passed: lock, rebuilt, size, design, equiv, structure, rtl, bench,
  coverage, gatesim, mutants, drc, placement, grid, crossings,
  parasitics and corners, among others listed below.
- ``lvs``: every item of the layout passed; the check failed only its
  consistency item, since nothing failed under the pending row
  ``gre_top:lvs``, which is removed. top_final_14's short is gone.
- ``electrical``: 2 pins over the slew limit at SS in every mode (the
  slice inputs ``u_slice_3/write_data[77]`` at 327.4 ps and
  ``u_slice_0/write_data[126]`` at 326.2 ps); none at TT or FF, and no
  capacitance miss. The 15 other pins of top_final_14 are under the
  limit.
- ``slack``: setup -62.7 ps at SS in func and mbist (161 endpoints);
  hold -14.8 ps at FF in func on input ports against their reference
  register (115 endpoints; ``net_halo_ready`` into
  ``u_gather/halo_valid_1``, whose clock arrives 365.3 ps after the
  edge against the reference register's 289.2 ps), -7.8 ps at FF in
  scan_shift and mbist, -0.1 ps at TT in func.
- ``clocks``: port-register skew 61.7 ps at SS, 57.2 ps at TT and
  54.7 ps at FF against 45.5 ps (874 of 3,028 port registers over at
  SS, the earliest ``u_ingress/u_spr_port/skid_word[62]`` at 428.2 ps
  against a mean of 489.8 ps), although the spr port's gates were left
  in place: the gate move of top_final_14 was not the only cause. Clock
  slew 197.2 ps at TT on 4 APB register pins, as in top_final_14.
- ``ir``: VDD 5.8013% and VSS 6.156% at u_slice_3's one node, as in
  every top before; the row keeps its 'tool:' reason.
- ``power``, ``macros``, ``sdc``, ``constrained`` and ``exceptions``
  pass.

Own checks after the sign-off's power and ir: ``make own-clock-drop``
reads the top's clock cells at 1.625% (VDD) and 1.675% (VSS), both at
``wire32303`` on the east edge of the staging channel, on the grid of
the M5 pitch of 5.4 um (section 4), and the slice's at 0.519%. A first
``make own-ir-split`` started while the sign-off was still writing its
power file and failed on a line with 2 fields of 6, as it should; it
was run again (section 11).

11. The top's drop on top_final_16
==================================

``make own-ir-split`` on top_final_16 with its sign-off's power reads
VDD 10.46 mV (1.660%) and VSS 10.74 mV (1.705%) against 1.6%, both at
the clock buffer ``wire32303`` at (141.10, 113.40) um on the east edge
of the staging channel; the slices' pins read 0.99% to 1.20%. This is
the spot of section 4 on the grid with M5 at 5.4 um: top_final_14 read
1.497% and 1.501% at the channel's west edge on the same grid and
placement, with other repair and clock cells; what raised the east edge
by 0.2 points was not traced. The grid of commit 6d3a87c is in
top_final_17.

12. Verdict of top_final_16's sign-off
======================================

The run took 2 hours 3 minutes (``-j 12``) and ended:

.. code-block:: text

   SIGNOFF FAIL gre_top (not signed off): 23 passed; failed: lvs, levels, record;
   open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, faults

- ``lvs`` and ``levels`` fail only their item ``pending/*``: nothing
  failed under the rows ``gre_top:lvs`` and ``gre_top:levels``, which
  are removed. The slice's record of commit 5a8cbd6 satisfied
  ``levels``.
- ``record`` fails on one of its 54 figures: setup_slack_ns -0.0627
  against -0.000293 in ``runs/signoff.csv``, which holds top_final_14's
  figures from the ``--record`` run of its sign-off. This run was not
  made with ``--record``, so the file is unchanged; the next top
  sign-off with ``--record`` writes its own.
- ``routing`` is open on the one M5 spacing marker at u_slice_2's edge
  (the check read it at (263.628, 113.291) um).

Timing summaries of this sign-off and of the flat run are in
``runs/timing_gre_top.rst`` and ``runs/timing_flat.rst``
(``make timing-summaries``); ``runs/timing_gre_slice.rst`` is of the
slice's sign-off at 5a8cbd6.
