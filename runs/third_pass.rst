..
   ------------------------------------------------------------------
   third_pass.rst  Slice closure runs, top floorplan and clock balance
   ------------------------------------------------------------------

###############################################
Third pass: closure of the slice, top floorplan
###############################################

This record covers the closure work that followed the second pass
(issue of the closure pass). Figures are at SS with 5% OCV and the 27 ps
setup uncertainty unless a line says otherwise. Flow stages ran on four
threads, detailed routing and the ECO on eight.

1. Changes to RTL and constraints
=================================

The worst functional setup path of slice_final_4 (-67.6 ps) started at
``write_axis_q[1]``. Its decode spread over 360 ps through three levels of
fanout buffers (20, 67 and 21 loads) to every lane's 64-bit multiplexers.

.. code-block:: text

   write_axis_q[1]$_DFF_P_/QN        0.3813
   place1991/Y (BUFx3, 20 loads)     0.4469
   u_fold/load_slew5557/Y (67)       0.6044
   u_fold/place1535/Y (21)           0.7443
   ... u_fold/g_lane[1].g_set[1].data[42]/D   1.1778   slack -0.0676

The slice now decodes the beat format at its port: the lane rotation is
held once per lane and the pair and spread selects once per word (16
registers, commit 80f680e). They end scan chain 0, which grows from
4,330 to 4,394 places at the top. ``doc/plan.rst`` section 11 lists the
change.

The BIST paths into the banks missed by 290.8 ps because implementation
repaired only the functional mode. Implementation now reads
``gre_<level>_flow.sdc``, which leaves ``test_mbist_en`` free so that both
multiplexer inputs of every bank pin are repaired, and does not time the
enable itself as data (commits 80f680e and 16bbb7b).

At the top, the recovery bound of ``core_rst_n`` ignored clock latency at
the synchronizers but kept the 555 ps tree arrival of the input delay's
reference pin, so a 287 ps path missed by 467 ps. Its half period
outside now counts from the clock edge (commit 553fb79). A false path
from ``test_scan_in`` in the functional modes was tried for the 109.5 ps
miss into the first scan flip-flops and taken back, because it left
those SI pins unconstrained.

The locked limits of the closure were copied in: the top's ceiling is
112,000 cells, and the outlines are die-area goals. The floorplan scripts
take the slice die of 112.32 um square and the top's bounding box of
453.17 x 461.16 um as fixed sizes. The size check on top_final_3 passes
(51,584 cells), and its pending row is gone.

2. Slice run slice_final_5 and its sign-off
===========================================

slice_final_5 is the RTL of 80f680e with the clock tree of the second
pass, built before the enable was taken out of the flow's timing. It
synthesized to 30,765 cells (31,403 before the beat format change) and
routed with no overflow and no router violation. The flow's own final
figures (setup -33.0 ps, hold -36.4 ps) were all on paths from
``test_mbist_en`` as data, which no sign-off mode has, and led to commit
16bbb7b.

``signoff run`` gave SIGNOFF FAIL with 25 checks passed. Setup passed in
every mode and corner (+0.4 ps at SS), including the BIST paths that had
missed by 290.8 ps.

.. table:: Sign-off of slice_final_5, failing items

   ==============  ==================================================================
   Check           Item
   ==============  ==================================================================
   slack           hold -6.0 ps at SS (``write_index[4]`` into its port register),
                   -20.6 ps at FF (fold bank data into ``wdata_in``, 98 endpoints)
   clocks          port skew 55.3 ps against 45.5 ps; clock slew 122.5 ps at TT
                   against 60 ps (102 pins)
   ir              VDD 1.083%, VSS 0.990% against 0.8%, at ``clkbuf_leaf_7_core_clk_regs``
                   (38.61, 78.57 um)
   record          setup slack, cell count and wire length moved from the recording
   ==============  ==================================================================

The drop sat at the east end of a rail stub that runs 5.3 um from the
last M5 strap to the row cut 2 um short of bank ``s1_l2`` (x 39.04 um).
The core's M5 straps stop at the bank grid's halo, so every bank had
stubs of 4.4 to 5.3 um on both sides. slice_final_4 passed at 0.589% on
the same grid, with no clock leaf at such an end.

3. Slice clock tree and grid
============================

Every clock pin over 60 ps sat on an ungated register leaf that also
carried bank clock pins of 25 fF each; ``clkbuf_leaf_15`` drove 16
registers and four banks, 122 fF. Each bank now has a branch of its own,
a trunk buffer beside the driver of its nearest leaf's parent and a
BUFx12f at the bank's pins. An endpoint that hold repair gives up on
(RSZ-0064) gets an HB4 delay cell at its pin where its setup slack is at
least 150 ps. The scan enable, a chain 47 buffers deep, is now a tree by
location after global placement: BUFx4 leaves of up to 16 loads and
BUFx12f up to eight above them (commits df46524 and 5dc2818).

These figures were measured at the clock-tree stage on the placement of
slice_final_4, one corner per session, with placement parasitics.

.. table:: Clock tree of the slice, before and after

   ==================================  ======================  ======================
   Figure                              Before                  After
   ==================================  ======================  ======================
   Clock-pin slew at TT                186.9 ps, 77 over 60    35.0 ps, none over
   Port skew at SS, TT, FF             61.4, 42.0, 35.8 ps     34.8, 29.6, 26.3 ps
   Setup WNS at SS                     8.2 ps                  6.1 ps
   Hold WNS at FF                      8.0 ps                  0.0 ps
   Scan enable depth                   47                      7
   ==================================  ======================  ======================

