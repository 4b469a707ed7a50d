..
   ------------------------------------------------------------------
   seventeenth_pass.rst  Sign-off of top_final_21e against the pending file
   ------------------------------------------------------------------

##########################################################################
Seventeenth pass: sign-off of top_final_21e
##########################################################################

This record covers the whole sign-off runs of top_final_21e (the
layout of the sixteenth pass: top_final_21 through the ECO stage
``flow/final_eco.tcl`` at commit 617bdf3, on slice_final_10) against the
pending file of commit 9bdd9f5, in which the rows of top_final_21's
setup, slew, routing and clock misses are removed. No layout was built
in this pass. Figures are at SS with 5% OCV unless a line says otherwise.

1. First whole run
==================

``signoff run signoff/gre_top.toml --out build/signoff/gre_top -j 12``
(signoff 1.6d) started at 05:31 UTC and ended after 9,072 s with
SIGNOFF FAIL: 29 checks passed, ir open on its pending row, and record
failed. Every check that had not reported in the sixteenth pass passed:

.. table:: Checks of the first run that the sixteenth pass had not seen

   ===========  =======  ======================================================
   Check        Verdict  Items
   ===========  =======  ======================================================
   slack        PASS     63 of 63: setup +7.3 ps at SS (func, mbist), hold
                         +8.5 ps at FF in every mode
   electrical   PASS     19 of 19: slew 317.0 ps at ``u_ingress/_8492_/C1``
                         against 320 ps, capacitance 13.84 fF against 23.04 fF
   clocks       PASS     24 of 24: core_clk port skew 40.2 ps at SS against
                         45.45 ps (``u_gather/u_brick_out_1/entry[106]`` at
                         492.9 ps, mean 533.1 ps over 3,029 port registers);
                         33.1 ps at TT, 29.8 ps at FF; clock slew 43.2 ps at TT
                         against 60 ps
   routing      PASS     6 of 6: 0 open, 0 short, 0 rule violation on 79,640
                         signal nets
   sdc          PASS     30 of 30
   constrained  PASS     26 of 26
   exceptions   PASS     3 of 3: 13 exceptions, each with a reason and a path
   levels       PASS     gre_slice's report says PASS
   goals        PASS     3 of 3: ghost 8.000 and pencil 7.922 points a cycle,
                         die 208,983 um2
   faults       N/A      no fault is listed
   record       FAIL     41 of 54 items
   ===========  =======  ======================================================

The mean core_clk arrival at the port registers is 533.1 ps at SS,
401.7 ps at TT and 330.2 ps at FF; apb_pclk's is 262.5, 195.5 and
158.7 ps. The remaining checks repeat the sixteenth pass's results
(section 2 there): drc, lvs, macros, power (457.4 mW), placement,
crossings, gatesim, equiv, parasitics and corners pass, and ir reads
VDD 3.8913% and VSS 4.1743% at the one node of ``u_slice_1`` and
``u_slice_2``.

1.1 The routing check's two tilings
-----------------------------------

The routing check runs the router's rule check over the die in strips,
once on tiles of 17 um and once on tiles of 21 um. The first tiling
reported 35 markers (corner spacing, end-of-line spacing and keep-out,
metal spacing, one M2 minimum width) on 37 nets of the gather, the
ingress ports and the staging read data; the second reported 28 other
markers (one of them M5 spacing of ``result_data[907]`` against
``u_slice_3``). No marker appears in both, and the check passes with 0
violations. A probe session on ``build/gre_top/6_1_eco.odb`` ran
``drt::check_drc`` over 8 um boxes round four of the first tiling's
markers: on the database's own 0.57 um routing grid it reported none,
and with the grid set to 2.428 um (17 um over 7) it reported each of
them. While the check was still running, the 29 nets that the first six
strips of its first tiling named were added to ``flow/final_eco.tcl`` and the stage was started
in a copy of the build folder; it was stopped 20 minutes in, once the
check had passed, and the change was not kept.

1.2 The record check
--------------------

