..
   ------------------------------------------------------------------
   integration.rst  Outline, pins, supply, clocks and test of gre_top
   ------------------------------------------------------------------

#############################################
Grid Redistribution Engine: Integration Data
#############################################

The grid redistribution engine (``gre_top``) is delivered as one hard
macro in the shape of an L that wraps the 3D-FFT engine, which sits in the
notch of the L. The macro holds four copies of the hardened slice
``gre_slice`` and two staging memories, and connects to the charge
spreader, the interpolator, the network, the FFT engine, an APB bus and
the test controller. Its ports and behaviour are given in the interface
specification (``interface.rst``) and its implementation in the plan
(``plan.rst``).

Nothing is signed off yet. The measured figures come from the top's run
``top_final_3`` and the slice's run ``slice_final_4`` (RTL of commit
23a1bf9, flow of commit 504819b) and from their sign-off runs, recorded in
``runs/second_pass.rst``. The RTL has changed since (commit 80f680e), so
both levels are rebuilt in the next run and every measured figure here
will be replaced at release. Each figure names the run that made it. A
slice run that was in progress when this was written is not used.

1. Outline and keep-outs
========================

1.1 Outline
-----------

The outline is an L whose bounding box is 453.168 x 461.16 um. The elbow
is a square of 192.24 um at the origin, the south arm runs east from it
and the west arm north, both 192.24 um wide. The outline was frozen with
the RTL (plan section 10.4), so it holds for every later run. The L
covers 138,814 um2 of the 208,983 um2 bounding box. Its corners are
listed below, counterclockwise from the origin.

.. table:: Corners of the outline

   ======  ==================================
   Corner  Position (um)
   ======  ==================================
   1       (0, 0)
   2       (453.168, 0)
   3       (453.168, 192.24)
   4       (192.24, 192.24), the inner corner
   5       (192.24, 461.16)
   6       (0, 461.16)
   ======  ==================================

The regions of the L, as placed in ``top_final_3``, are listed below.

.. table:: Regions of gre_top

   ==========  =================================  ==============================================================
   Region      Box (um)                           Contents
   ==========  =================================  ==============================================================
   Elbow       x 0 to 192.24, y 0 to 192.24       Ingress and gather, the staging memories at the inner corner,
                                                  and the spreader, interpolator and network pins
   West arm    x 0 to 192.24, y 192.24 to 461.16  Slices 1 and 0 at the west edge, a 78.8 um strip on the notch
                                                  side, and a 20.5 um strip at the north end for the registers
                                                  and the APB and test pins
   South arm   x 192.24 to 453.168, y 0 to        Slices 2 and 3 at the south edge, and a 78.8 um strip on the
               192.24                             notch side for the pencil output, the credit buffer and slice
                                                  3's buses
   Notch       x 192.24 to 453.168, y 192.24 to   The FFT engine. The block places no cell and draws no shape
               461.16                             here, on any layer.
   ==========  =================================  ==============================================================

1.2 Hard instances
------------------

The slices and staging memories stand at the places below in
``top_final_3`` (``2_floorplan.log`` and ``6_final.def``). The origin is
the lower left corner of the placed box.

.. table:: Hard instances of gre_top

   ============================  ==================  ===================  ===========  =============
   Instance                      Master              Origin (um)          Orientation  Size (um)
   ============================  ==================  ===================  ===========  =============
   u_slice_0                     gre_slice           (1.104, 328.32)      R0           112.32 square
   u_slice_1                     gre_slice           (1.104, 204.12)      R0           112.32 square
   u_slice_2                     gre_slice           (204.24, 1.08)       MX           112.32 square
   u_slice_3                     gre_slice           (328.56, 1.08)       MX           112.32 square
   u_staging/u_ram_even/u_macro  fakeram7_256x256    (102.492, 104.784)   MY           33.25 x 84.0
   u_staging/u_ram_odd/u_macro   fakeram7_256x256    (155.736, 104.784)   R0           33.25 x 84.0
   ============================  ==================  ===================  ===========  =============

The slices in the west arm face the elbow with their port edge. Those in
the south arm are mirrored so that their port edge faces the strip along
the notch. The channels between the elbow and the slices and between
the slices are 11.88 um in the west arm and 12.0 um in the south arm,
since places are rounded down to the row and site grid. The two staging
memories face each other across a 20 um channel at the inner corner.

1.3 Layers
----------