The M5 straps of the slice's core grid now stand on a 2.7 um pitch
(commit b8cf9d3), so that no rail stub is longer than 2.7 um. The placed
slice still routed globally with no overflow (M5 at 23% use).

4. Slice run slice_final_6 and its sign-off
===========================================

slice_final_6 has the RTL of 80f680e, the new clock tree and scan enable
tree, the 2.7 um M5 pitch and the flow constraints of 16bbb7b. It routed
with no overflow and no violation. ``signoff run --record`` gave 26
checks passed, with slack open and clocks failing only on its pending
row, which covered nothing any more and is removed.

.. table:: Sign-off of slice_final_6

   ==============  ==================================================================
   Check           Result
   ==============  ==================================================================
   slack           setup -19.8 ps at SS (2 endpoints, ``read_axis[1]`` into
                   ``u_transpose/read_address[2]``), hold -0.6 ps at FF (2 endpoints,
                   ``write_index[1]`` into its port register); open
   clocks          every item passes (port skew and clock slew within their limits)
   ir              pass, at the S4 window power of 82.0 mW
   power           82.0 mW over slice 0's 128-cycle virus window (74.7 mW before)
   all others      pass, among them routing, drc, lvs, electrical, gatesim, mutants
   ==============  ==================================================================

The two setup misses and two hold misses are port paths. Inputs count
from the mean clock arrival at the registers, and the port registers'
clocks now lie within a few picoseconds of it, so hold at a port
register is met by the input buffer alone, and its repair lengthens the
shared port net. This is open.

5. Top floorplan
================

``runs/top_floorplan.rst`` gives the cause of the top's 9,039 M7
overflows over slice 1: the slice's abstract closed each pair of M6
supply straps as one obstruction, and the global router then took all
nine M7 tracks of every routing cell above it as closed. Over slice 1 a
strap-pair row had 25 M7 tracks for 452 wires, while a row between pairs
had 1,638 tracks for 351. The detailed route of top_final_3 left only 73
of its 2,194 violations over slice 1, since the metal itself was free.

Two changes answer it. The abstract leaves out every M6 obstruction that
spans exactly one VDD and one VSS pin strap, since the pins already show
that metal (commit b8cf9d3; 21 left out). Slice 0 stands in the
north-east corner of the north arm against the notch, so that 645 of its
842 pins lie over the notch strip and their buses run down it, and
slice 1 gets M7 straps at 10.8 um like the other slices. With the old
abstract that floorplan cut the overflow from 11,242 to 3,801 before the
clock tree (``top_floorplan.rst``).

The review of the change (``doc/design_review.rst`` section 3) found
that it left 31.32 um between slices 0 and 1 against the requirement of
at most 12 um, and that the floorplan check had been widened to 32 um.
Slice 1 now stands 11.88 um below slice 0, the channel above the elbow
takes the 31.32 um, and the check holds the slices to 12 um again
(commit 2013a2f). Its other findings (F2 to F8) stay open in that table.

The top was placed on the clock-tree views of slice_final_6's slice with
the new abstract (run top_place_6). Global route before the clock tree
gave 923 overflows in all, 104 of them on M7, against 11,242 and 9,039 in
top_final_3 (``gre_top_global_route.png``). Placed setup at SS is
-51.9 ps and -194.9 ps with global-route parasitics. The top's clock
tree, detailed route and sign-off were not run in this pass.

6. Top clock balance
====================

``flow/clock_balance.tcl`` runs after the top's tree is built. It removes
the 25 delay buffers that the tree builder put on clock-gate branches,
which caused the latest arrival of 776 ps, and pads early branches with
buffers one net at a time, counting each slice at its pin arrival plus
its measured internal mean of 252 ps at SS. On the placement of
top_final_3 (run top_cts_balance_2, clock-tree stage, placement
parasitics) the top registers' late spread fell from 204 ps to 115 ps at
SS, the slices' from 94 to 18 ps, and no port register stayed over
45.5 ps. Setup fell from -235 to -574 ps, because the clock-gate CLK
pins arrive 289 ps ahead of their registers, and hold from +6.6 to
-16.2 ps. ``doc/plan.rst`` 7.6 gives the budget, and review finding F6
keeps this open.

7. Power window and hand-off
============================

The virus run now requests set 0's x pairs slice by slice, so each slice
has a 128-cycle window in which it folds and serves pencils at full rate
(``doc/verification.rst`` section 3 gives the windows and powers). Slice
0's window is the highest at 82.3 mW on slice_final_4's netlist, against
74.9 mW over the 512 cycles, and the slice's sign-off uses it.
``make handoff`` and its read-back are recorded in ``handoff.rst``. The
scan-shift read-back fails at both levels, since OpenSTA passes no
rising edge through a clock gate whose test enable is held at 1.

8. Open after this pass
=======================

- Slice: two setup and two hold misses on port paths (section 4).
- Top: clock tree, detailed route, ECO and sign-off on the new
  floorplan; the clock balance's cost at clock-gate enables (F6); the
  review findings F2 to F8; the drop in the staging channel; flat timing
  and skew through the hierarchy. Every top figure in ``signoff/pending``
  is still from top_final_3.
- The hand-off views of the final databases, the final netlist
  simulations and release 1.0 wait for the top's closure.
