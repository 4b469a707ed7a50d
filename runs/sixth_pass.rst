..
   ------------------------------------------------------------------
   sixth_pass.rst  Top routed on the signed-off slice, ECO and sign-off
   ------------------------------------------------------------------

###########################################################
Sixth pass: the top routed on the signed-off slice's views
###########################################################

This record covers the runs after the fifth pass. Figures are at SS
with 5% OCV and the 27 ps setup uncertainty unless a line says
otherwise. Flow stages ran on four threads, detailed routing and the ECO
on eight, sign-off with ``-j 4``. The build folder of the fifth pass was
still there, so top_final_7 went on from its global route after the
clock tree (commit 47f465b).

1. Scan input of chain 0
========================

Chain 0 begins in ``gre_regs`` at a register clocked by ``apb_pclk``
(the RTL passes ``test_scan_in[0]`` to ``u_regs`` as its scan input).
Its input delay counted from the core clock's reference register, whose
tree latency (585 to 603 ps) the crossing's ``set_max_delay
-ignore_clock_latency`` bound does not take off an input delay
(``fifth_pass.rst`` section 8). The constraints now give that port the
APB registers' clock as reference (commit ab5d013). On top_final_7's
clock-tree database, timed in one session with each SDC:

.. code-block:: text

   old SDC: u_regs/config_register[4]/SI  setup -232.74 (VIOLATED)
   new SDC: u_regs/config_register[4]/SI  setup 9288.72 (MET), hold 89.26 (MET)

The top's early sign-off on the netlist passes with the new SDC
(``constrained`` 26 of 26, ``sdc`` 30 of 30, ``exceptions`` 3 of 3).

2. Clock-gate enables: gates split by location (experiment)
===========================================================

Review finding F6: 42 of the top's 44 clock gates clock 257 to 279
registers each (a word of 256 bits or more), the other two 44, each
through a tree of its own three to seven buffer levels deep. A gate's
CLK pin arrives 177.4 ps on average before its registers (top_final_7
after the tree), and an enable from an input port loses that time,
since the port budgets count from the mean register arrival. The worst
at the tree stage is ``net_halo_ready`` into
``u_gather/u_halo_out/u_gate/u_icg`` (ENA).

A scratch copy of the tree stage (``cts.tcl`` with a step ahead of the
tree builder) cut every gate's registers in halves along the longer
side of their box until each group had at most 32, and gave each group
a copy of the gate at its centroid with the same clock, enable and test
enable. It ran on top_final_7's placement with the new SDC, on four
threads. top_final_7's own tree-stage database was timed again with the
new SDC for the comparison (placement parasitics in both):

.. table:: Tree stage of top_final_7 and of the split-gate experiment

   ==============================  ==================  ====================
   Figure                          top_final_7         gates split at 32
   ==============================  ==================  ====================
   Gates                           44                  468
   Gate CLK to its registers       177.4 ps            92.3 ps
   Worst gate enable (halo out)    -292.4 ps           -252.9 ps
   WNS / TNS after the stage       -292.4 / -1345.4    -252.9 / -11128.6 ps
   Hold buffers                    2,218               2,715
   ==============================  ==================  ====================

The copies' CLK pins moved about 85 ps later, but each enable now fans
out to 8 to 16 gates spread over the word's registers, and its arrival
moved later by nearly as much: the worst enable gained 39.5 ps, and TNS
grew eightfold with the number of gate endpoints. Splitting the gates
alone does not mend F6, and it is not built.

The enables that fail come from ports in the same cycle: the halo output
entry loads when ``halo_take`` is set, which needs ``net_halo_ready``,
and the network port's main entry loads when ``net_ghost_valid``
arrives. What the finding calls for is at the RTL: entries whose gate
enable depends only on registers (a two-entry output queue whose read
pointer alone follows the ready, and input entries that load whenever
the port is ready, with the valid kept in flip-flops). That change is
not made in this pass.

3. Detailed route of top_final_7
================================

