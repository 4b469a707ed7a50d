..
   ------------------------------------------------------------------
   fourth_pass.rst  Slice port paths, the top on the routed slice
   ------------------------------------------------------------------

###############################################
Fourth pass: slice port paths, top on new views
###############################################

This record covers the closure runs after the third pass. Figures are at
SS with 5% OCV and the 27 ps setup uncertainty unless a line says
otherwise. Flow stages ran on four threads, detailed routing and the ECO
on eight.

1. The top kept the early slice LEF
===================================

``read_db`` replaces the whole database, including any LEF that was read
before it. The top's stages read the kit and the slice's views and then
the previous stage's database, so every stage after the floorplan used
the LEF that the floorplan had read. A session that read the routed
LEF (412 obstructions) and then ``3_place.odb`` held the early LEF's 205.

.. code-block:: text

   before: 412 obs
   after: 205 obs, libs 5

With ``TOP_ON_ROUTED_SLICE = 1`` only the Liberty views changed, so the
top of top_final_3 would have failed sign-off's ``macros`` again. The
floorplan, grid, placement and pre-tree global route of the top now run
on the routed slice's views as well, and ``TOP_ON_ROUTED_SLICE`` is 1 by
default (commit cfc903e). With 0 the whole layout is built on the early
views.

2. Slice port paths (slice_final_7)
===================================

In slice_final_6 the two setup misses (-19.8 ps) and the two hold misses
(-0.6 ps) were input paths. Sign-off times an input from a reference
register, here a gated register of the unfold
(``u_unfold/g_entry[5].data[181]``), while the port registers hang on
the branch behind the tree builder's seven delay buffers. The two
branches track the corners differently.

.. table:: Clock arrival of the input reference and the port registers

   ======  =========  ==============  ==========
   Corner  Reference  Port registers  Difference
   ======  =========  ==============  ==========
   SS      319.9 ps   295.1 ps        -24.8 ps
   FF      152.0 ps   201.4 ps        +49.4 ps
   ======  =========  ==============  ==========

Hold at FF therefore needs delay on those inputs that setup at SS
cannot spare. The setup path carries an HB4xp67 (111.8 ps at SS) from
the clock-tree stage's hold repair:

.. code-block:: text

   read_axis[1] (in)                      0.8768
   u_transpose/place1314/Y (BUFx3)        0.9813
   u_transpose/hold4906/Y (HB4xp67)       1.0939
   u_transpose/read_address[2]$_DFFE_PP_/D 1.1809   slack -0.0208

The ECO stage gained two steps (``flow/eco.tcl``):

- After hold repair, every hold path that repair gave up on (RSZ-0064)
  gets a delay cell in front of the gate input along it that has the
  most setup slack. In the slice this put an HB2xp67 at
  ``u_transpose/_5241_/A1`` (18.7 ps needed) and HB1xp67 cells at five
  ``write_index_q`` registers.
- Delay cells on paths under the setup margin are stepped down to
  lighter ones while the hold slack at their outputs stays over the
  margin.

.. table:: Attempts on the slice's port paths

   ==================  =======================================  ===================================
   Attempt             Change                                   Result
   ==================  =======================================  ===================================
   slice_final_6       ECO round of the third pass              setup -19.8 ps, hold -0.6 ps
   slice_final_7       delay cells at the branch, lightening    setup -18.8 ps, hold +8.0 ps
                       after repair (found no failing path)     (sign-off)
   slice ECO trial     lightening ahead of repair on the        the ECO's detailed route stopped
                       extracted wires                          with DRT-0206 (checkConnectivity,
                                                                ``write_op_q`` D pin); not kept
   ==================  =======================================  ===================================

In slice_final_7 the repair's own estimate passed the setup path by 3.8
ps before the reroute, and the reroute left it at -20.8 ps in the flow
and -18.8 ps in sign-off, still through ``hold4906``. The lightening
step saw no failing path at that point, so it changed nothing. Run
ahead of repair in the trial it stepped down two other delay cells
(``hold4700``, ``hold4862``) and not ``hold4906``, and the reroute
failed. The committed ECO is that of slice_final_7.

The sign-off of slice_final_7 (RTL 80f680e, flow cfc903e) ends SIGNOFF
OPEN with 28 checks passed and slack open on two endpoints:

.. code-block:: text

   OPEN  slack  52 of 54 items passed
     fail setup/func/SS: -0.018779 ns, read_axis[1] to u_transpose/read_address[2]$_DFFE_PP_/D;
          2 of 11668 endpoints miss
     fail setup/mbist/SS: -0.018779 ns, same path
   SIGNOFF OPEN gre_slice (not signed off): 28 passed; open: slack