``runs/signoff.csv`` held the top's figures of top_final_17 (thirteenth
pass), which no later whole run had recorded. Thirteen figures lie
outside 2% of them: the virus window of the bench (``bench_virus_*``,
moved by the virus of every clock gate open and both staging memories
busy), power (457.39 mW against 378.8 mW), excepted endpoints (480
against 475) and wire length (1.5412e6 um against 1.5044e6 um). The
figures are recorded by the second run.

2. Second whole run, recorded
=============================

``signoff run signoff/gre_top.toml --out build/signoff/gre_top -j 12
--record`` started at 08:16 UTC on the same layout and pending file.

It ended after 8,391 s with SIGNOFF OPEN: 29 checks passed, ir open on
its pending row, and frozen, antenna, faults and record not applicable
(record wrote 52 figures to ``runs/signoff.csv``, which this commit
holds). Every figure of the first run came out the same: setup
+7.3 ps at SS and hold +8.5 ps at FF in every mode, slew 317.0 ps,
core_clk port skew 40.2 ps at SS, clock slew 43.2 ps at TT, power
457.39 mW, routing 0 violations (35 and 28 markers in the two tilings,
none in both), drc 0 violations, and ir VDD 3.8913% and VSS 4.1743%.
``runs/timing_gre_top.rst`` is generated from this run's reports.

.. table:: Sign-off of top_final_21e, recorded run

   ============  =======  =====================================
   Check         Verdict  Items
   ============  =======  =====================================
   lock          PASS     2 of 2
   frozen        N/A      the configuration freezes nothing
   rebuilt       PASS     1 of 1
   size          PASS     2 of 2
   design        PASS     14 of 14
   equiv         PASS     6 of 6
   structure     PASS     7 of 7
   antenna       N/A      the kit has no antenna rules
   rtl           PASS     6 of 6
   bench         PASS     16 of 16
   coverage      PASS     3 of 3
   crossings     PASS     10 of 10
   gatesim       PASS     24 of 24
   mutants       PASS     2 of 2
   placement     PASS     4 of 4
   grid          PASS     7 of 7
   macros        PASS     11 of 11
   lvs           PASS     7 of 7
   electrical    PASS     19 of 19
   parasitics    PASS     3 of 3
   slack         PASS     63 of 63
   corners       PASS     14 of 14
   power         PASS     4 of 4
   drc           PASS     3 of 3
   exceptions    PASS     3 of 3
   clocks        PASS     24 of 24
   constrained   PASS     26 of 26
   sdc           PASS     30 of 30
   ir            OPEN     0 of 2, on the row gre_top:ir
   routing       PASS     6 of 6
   levels        PASS     1 of 1
   goals         PASS     3 of 3
   faults        N/A      no fault is listed
   record        N/A      52 figures written, not compared
   ============  =======  =====================================

The top is therefore not signed off only because of the drop at the
slice pins: sign-off's ir check reads it on its one-node model, and the
project's split check (``make own-ir-split``, sixteenth pass section 3)
reads VDD 2.313% and VSS 2.141% against 1.6%.

3. Own checks, simulations and hand-off
=======================================

The layout is the sixteenth pass's, so its own checks, netlist
simulations and hand-off (sixteenth pass, sections 3 and 4) stand for
it and were not run again. The pictures in ``runs/`` were drawn again
from top_final_21e's GDS (routed), from this pass's first run's
voltage files (``gre_top_ir.png``) and from ``make own-ir-split``'s
files of the sixteenth pass (``gre_top_ir_split.png``); the slice's drop
map is of slice_final_10's sign-off.

4. Not done and known weaknesses
================================

- Open design items, each with its figure in ``signoff/pending``: the
  top's drop at the slice pins (``gre_top:ir``, ``ir_split``), the
  clock-tree cell drop and the flat skew at SS.
- The weaknesses of the sixteenth pass, section 5, stand: the final
  stage and the ECO rounds read the SDC before the parasitics; the ECO
  rounds can put a hold cell at the far end of a long input wire;
  ``flow/final_eco.tcl`` repeats lines of ``flow/eco.tcl`` and
  ``flow/final.tcl``.
- Release 1.0 is not made: the top has open items.