top_final_7 (staging memories moved, slice_final_8's views) was routed
with four detailed-route iterations on eight threads in 69 minutes
(peak 15.1 GB), against the trial top_final_6 of the fifth pass:

.. table:: Violations after each detailed-route iteration

   =========  ===========  ===========
   Iteration  top_final_6  top_final_7
   =========  ===========  ===========
   0          17,620       17,602
   1          1,742        1,550
   2          630          588
   3          9            21
   guides     7            4
   =========  ===========  ===========

The four that remain are metal spacing at the notch's west edge, just
above the inner corner, each listed twice in ``5_2_route_drc.rpt``:

.. code-block:: text

   Metal Spacing  (192.2270, 193.8510) - (192.2400, 193.8690) on Layer M2
   Metal Spacing  (192.1710, 195.3920) - (192.2400, 195.4240) on Layer M6

None lies at the staging memories or in the channels beside them.

4. ECO round at the top
=======================

One round of repair on extracted parasitics ran on top_final_7's route
(``make top-eco TOP_ECO_ROUNDS=1``), in the build folder of top_final_7.
Its result is run top_final_8. Extraction, repair and legalization took
eight minutes:

.. code-block:: text

   5_3_eco_round1_before: setup WNS -241.4 ps, TNS -5149.1 ps, 166 endpoints, hold WNS -107.1 ps, 1275 endpoints
   5_3_eco_round1_before: 342 max slew violations, worst slack -153.6 ps
   5_3_eco_round1_repaired: setup WNS -241.4 ps, TNS -758.7 ps, 18 endpoints, hold WNS -0.4 ps, 1 endpoints
   5_3_eco_round1_repaired: 13 max slew violations, worst slack -47.3 ps
   round 1: 2977 cells added, 321 resized, 0 removed

The 18 setup endpoints that repair left are clock-gate enables
(section 2). The reroute's first pass gave 20,514 and 448 violations
after iterations 0 and 1. In iteration 2 the router stopped on a pin
with no access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress/g_write\[3\].data_q\[43\]$_DFF_P_/D does not have access point
   DRT-1231 on 1 nets, 1 wires destroyed

The stage then destroyed that net's wires and ran the whole detailed
route again, as written, which doubled its time to about two hours.
Since that left no time for a sign-off of top_final_8 in this pass,
top_final_7's route went on in a copy of its build folder with no ECO
round (``TOP_ECO_ROUNDS=0``, antennas only) to its final database and
GDS, and a sign-off of that database was started (section 6). The ECO
run itself was stopped by the end of the pass with its reroute
unfinished, so top_final_8 has no routed database.

5. Standard cells drawn twice in the top's GDS
==============================================

Sign-off's ``lvs`` on top_final_7 stopped before tracing:

.. code-block:: text

   fail gds/cells: 1 cells differ between the GDS and the database: gre_slice is not drawn as in its library
   error run: the connections were not traced, since the cells differ

The kit's merge script reads each GDS into one layout with KLayout's
default conflict rule, which adds a cell's shapes to an existing cell of
the same name. The slice's GDS carries its own copies of the standard
cells and its via cells, so every standard cell of the top was drawn
twice, and the slice's vias were merged into the top's vias of the same
names. ``flow/gds_merge.py`` now empties the block's copies of library
cells and prefixes its other cells with the block's name before the
kit's script merges the files (commit b026a49). On top_final_7's DEF:

.. table:: Shapes under the slice cell, counted through its hierarchy

   ==========================  ============
   GDS                         Shapes
   ==========================  ============
   Slice's own GDS             9,295,378
   Top's GDS, kit merge        17,476,029
   Top's GDS, gds_merge.py     9,295,378
   ==========================  ============

The slice streams out with the new script at the same size as before.

6. Sign-off of top_final_7, stopped
===================================

``signoff run signoff/gre_top.toml -j 4 --record`` on top_final_7's
final database (commit 996fbba, GDS of the kit's merge) was stopped by
the machine's shutdown before it ended, so it has no verdict and its
record was not kept. The items that had finished when it stopped:

.. code-block:: text

   PASS  lock, rebuilt, size, design (14 of 14), structure, equiv, rtl,
         bench (16 of 16), placement, coverage, gatesim (24 of 24)
   OPEN  lvs: gre_slice is not drawn as in its library (section 5)

The remaining items (timing, clocks, electrical, drc, ir and the rest)
had not reported. The build folders of this pass did not survive the
shutdown, so the next pass builds both levels again from committed
files.