Hold passes at every corner and mode (+8.0 ps), and clocks, IR
(82.0 mW), routing, DRC, LVS, electrical, gatesim and mutants pass. The
fix at the cause is in the slice's tree: the port registers should sit
on a branch that tracks the reference register across corners, instead
of behind a chain of delay buffers. That needs a new clock-tree run of
the slice and a new top, and is left for the next pass.

3. The top on the routed slice
==============================

The top was built again from its floorplan on slice_final_7's LEF and
Liberty views (run top_place_7, then top_final_4).

.. table:: Top global route before and after the iteration bound

   ============  ==========  ==============  =========  ==========
   Run           Iterations  Overflows       WNS        Time
   ============  ==========  ==============  =========  ==========
   top_place_6   8           923 (M7 104)    -194.9 ps  3.9 min
   top_place_7   30          237             -339.6 ps  33.9 min
   top_final_4   30          345 (after      -334.2 ps  44.0 min
                             the tree)
   ============  ==========  ==============  =========  ==========

The clock balance of ``flow/clock_balance.tcl`` ran on this placement for
the first time in the flow:

.. code-block:: text

   clock balance as built   13592 sinks, late arrival 421.4 to 613.7 ps, mean 511.0 ps
   clock balance: 27 delay buffers of the tree builder removed
   clock balance cut        13592 sinks, late arrival 391.7 to 545.8 ps, mean 459.9 ps
   clock balance balanced   13592 sinks, late arrival 495.7 to 529.8 ps, mean 506.8 ps
   clock balance: 454 buffers inserted on early branches

The tree stage ended at setup WNS -232.2 ps (TNS -1,364.6 ps), against
-574 ps in the prototype top_cts_balance_2 on the old placement. Hold
repair added 2,827 buffers. The worst paths at global route, by class:

.. table:: Worst setup paths of top_final_4 at global route

   ================================  ==========================================  =========
   Start                             End                                         Slack
   ================================  ==========================================  =========
   u_ingress/u_pot_port/main_word    u_ingress/g_write[1].data_q                 -334.2 ps
   u_staging/head_pointer[0]         u_ingress/g_write[1].data_q[102]            -235.7 ps
   test_scan_in[0]                   u_regs/config_register[4] (SI)              -176.6 ps
   u_slice_3                         u_gather/classify_enable_q                  -176.9 ps
   ================================  ==========================================  =========

Hold at FF reads -127.2 ps from ``u_slice_1`` into
``u_gather/halo_data_q`` at global route.

The first detailed route with twelve iterations reached 18,078
violations after its first iteration (22,371 in top_final_3), most of
them on M2 (5,253 end-of-line keep-out, 2,024 recheck, 1,449 shorts),
so the remaining violations come from cell density and pin access
rather than from the crossing of slice 1. That run was stopped after its
first iteration, because twelve iterations would not end within the
session. top_final_4 routes with four (``TOP_DROUTE_ITERATIONS = 4``).

Two ``make`` commands were started on the same build folder (the
pre-tree global route and the chain to GDS), and both rebuilt the
floorplan and placement of the top at once. The tree stage read one of
the two identical placements, but the bytes of the ``3_place.odb`` left
in the folder differ from the ones the tree's stamp recorded, so a later
``make`` rebuilds the top from its tree. top_final_4 was routed in a
separate build folder from the tree database of that run.

4. Slice hand-off read-back
===========================

``make build/handoff/gre_slice/readback.txt`` first stopped on the real
constraints: ``flow/handoff.tcl`` looked for the reason of each exception
only on the lines straight above it, and the BIST enable's case analysis
now stands inside an ``if`` (gre_slice_common.sdc line 24). The tracer now
also steps over the ``if`` and ``else`` lines of such a block. The
read-back of slice_final_7's views then gives sign-off's figures in func
and mbist at every corner:

.. code-block:: text

   PASS gre_slice  func   SS  setup WNS  -18.8 ps  TNS -19.2 ps  hold WNS 28.3 ps
   PASS gre_slice  func   FF  setup WNS  147.0 ps  TNS   0.0 ps  hold WNS  7.9 ps
   PASS gre_slice  mbist  SS  setup WNS  -18.8 ps  TNS -19.2 ps  hold WNS 28.3 ps
   FAIL gre_slice  scan_shift  SS  ...  6490 unconstrained endpoints

The scan_shift read-back still fails at all three corners, for the cause
given in ``runs/handoff.rst``: OpenSTA passes no clock edge through a
clock gate whose test enable is held at 1, so the gated registers are
untimed there. It stays a listed miss. The top's hand-off views were not
written in this pass.

