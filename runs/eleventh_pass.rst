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