The block uses every metal layer from M1 to M9 over the whole L, as
listed below, so the chip cannot route signals across it on those
layers. Chip wires must pass around the L or through the notch. Inside
the slices the signals use M2 to M5, and each slice brings its supply on
M6 straps.

.. table:: Use of the metal layers over the L

   =====  ================================================================  =================
   Layer  Use in gre_top                                                    Open to the chip
   =====  ================================================================  =================
   M1     Cell rails                                                        No
   M2     Signals, cell rails                                               No
   M3     Signals                                                           No
   M4     Signals, clock, pins on the west edges, staging memory rails      No
   M5     Signals, clock, pins on the south and north edges, 5.4 um         No
          straps
   M6     Signals, clock, 5.4 um straps outside the slices, the slices'     No
          own straps
   M7     Signals and clock (slice 0's buses cross slice 1), straps at      No
          21.6 um, and at 10.8 um over slices 0, 2 and 3, none over the
          staging channel
   M8     2 um straps on a 6.0 um pitch, no signals                         No
   M9     2 um straps on a 6.25 um pitch, no signals, bump landing          Bumps only
   =====  ================================================================  =================

2. Pins
=======

2.1 Pin edges
-------------

Every signal pin touches the outline. A pin is as wide as its layer's
minimum width and 0.192 um deep, and the pins of one group stand on a
0.096 um pitch. The edges, as placed in ``top_final_3``, are listed
below.

.. table:: Pin edges of gre_top

   ===========  ==============================================  =======================================  =====  ====================
   Interface    Ports                                           Edge                                     Layer  Span (um)
   ===========  ==============================================  =======================================  =====  ====================
   West         ``core_clk``, ``core_rst_n``, ``spr_brick_*``,  West edge of the elbow, x = 0            M4     y 71.196 to 121.020
                ``itp_brick_*``
   Network      ``net_ghost_*``, ``net_halo_*``                 South edge of the elbow, y = 0           M5     x 70.716 to 121.500
   FFT request  ``fft_req_*``, ``fft_pencil_*``                 South edge of the notch, y = 192.24,     M5     x 196.236 to 222.060
                                                                from 4 um east of the inner corner
   FFT fill     ``fft_pot_*``                                   West edge of the notch, x = 192.24,      M4     y 196.236 to 221.868
                                                                from 4 um north of the inner corner
   North        ``apb_*``, ``test_*``                           North edge of the west arm, y = 461.16   M5     x 3.996 to 13.884
   ===========  ==============================================  =======================================  =====  ====================

2.2 Order of the FFT engine's pins
----------------------------------

The FFT engine meets the block at the two notch edges, and its pins must
stand opposite the block's. Plan section 8.2 requires these pins to
follow the order of the port list in interface section 2.1, bits in
ascending order, from the inner corner outward. ``flow/floorplan_top.tcl``
is written for that order, but it takes the ports in the order in which
the database lists them, and in ``top_final_3`` that was by name. The
two orders are compared below, from the inner corner outward.

.. table:: Pin order along the notch edges

   ===========  ======================================  ======================================
   Edge         Order required by plan section 8.2      Order placed in top_final_3
   ===========  ======================================  ======================================
   South edge   ``fft_req_valid``, ``fft_req_ready``,   ``fft_pencil_data[0]`` to ``[255]``,
                ``fft_req_axis[0:1]``,                  ``fft_pencil_last``,
                ``fft_req_pair[0:6]``,                  ``fft_pencil_ready``,
                ``fft_pencil_valid``,                   ``fft_pencil_valid``,
                ``fft_pencil_ready``,                   ``fft_req_axis[0:1]``,
                ``fft_pencil_data[0]`` to ``[255]``,    ``fft_req_pair[0:6]``,
                ``fft_pencil_last``                     ``fft_req_ready``, ``fft_req_valid``
   West edge    ``fft_pot_valid``, ``fft_pot_ready``,   ``fft_pot_axis[0:1]``,
                ``fft_pot_data[0]`` to ``[255]``,       ``fft_pot_data[0]`` to ``[255]``,
                ``fft_pot_last``,                       ``fft_pot_last``,
                ``fft_pot_axis[0:1]``,                  ``fft_pot_pair[0:6]``,
                ``fft_pot_pair[0:6]``                   ``fft_pot_ready``, ``fft_pot_valid``
   ===========  ======================================  ======================================

The placed order is an open item (section 9). Until it is corrected, the
pin order of the FFT engine must be taken from the LEF of the release
and not from the port list. The other edges are also in order of name in
``top_final_3``, which no requirement fixes.

3. Supply
=========

3.1 Bumps
---------

Supply enters only from bumps over the L, on a 50 um grid. Bump centres
stand at x = 10.88 + 50i um and y = 25 + 50j um wherever a 16 um pad lies
wholly inside the L, and VDD and VSS alternate as on a checkerboard, VDD
where i + j is even. That gives 28 VDD and 28 VSS bumps, 36 over the
west part of the L and 20 over the south arm. ``flow/pdn_top.tcl`` models
each bump by three feed points on every M9 strap of its own net under its
pad, 237 for VDD and 252 for VSS, and writes them as the top's supply
sources for sign-off (``signoff/gre_top.sources.toml``). Every pad covers
three straps of each rail, except the VDD pads of the west column, which
cover two.

The drop figures of section 3.2 hold for this bump map only. A chip bump
map that differs must be judged again with its own sources.

3.2 Drop budget
---------------

The static drop is at most 3% per rail at 1.25 times the virus power,
which is 2.4% at the virus power itself. The block takes all of it,
shared between the levels as listed below, and counts it from the
bumps. At the SS supply of 0.63 V the 2.4% are 15.1 mV. Any drop in the
package and in the chip's supply above the bumps comes on top of this
budget, and the chip must hold every bump of the block at the nominal
supply.

.. table:: Drop budget at virus power and its measurement

   =========  =========  ==================  ====================================================
   Level      Rail drop  Clock-tree cells    Measured
   =========  =========  ==================  ====================================================
   gre_slice  0.8%       0.5%                VDD 0.589%, VSS 0.575% (sign-off of slice_final_4).
                                             Clock cells 0.589% (``make own-clock-drop``).
   gre_top    1.6%       1.1%                VDD 8.52%, VSS 8.46% with each slice lumped at its
                                             pins (sign-off of top_final_3). VDD 1.631%, VSS
                                             1.464% with the slice pins split (``make
                                             own-ir-split``, top_final_3). Clock cells 1.597%.
   Sum        2.4%       1.6%
   =========  =========  ==================  ====================================================

3.3 Power
---------

Sign-off of ``top_final_3`` reads 346.8 mW at SS over the virus window,
321.5 mW of it in the slices and staging memories. That is about 0.55 A
at 0.63 V, or 20 mA for each VDD bump on average. The window is the whole
512 cycles of the present virus run. Plan section 10.2 asks for each
slice to be judged over the 128 cycles in which it folds and serves
pencils at once, and that run is not built yet, so the figure understates
a slice's sustained power.

4. Clocks
=========

4.1 Clocks and modes
--------------------

The block has two clocks, listed below by mode. Both carry 27 ps of setup
and 8 ps of hold uncertainty in every mode.

.. table:: Clocks of gre_top

   ========  ===========  ======================================  ============================================
   Clock     Port         Operation and memory BIST               Scan shift
   ========  ===========  ======================================  ============================================
   core_clk  core_clk     909 ps (1.1 GHz)                        10 ns
   apb_clk   apb_pclk     10 ns (100 MHz), asynchronous to        10 ns, the same tester clock as core_clk, so
                          core_clk                                the crossings are timed as synchronous paths
   ========  ===========  ======================================  ============================================

4.2 Insertion delay
-------------------

The port budgets of section 8 count from the mean clock arrival at the
block's port registers. That arrival is the block's insertion delay, and
the chip must balance its registers at the other end of each port path
against it. Sign-off of ``top_final_3`` measured the arrivals below.

.. table:: Mean clock arrival at the port registers, top_final_3

   ========  ========  ========  ========
   Clock     SS        TT        FF
   ========  ========  ========  ========
   core_clk  519 ps    402 ps    338 ps
   apb_clk   259 ps    197 ps    163 ps
   ========  ========  ========  ========

The clock-tree stage of ``top_final_3`` (``4_cts_latency.rpt``, on the
slice's clock-tree views) reports the spread behind these means. The
core clock reaches the top's registers from 205.7 ps and the slices'
registers up to 611.2 ps, 339.8 ps of it inside the slice. The APB clock
reaches its registers from 165.0 to 404.9 ps.

4.3 Skew
--------

The top assumes that its port registers are clocked within 45.5 ps (5% of
the period) of their mean arrival, which is sign-off's port-skew limit.
``top_final_3`` measured 101.0 ps at SS, over 1,468 of its 2,588 port
registers, and the slice measured 67.5 ps (``slice_final_4``). Both are
open. Through the hierarchy the skew is 400.1 ps at SS and 305.7 ps at FF
against 100 ps (``make own-skew`` on both runs).

5. Resets
=========

Both resets are asynchronous and active low. Each has a synchronizer in
its own domain that asserts at once and releases two clock edges after
its input rises. Every ready and valid output of a domain falls as soon
as its reset input falls. The other flip-flops take the synchronized
reset at their clock edges, and the slices take the core reset through
two more registers, so the clock must run while a reset is low. The
netlist reset check (``make sim-checks``) holds each reset for 400 ns and
judges the outputs from the fourth clock edge of each domain. The resets
are listed below.

.. table:: Resets of gre_top

   ==========  ===============  ==================================  ==========================================
   Domain      Port             After the release                   Reset of this domain alone
   ==========  ===============  ==================================  ==========================================
   Core        ``core_rst_n``   Both sets are cleared in 128        All core state is lost, with beats in
                                cycles while the core takes CONFIG  flight, staged bricks, the credit, the
                                from the APB side again, and the    counters and the core's copy of CONFIG.
                                first fold is step 0. The bench     The APB side keeps running and STATUS reads
                                measured 136 cycles from the        CORE_RESET = 1.
                                release to the first local beat
                                (top_final_3 sign-off,
                                ``+test=core_reset``).
   APB         ``apb_presetn``  The APB registers start from their  The core keeps running with the
                                reset values, and CONFIG reads 0.   configuration it holds. CONFIG reads 0, and
                                                                    the core takes that 0 only at its next
                                                                    reset, unless CONFIG is written before.
   ==========  ===============  ==================================  ==========================================

After a core reset the step count starts again at 0, and the ghost bricks
that the neighbours send are judged against it. A core reset of one node
must therefore be coordinated with its six face neighbours.

The sequence below brings the block up with a known configuration.

#. Hold both resets low with both clocks running.
#. Release ``apb_presetn``.
#. Write CONFIG (GHOST_BRICKS).
#. Release ``core_rst_n``. The clear follows, and the first fold uses the
   written value.

If ``core_rst_n`` is released before CONFIG is written, the core takes
CONFIG = 0 and folds with no ghost bricks until the written value has
reached it. Interface section 4.4 gives the other orders.

6. Modes and test access
========================

6.1 Modes
---------

The block has three modes, set by the static test ports below.

.. table:: Modes of gre_top

   ==============  =============  ================  =================  ==========================================
   Mode            ``test_mode``  ``test_scan_en``  ``test_mbist_en``  Clocks
   ==============  =============  ================  =================  ==========================================
   ``func``        0              0                 0                  Operating frequencies
   ``scan_shift``  1              1                 0                  One 100 MHz tester clock on both ports
   ``mbist``       0              0                 1                  Operating frequencies
   ==============  =============  ================  =================  ==========================================

While ``test_mode`` or ``test_mbist_en`` is 1, every valid and ready
output of the core streams and ``net_ghost_credit`` are low.
``test_scan_en`` must not be 1 while ``test_mode`` is 0.

6.2 Scan
--------

Scan is written in the RTL as mux-D flip-flops in eight chains. Chain i
runs from ``test_scan_in[i]`` through a segment of the top and one
segment of each slice, from slice 3 to slice 0, to ``test_scan_out[i]``.
Chain 0 starts with the APB domain's flip-flops and a lock-up latch, so
that no chain changes clock without one. The reset synchronizers are not
in the chains. A chain shifts its data out uninverted. The chain lengths
at the top are listed below.

.. table:: Scan chains of gre_top

   =====  ======
   Chain  Length
   =====  ======
   0      4,394
   1      4,248
   2      4,223
   3      4,360
   4      4,231
   5      4,347
   6      4,369
   7      4,415
   =====  ======

These are the lengths of the RTL of commit 80f680e, as the bench's scan
map gives them (``SCAN_LENGTH`` in ``tb/gre_tb.sv``). Chain 0 gained the
16 beat-format registers of each slice in that commit. The netlists of
``top_final_3`` and ``slice_final_4`` have 4,330 on chain 0 and the other
lengths as above, and ``make sim-checks`` shifted every chain of both
levels at those lengths. A full load takes 4,415 shifts, 44.2 us at
100 MHz.

To leave scan shift, both resets must fall while ``test_mode`` is still 1
and reach every register before it falls. No capture mode is
constrained and no test patterns have been generated. The sign-off modes
time shifting only.

6.3 Memory BIST
---------------

Each slice's controller tests its eight banks and the top's controller
the two staging memories, all at once, with March C- (up w0; up r0 w1; up
r1 w0; down r0 w1; down r1 w0; up r0). The 34 memories are listed below
with the flag that reports each.

.. table:: Memories under BIST

   ====================================================  ==================  =====  ===========================
   Instance                                              Macro               Count  Fail flag
   ====================================================  ==================  =====  ===========================
   ``u_slice_<s>/u_transpose/u_bank_s<c>_l<l>/u_macro``  fakeregfile_128x64  32     MBIST_BANKS bit 8s + 4c + l
   ``u_staging/u_ram_even/u_macro``                      fakeram7_256x256    1      MBIST_STAGING bit 0
   ``u_staging/u_ram_odd/u_macro``                       fakeram7_256x256    1      MBIST_STAGING bit 1
   ====================================================  ==================  =====  ===========================

A BIST run follows the steps below.

#. Release ``core_rst_n``, with both clocks at their operating
   frequencies. The controllers run only out of core reset.
#. Raise ``test_mbist_en`` and hold it.
#. Wait for ``test_mbist_done``, or for STATUS.MBIST_DONE over APB. The
   single-port staging memories set the length at 2,560 accesses, and the
   bench measured 2,563 core cycles (top_final_3 sign-off,
   ``+test=mbist``).
#. Read ``test_mbist_fail``, or STATUS.MBIST_FAIL, MBIST_BANKS and
   MBIST_STAGING, while ``test_mbist_en`` is still 1. MBIST_BANKS and
   MBIST_STAGING are defined only once STATUS.MBIST_DONE reads 1.
#. Lower ``test_mbist_en`` and reset the core before operation. The core
   reset also clears the results.

The BIST results are the registers and ports below.

.. table:: BIST results

   ======================  =====  ==========================================================
   Result                  Bits   Meaning
   ======================  =====  ==========================================================
   ``test_mbist_done``     1      Every memory has been tested, stays 1 while test_mbist_en is 1
   ``test_mbist_fail``     1      Some memory failed, valid with done
   STATUS (0x008)          2      [10] MBIST_DONE, [11] MBIST_FAIL
   MBIST_BANKS (0x014)     32     Bank fail flags, bit 8s + 4c + l for slice s, set c, lane l
   MBIST_STAGING (0x018)   2      Staging memory fail flags, bit 0 even, bit 1 odd
   ======================  =====  ==========================================================

The netlist check ``mbist-sim`` ran March C- on the netlists of
``top_final_3`` and ``slice_final_4``, then stuck one cell at a time in
each of the 34 memories and saw ``test_mbist_fail`` and that memory's
flag alone set.

7. Timing views
===============

7.1 Corners
-----------

The block is timed at the three corners of the kit's standard cells, as
``read_kit`` in ``flow/common.tcl`` loads them (the ``asap7sc7p5t``
libraries in the L, R and SL flavours). Sign-off times every mode at all
three corners. The conditions are listed below.

.. table:: Timing corners

   ======  =======  ===========  ==========================================================
   Corner  Supply   Temperature  Use
   ======  =======  ===========  ==========================================================
   SS      0.63 V   100 C        Setup binds here, and the drop and power are judged here
   TT      0.70 V   25 C         Clock slew is judged here
   FF      0.77 V   0 C          Hold binds here
   ======  =======  ===========  ==========================================================

The memories have a typical view only (0.70 V, 25 C), which stands in at
every corner with a 10% cell derate. Cells and nets carry 5% of on-chip
variation. The kit has one set of extraction rules, so the parasitics
are the same at every corner.

7.2 Views of the hand-off
-------------------------

``make handoff`` collects the views below from the build folder of a
finished run. No hand-off set has been built from any run yet.

.. table:: Views of the hand-off

   ==========  ========================  ===========================================================
   View        Corners or modes          Content
   ==========  ========================  ===========================================================
   GDS         One                       The top with the slices' layout. The 34 memory cells are
                                         empty, since the kit has no layout for its memories.
   LEF         One                       Abstract of gre_top
   Liberty     SS, TT, FF                Timing model of gre_top for each corner
   Netlist     One                       Gate-level Verilog
   SPEF        SS, TT, FF                Parasitics of the routed top and slice
   SDC         func, scan_shift, mbist   Stand-alone constraints for each mode, without the helper
                                         script of the sign-off tool that the committed SDC sources
   ==========  ========================  ===========================================================

8. Port budgets
===============

Each port group leaves the part of the period below outside the block,
for the chip's logic and wires between its register and the pin. The
budgets count from the mean clock arrival at the block's port registers
(section 4.2), with a minimum of 0 ps in every group. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. The
values come from ``constraints/gre_top_common.sdc`` and the limits of
``signoff/gre_top.limits.toml`` and ``signoff/gre_top.toml``.

.. table:: Port budgets in operation and memory BIST

   =========================  ==========================================  ========  ========  ========
   Group                      Ports                                       Clock     Outside   Share
   =========================  ==========================================  ========  ========  ========
   Network                    ``net_*``                                   core_clk  460 ps    50.6%
   Spreader, interpolator     ``spr_*``, ``itp_*``                        core_clk  370 ps    40.7%
   FFT engine                 ``fft_*``                                   core_clk  320 ps    35.2%
   Test                       ``test_mode``, ``test_scan_en``,            core_clk  455 ps    50%
                              ``test_scan_in``, ``test_mbist_en``,
                              ``test_scan_out``, ``test_mbist_done``,
                              ``test_mbist_fail``
   APB                        ``apb_*``                                   apb_clk   4,500 ps  45%
   =========================  ==========================================  ========  ========  ========

The resets and the scan inputs are timed as below.

- ``core_rst_n`` has 455 ps outside, counted from the ``core_clk`` edge at
  the pin itself and not from the mean arrival, and its path to the four
  synchronizers is bounded to one period. Removal is not checked, since
  the synchronizers retime the release (commit 553fb79).
- ``apb_presetn`` has the APB inputs' 4,500 ps and is bounded to one APB
  period. Removal is not checked.
- ``test_scan_in`` is a false path in operation and memory BIST, since no
  flip-flop takes its scan input while ``test_scan_en`` is 0 (commit
  ab1082b).

In scan shift every budget keeps its value in picoseconds within the
10 ns period, and the test ports have 5,000 ps.

9. Known limits and open items
==============================

The items below were open after the runs named. Each will be judged again
on the next run and its figure replaced at release.

.. table:: Open items

   ========================  =============================================================  =====================
   Item                      State                                                          Run
   ========================  =============================================================  =====================
   Sign-off verdict          Top SIGNOFF FAIL with 19 checks passed. Slice SIGNOFF OPEN     top_final_3,
                             with 25 passed, slack and clocks open. Since then the top's    slice_final_4
                             gatesim has passed 24 of 24 runs on the same netlists with
                             the RTL of commit 207d675.
   RTL after the runs        Commit 80f680e changed the slice's port, so both levels are    none yet
                             rebuilt from synthesis. Commits 553fb79 and ab1082b changed
                             the top's SDC after the sign-off run of top_final_3.
   Top timing                Setup -274.7 ps at SS (1,937 of 29,025 endpoints), hold        top_final_3
                             -204.5 ps at FF, recovery of ``core_rst_n`` -467.1 ps under
                             the constraint before commit 553fb79, output setup of
                             ``test_mbist_done`` -95.5 ps. No ECO round at the top.
   Slice timing              Setup -67.6 ps in func and -290.8 ps in mbist at SS, mbist     slice_final_4
                             hold -23.0 ps at FF
   Flat timing               Setup -434.1 ps at SS, hold -211.8 ps at FF                    top_final_3 with
                                                                                            slice_final_4
   Top routing               11,242 global-route overflows, 9,039 of them on M7 over        top_final_3
                             slice 1. 2,203 router violations, 758 net shorts, 104 LVS
                             shorts, 18 of 21 DRC items failing.
   Slice views               The top was placed and routed on the slice's clock-tree LEF,   top_final_3
                             which differs from the routed slice's on M2 to M5 near the
                             slice's edges.
   Drop                      As section 3.2. The staging channel, which has no M7 straps,   top_final_3
                             holds the worst point with the slice pins split.
   Clocks                    Port skew as section 4.3. Clock slew 213.4 ps at the top and   top_final_3,
                             179.6 ps in the slice at TT, against 60 ps.                    slice_final_4
   Electrical                1,505 pins over the slew limit at SS at the top, worst 997 ps  top_final_3
   Pin order                 The notch edges are in order of name, not in the order of      top_final_3
                             plan section 8.2 (section 2.2)
   Power window              The per-slice virus window of plan section 10.2 is not built   none yet
   Memories                  The kit's memories have no layout and a typical view only, so  all
                             every figure that rests on them is an estimate
   Scan test                 No capture mode is constrained and no test patterns exist      none yet
   Hand-off                  No hand-off set has been built                                 none yet
   ========================  =============================================================  =====================