5. Slice drop map
=================

``runs/gre_slice_ir.png`` is drawn by ``scripts/ir_map.py`` from the
voltage files of the slice_final_7 sign-off (``ir`` passes), at slice 0's
128-cycle virus window of 82.0 mW and the sign-off supply of 0.63 V.
VDD is on the left and VSS on the right.

.. table:: Worst static drop of gre_slice, slice_final_7

   ======  ===============  =========================================  ======================
   Net     At virus power   Worst point                                At 1.25 times
   ======  ===============  =========================================  ======================
   VDD     0.519%           FILLER_275_326 (18.74, 75.33) um, M1 rail  0.649%
   VSS     0.551%           u_transpose/u_bank_s0_l1 pin (100.35,      0.689%
                            60.05) um
   ======  ===============  =========================================  ======================

The figures at 1.25 times scale the static solution linearly with the
current. The banks draw the requirements' fixed macro currents and have
typical-only timing views, so the figures near them are estimates.

6. Top detailed route (top_final_4)
===================================

top_final_4 routed the tree database of section 3 with four iterations
on eight threads in 82 minutes (peak 16.0 GB).

.. table:: Violations after each detailed-route iteration

   =========  ===========  ===========
   Iteration  top_final_3  top_final_4
   =========  ===========  ===========
   0          22,371       18,078
   1          3,316        2,450
   2          3,186        1,447
   3          2,194        324
   =========  ===========  ===========

The 324 that remain are 97 shorts and 78 end-of-line keep-outs on M6,
most of the rest on M5, V5 and M7, and nearly all of them lie between
x = 160 and 200 um and y = 80 and 200 um: the inner corner of the L and
the east side of the staging memories, where the global route also
left its overflow (review findings F2 and F8). The crossing of slice 1
routes. More iterations, or more M6 room at the inner corner, come
next.

7. Top after routing
====================

The ECO stage of top_final_4 ran no repair round (``TOP_ECO_ROUNDS =
0``) and found no antenna violation. On its extracted wires the flow
reads:

.. code-block:: text

   5_3_eco: setup WNS -261.3 ps, TNS -31686.0 ps, 715 endpoints, hold WNS -128.4 ps, 2440 endpoints
   5_3_eco: 1491 max slew violations, worst slack -1179.4 ps
   6_final: WNS -261.3 ps, TNS -31686.0 ps

.. table:: Worst paths of top_final_4 on extracted wires

   =====  ======  ==================================  ================================  =========
   Check  Corner  Start                               End                               Slack
   =====  ======  ==================================  ================================  =========
   setup  SS      u_ingress/u_pot_port/main_word[86]  u_ingress/g_write[1].data_q[86]   -261.3 ps
   setup  SS      u_staging/head_pointer[0]           u_ingress/g_write[1].data_q[102]  -254.2 ps
   setup  SS      u_slice_3                           u_gather/classify_enable_q        -223.1 ps
   setup  SS      test_scan_in[0]                     u_regs/config_register[4] (SI)    -158.9 ps
   hold   FF      u_ingress/u_spr_port/main_word[255] u_ingress/g_write[2].data_q[255]  -128.5 ps
   hold   FF      u_slice_1                           u_gather/halo_data_q[418]         -121.5 ps
   =====  ======  ==================================  ================================  =========

The ingress write registers miss setup and hold at once, which points at
their clock arrival against the ingress ports after the balance, not at
logic depth. top_final_4 has not been through sign-off: a full run of
the top takes about two hours, and the session ended first. Its
database, netlist, SPEF and GDS stand in the build folder for the next
pass, which starts with that sign-off, the own checks on it, and an ECO
round at the top.

8. Netlist simulations on the final netlists
============================================

``make sim-checks`` ran on slice_final_7's and top_final_4's netlists
(``6_final.v``) and passed:

.. code-block:: text

   PASS scan_shift_sim: 8 chains of each level of the scan map's lengths pass the pattern
        uninverted, slice 5239 registers, top 34587 registers, 158 s
   PASS mbist_sim: March C- passes on 34 macros with every word written and read, and a
        stuck cell in each is flagged at its memory, 201 s
   PASS reset_sim: 15 control outputs known after reset in zero_data and unknown_data runs, 327 s

The scan shift simulated 1,498 shift cycles at the slice and 8,990 at
the top; the BIST finished after 2,563 cycles. The top has 22 flip-flops
without scan, which this record does not list. The
damaged-netlist cases (``make sim-checks-bad``) were not run again on
these netlists.
