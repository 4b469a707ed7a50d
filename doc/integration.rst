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

This datasheet describes the layouts below. The slice is signed off.
The top is not signed off: its sign-off ends SIGNOFF OPEN, with every
check passed but the ir check, which is open on its pending row (the
drop at the slice pins, section 3.2). Every figure names the run that
made it. Slice figures
are from the sign-off of ``slice_final_10`` and top figures from the
sign-off of ``top_final_21e``, unless they are labelled as the flow's
own or as the project's own checks (``make own-checks``,
``make sim-checks``). Earlier layouts and their figures are kept in the
records under ``runs/``.

.. table:: Runs behind the measured figures

   ==============  =========  ==========  ===========  ==============================================
   Run             Level      RTL commit  Flow commit  State
   ==============  =========  ==========  ===========  ==============================================
   slice_final_10  gre_slice  85c71d5     a32aa76      SIGNOFF PASS, 28 checks passed
                                                       (``runs/fourteenth_pass.rst`` section 3)
   top_final_21e   gre_top    85c71d5     617bdf3      SIGNOFF OPEN, 29 checks passed, ir open
                                                       (``runs/seventeenth_pass.rst`` section 2)
   ==============  =========  ==========  ===========  ==============================================

``top_final_21e`` is the routed top of ``top_final_21`` (flow of commit
7c3d08d, on slice_final_10's views) with the scripted ECO of
``flow/final_eco.tcl`` on its final database (``runs/sixteenth_pass.rst``).
The ECO keeps every cell in place but two new repeaters, so the outline,
the hard instances and the pins below are those of top_final_21.

1. Outline and keep-outs
========================

1.1 Outline
-----------

The outline is an L whose bounding box is 453.168 x 461.16 um. The elbow
is a square of 192.24 um at the origin, the south arm runs east from it
and the west arm north, both 192.24 um wide. The outline was frozen with
the RTL (plan section 10.4). The L covers 138,814 um2 of the 208,983 um2
bounding box. Its corners are listed below, counterclockwise from the
origin.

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

The regions of the L, as placed in ``top_final_21`` (section 1.2), are
listed below.

.. table:: Regions of gre_top

   ==========  =================================  ==============================================================
   Region      Box (um)                           Contents
   ==========  =================================  ==============================================================
   Elbow       x 0 to 192.24, y 0 to 192.24       Ingress and gather, the staging memories 15.24 um west of and
                                                  15.36 um south of the inner corner, and the spreader,
                                                  interpolator and network pins
   West arm    x 0 to 192.24, y 192.24 to 461.16  Slice 1 at the west edge, slice 0 in the north-east corner
                                                  against the north edge and the notch, and a 78.8 um strip
                                                  along the notch below slice 0 for its buses
   South arm   x 192.24 to 453.168, y 0 to        Slices 2 and 3 at the south edge, and a 78.8 um strip on the
               192.24                             notch side for the pencil output, the credit buffer and slice
                                                  3's buses
   Notch       x 192.24 to 453.168, y 192.24 to   The FFT engine. The block places no cell and draws no shape
               461.16                             here, on any layer.
   ==========  =================================  ==============================================================

1.2 Hard instances
------------------

The slices and staging memories stand at the places below, as read from
the database of ``top_final_21``. The memories' boxes agree with plan
section 8.1.

.. table:: Hard instances of gre_top, top_final_21

   ============================  ================  ===========  ================  ================  =============
   Instance                      Master            Orientation  Lower left (um)   Upper right (um)  Size (um)
   ============================  ================  ===========  ================  ================  =============
   u_slice_0                     gre_slice         R0           (78.86, 347.76)   (191.18, 460.08)  112.32 square
   u_slice_1                     gre_slice         R0           (1.10, 223.56)    (113.42, 335.88)  112.32 square
   u_slice_2                     gre_slice         MX           (204.24, 1.08)    (316.56, 113.40)  112.32 square
   u_slice_3                     gre_slice         MX           (328.56, 1.08)    (440.88, 113.40)  112.32 square
   u_staging/u_ram_even/u_macro  fakeram7_256x256  MY           (90.45, 92.88)    (123.70, 176.88)  33.25 x 84.0
   u_staging/u_ram_odd/u_macro   fakeram7_256x256  R0           (143.75, 92.88)   (177.00, 176.88)  33.25 x 84.0
   ============================  ================  ===========  ================  ================  =============

The slices in the west arm face the elbow with their port edge. Slice 0
stands against the north edge and the notch, so that most of its pins
lie over the strip along the notch, and slice 1 stands 11.88 um below it
and 31.32 um above the elbow. The slices in the south arm are mirrored
so that their port edge faces the strip along the notch, and stand
12.0 um from the elbow and from each other. Places are rounded to the
row and site grid so that no channel between slices grows past 12 um:
the project's channel check on top_final_21 reads 11.88 um between
slices 0 and 1 and 12.00 um between slices 2 and 3 (``make
own-channels``). The two staging memories face each other across a
20.05 um channel.

Inside each slice the standard cells fill 56.6% of the core in
slice_final_10 (``make own-utilization``; plan target 54%, -2/+6
points).

1.3 Layers
----------

The block uses every metal layer from M1 to M9 over the whole L, as
listed below, so the chip cannot route signals across it on those
layers. Chip wires must pass around the L or through the notch. Inside
the slices the signals use M2 to M5, and each slice brings its supply on
M6 straps. No signal of the top is routed above M7. The grid is that of
``flow/pdn_top.tcl`` at the flow commit of top_final_21.

.. table:: Use of the metal layers over the L

   =====  ================================================================  =================
   Layer  Use in gre_top                                                    Open to the chip
   =====  ================================================================  =================
   M1     Cell rails                                                        No
   M2     Signals, cell rails                                               No
   M3     Signals                                                           No
   M4     Signals, clock, pins on the west edges, staging memory rails      No
   M5     Signals, clock, pins on the south and north edges, 0.12 um        No
          straps on a 2.7 um pitch (2.16 um over the staging memories)
   M6     Signals, clock, 0.288 um straps on a 5.4 um pitch outside the     No
          slices, the slices' own straps
   M7     Signals and clock (slice 0's buses cross slice 1), 0.544 um       No
          straps on a 21.6 um pitch and on 2.7 um over each slice; none
          over the staging channel but one strap pair
   M8     2 um straps on a 6.0 um pitch, no signals                         No
   M9     2 um straps on a 6.25 um pitch, no signals, bump landing          Bumps only
   =====  ================================================================  =================

2. Pins
=======

2.1 Pin edges
-------------

Every signal pin touches the outline. A pin is as wide as its layer's
minimum width and 0.192 um deep, and the pins of one group stand on a
0.096 um pitch. The edges, as placed in ``top_final_21``, are listed
below (pin centres).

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
the database lists them, and in ``top_final_21`` that was by name. The
two orders are compared below, from the inner corner outward.

.. table:: Pin order along the notch edges

   ===========  ======================================  ======================================
   Edge         Order required by plan section 8.2      Order placed in top_final_21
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
pin order of the FFT engine must be taken from the LEF of the hand-off
and not from the port list. The other edges are also in order of name,
which no requirement fixes.

3. Supply
=========

3.1 Bumps
---------

Supply enters only from bumps over the L, on a 50 um grid centred on the
die box: bump centres stand at x = 29.63 + 50i um and y = 30.58 + 50j um
wherever a 16 um pad lies wholly inside the L, and VDD and VSS
alternate as on a checkerboard. That gives 28 VDD and 28 VSS bumps.
``flow/pdn_top.tcl`` models each bump by the points where its pad lies
over an M9 strap of its own net, 252 for each net, and writes them as
the top's supply sources for sign-off (``signoff/gre_top.sources.toml``).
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
supply. The virus of both levels runs ghost bricks in and pencils out at
full rate with toggling data, one bank set folding while the other
drains pencils, both staging memories selected in every cycle and every
clock gate held open by CONFIG.GATES_OPEN (interface section 6).

.. table:: Drop budget at virus power and its measurement

   =========  =========  ==================  ====================================================
   Level      Rail drop  Clock-tree cells    Measured
   =========  =========  ==================  ====================================================
   gre_slice  0.8%       0.5%                VDD 0.551%, VSS 0.551% (3.47 mV) at 93.1 mW over
                                             slice 0's 128-cycle virus window (sign-off of
                                             slice_final_10), 0.689% at 1.25 times. Clock
                                             cells 0.551% on VDD and 0.506% on
                                             VSS at a bank clock buffer
                                             (``make own-clock-drop``), over
                                             their 0.5%.
   gre_top    1.6%       1.1%                VDD 2.313% at ``u_slice_0``'s north-east corner,
                                             VSS 2.141% at ``u_slice_3``'s south-east corner,
                                             with each slice loaded evenly over its pin
                                             pieces (``make own-ir-split`` on top_final_21e at
                                             457.4 mW), over the 1.6%. Clock cells VDD 1.091%
                                             and VSS 1.172% (``make own-clock-drop``).
   Sum        2.4%       1.6%                Clock cells through both levels VDD 2.864% and
                                             VSS 2.646% (``make own-clock-drop``, the slice's
                                             drop on the top's at the slice pins).
   =========  =========  ==================  ====================================================

The figures at 1.25 times scale the static solution linearly with the
current. The banks draw the requirements' fixed macro currents, so the
figures near them are estimates. The top's sign-off counts each slice at
the power of the slice's own run over slice 0's window. Its ir check
hangs each slice's whole current on one node at the centre of the
slice's pin straps, and its figure is therefore the drop of that node's
own connection: in top_final_21e it reads VDD 3.8913% (24.5 mV) at
``u_slice_1``'s node (57.26, 279.54) um and VSS 4.1743% (26.3 mV) at
``u_slice_2``'s node (260.40, 57.81) um, as in every top since
top_final_11. The check's item is pending with a
reason that starts with 'tool:' (``signoff/pending``).

``make own-ir-split`` stands in for the check. It gives each of the 420
pieces of a slice's M6 pin straps per net a pin of its own, so that the
slice draws evenly over its area, and copies the slice's own M5 and M6
mesh into the model. On top_final_21e at the 457.4 mW of sign-off's power
check it reads VDD 14.57 mV (2.313%) at ``u_slice_0``'s north-east
corner (187.35, 457.74) um and VSS 13.49 mV (2.141%) at ``u_slice_3``'s
south-east corner (431.54, 3.81) um, against the top's 1.6%. The top's
own cells read at most 7.73 mV (1.227%) on VDD, at the odd staging
memory, and 12.34 mV (1.959%) on VSS at the die's south-east corner. The top's share of the drop is not
met. The virus power is about twice the plan's 200 to 250 mW, since each
bank's Liberty power comes on top of the 2.5 mW that the limits add, and
the frozen outline leaves the slices' outer corners 27 um beyond the
outermost bump rows (``runs/fifteenth_pass.rst`` section 4).

3.3 Power
---------

The slice's sign-off takes its power over slice 0's 128-cycle window of
the virus, the highest of the four: 93.1 mW in slice_final_10, 6.0 mW of
it in the clock network and 69.1 mW in the eight banks. Plan section
10.2 counts every slice at that power in the top's run, and the top's
sign-off does so (``signoff/gre_top.toml``). Sign-off of top_final_21e reads 457.4 mW at SS in func on that
basis: 372.5 mW in the four slices, 23.3 mW in the two staging memories
(7.3 mW from their Liberty and the 8 mW that the limits add to each) and
61.6 mW in the top's own cells (``power/instances.tsv`` of the sign-off
run). That is about 0.73 A at 0.63 V, or 26 mA for each VDD bump on
average.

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
against it. Sign-off of ``top_final_21e`` measured the arrivals below,
the same in all three modes, over 3,029 port registers of core_clk and
52 of apb_clk (the ``clocks`` check of its sign-off report).

.. table:: Mean clock arrival at the port registers, top_final_21e

   ========  ========  ========  ========
   Clock     SS        TT        FF
   ========  ========  ========  ========
   core_clk  533.1 ps  401.7 ps  330.2 ps
   apb_clk   262.5 ps  195.5 ps  158.7 ps
   ========  ========  ========  ========

The flat skew check of top_final_21e with slice_final_10 (``make
own-skew``, on the final netlists and SPEF of both levels) gives the
spread of the core clock's late arrival. At SS it reaches the top's
14,134 registers from 528.2 to 649.5 ps and the slices' 20,960 registers
(5,240 in each) from 512.9 to 622.2 ps: slice 0 from 534.2, slice 1
from 564.2, slice 2 from 512.9 and slice 3 from 522.9 ps. At FF the
spans are 320.5 to 401.2 ps at the top and 325.4 to 396.8 ps in the
slices. The check gives no figure for the APB clock.

4.3 Skew
--------

The top assumes that its port registers are clocked within 45.5 ps (5% of
the period) of their mean arrival, which is sign-off's port-skew limit
for core_clk in operation and memory BIST. Sign-off's clocks check of
top_final_21e passes: the earliest port register,
``u_gather/u_brick_out_1/entry[106]``, is clocked 40.2 ps before the
mean at SS (33.1 ps at TT, 29.8 ps at FF), with none of the 3,029 over;
apb_clk's port registers lie within 36.6 ps of their mean, and the
clock slew is 43.2 ps at TT against 60 ps.

The ECO of top_final_21e gave the leaf buffers of the registers more
than 38 ps before the mean at SS the next slower threshold flavour
(36 buffers, ``flow/final_eco.tcl``), since top_final_21 read 48.8 ps at
SS with 125 of its 3,029 port registers over.

The slice passes sign-off's ``clocks`` check in slice_final_10: port
skew 32.7 ps and clock slew 31.5 ps at TT.

Through the hierarchy the skew is 136.6 ps at SS and 80.7 ps at FF over
35,094 registers against 100 ps (``make own-skew`` on top_final_21e with
slice_final_10), which is open at SS. At SS it runs from ``u_slice_2``'s
registers (512.9 ps) to the gather's halo entries
(``u_gather/g_halo_slice[0].g_halo_entry[1]``, 649.5 ps), which the
tree stage balanced on estimated wires.

5. Resets
=========

Both resets are asynchronous and active low. Each has a synchronizer in
its own domain that asserts at once and releases two clock edges after
its input rises. Every ready and valid output of a domain falls as soon
as its reset input falls. The other flip-flops take the synchronized
reset at their clock edges, and the slices take the core reset through
two more registers, so the clock must run while a reset is low. The
netlist reset check (``make sim-checks``) holds each reset for 400 ns and
judges the outputs from the fourth clock edge of each domain. It passes on
the final netlists of slice_final_10 and top_final_21e, with the 15
control outputs known after reset in both its runs (``zero_data`` and
``unknown_data``).
The resets are listed below.

.. table:: Resets of gre_top

   ==========  ===============  ==================================  ============================================
   Domain      Port             After the release                   Reset of this domain alone
   ==========  ===============  ==================================  ============================================
   Core        ``core_rst_n``   Both sets are cleared in 128        All core state is lost, with beats in
                                cycles while the core takes CONFIG  flight, staged bricks, the credit, the
                                from the APB side again, and the    counters and the core's copy of CONFIG.
                                first fold is step 0. The bench     The APB side keeps running and STATUS reads
                                measures 136 cycles from the        CORE_RESET = 1.
                                release to the first local beat
                                on the RTL (``+test=core_reset``,
                                ``runs/signoff.csv``).
   APB         ``apb_presetn``  The APB registers start from their  The core keeps running with the
                                reset values, and CONFIG reads 0.   configuration it holds. CONFIG reads 0, and
                                                                    the core takes that 0 only at its next
                                                                    reset, unless CONFIG is written before.
   ==========  ===============  ==================================  ============================================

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

While ``test_mode`` is 1, and from the first ``core_clk`` edge at which
``test_mbist_en`` is 1 until the first at which it is 0, every valid and
ready output of the core streams and ``net_ghost_credit`` are low. While
``test_mode`` is 0, ``test_scan_out`` is low.
``test_scan_en`` must not be 1 while ``test_mode`` is 0.

6.2 Scan
--------

Scan is written in the RTL as mux-D flip-flops in eight chains. Chain i
runs from ``test_scan_in[i]`` through a segment of the top and one
segment of each slice, from slice 3 to slice 0, to ``test_scan_out[i]``.
Chain 0 starts with the APB domain's flip-flops and a lock-up latch, so
that no chain changes clock without one. The reset synchronizers are not
in the chains. A chain shifts its data out uninverted. The chain lengths
at the top are listed below for HALO_QUEUE_DEPTH = 8. Another depth
changes the unfold's queue segment in each slice, and with it every
length.

.. table:: Scan chains of gre_top

   =====  ======
   Chain  Length
   =====  ======
   0      4,461
   1      4,312
   2      4,309
   3      4,424
   4      4,295
   5      4,411
   6      4,437
   7      4,490
   =====  ======

These are the lengths of the RTL of this release, as the bench measures
them in ``+test=scan``. The second entries of the gather's brick and
halo output queues end every chain, after all other places. Chain 0
holds the APB registers, with CONFIG's six bits and the core's copy of
GATES_OPEN, chain 6 each slice's registered BIST enable and chain 7 the
top's. A full load takes 4,490 shifts, 44.9 us at 100 MHz.

``make sim-checks`` shifts all eight chains of both levels on the final
netlists, those of slice_final_10 and top_final_21e, and passes: every
chain shifts the pattern uninverted at the scan map's length, with 5,240
scan flip-flops in the slice and 35,139 at the top. The top's netlist
has 22 flip-flops without scan (``runs/sixteenth_pass.rst`` section 3).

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
   bench measures 2,564 core cycles on the RTL (``+test=mbist``, figure
   ``mbist_cycles``). The final
   netlists of slice_final_10 and top_final_21e take 2,564 as well.
#. Read ``test_mbist_fail``, or STATUS.MBIST_FAIL, MBIST_BANKS and
   MBIST_STAGING, while ``test_mbist_en`` is still 1. MBIST_BANKS and
   MBIST_STAGING are defined only once STATUS.MBIST_DONE reads 1.
#. Lower ``test_mbist_en`` and reset the core before operation. The core
   reset also clears the results.

The BIST results are the registers and ports below.

.. table:: BIST results

   ======================  =====  ==============================================================
   Result                  Bits   Meaning
   ======================  =====  ==============================================================
   ``test_mbist_done``     1      Every memory has been tested, stays 1 while test_mbist_en is 1
   ``test_mbist_fail``     1      Some memory failed, valid with done
   STATUS (0x008)          2      [10] MBIST_DONE, [11] MBIST_FAIL
   MBIST_BANKS (0x014)     32     Bank fail flags, bit 8s + 4c + l for slice s, set c, lane l
   MBIST_STAGING (0x018)   2      Staging memory fail flags, bit 0 even, bit 1 odd
   ======================  =====  ==============================================================

The netlist check ``mbist_sim`` (``make sim-checks``) runs March C- on
the final netlists of slice_final_10 and top_final_21e. It is done after
2,564 cycles with no flag set (STATUS 0x404) and every word of the 34
memories written and read, and a cell stuck in each memory in turn is
flagged at that memory's own bit. The check passes
(``runs/sixteenth_pass.rst`` section 3).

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
finished run and reads each mode's SDC back in OpenSTA on the hand-off
netlist and SPEF (``runs/handoff.rst``).

.. table:: Views of the hand-off

   ==========  ========================  ===========================================================
   View        Corners or modes          Content
   ==========  ========================  ===========================================================
   GDS         One                       The top with the slices' layout. The 34 memory cells are
                                         empty, since the kit has no layout for its memories.
   LEF         One                       Abstract of gre_top
   Liberty     SS, TT, FF                Timing model of gre_top for each corner
   Netlist     One                       Gate-level Verilog
   SPEF        SS, TT, FF                Parasitics of the routed top and slice. The kit has one
                                         set of extraction rules, so the three files of a level are
                                         the same extraction.
   SDC         func, scan_shift, mbist   Stand-alone constraints for each mode, without the helper
                                         script of the sign-off tool that the committed SDC sources
   ==========  ========================  ===========================================================

The hand-off set of slice_final_10 and top_final_21e was built with
``make handoff SLICE_RUN=slice_final_10 TOP_RUN=top_final_21e``: 27
files in the manifest (``runs/sixteenth_pass.rst`` section 4). Its func
and mbist read-backs pass at every corner: the top reads setup +7.6 ps
at SS and hold +8.5 ps at FF, the slice setup +3.3 ps at SS and hold
+8.5 ps at FF. The scan_shift read-back fails at both levels, with
13,364 unconstrained endpoints at the top and 5,410 in the slice.

The scan_shift read-back is a listed miss at both levels. In scan shift
``test_scan_en`` holds the test enable of every clock gate at 1, and
OpenSTA then passes no clock edge through the gate, so the registers
behind the gates are untimed in the handed-off SDC. Sign-off times them
by its own means (slice_final_10: setup +3,639.4 ps at SS, hold +8.6 ps
at FF in scan_shift). OpenSTA alone does not time that mode fully with
the handed-off SDC.

The read-back loads all three corners in one session, so its reference
register for the port budgets is one near the mean arrival at every
corner, where sign-off picks one in each corner's own session. The
handed-off SDC names that register's clock pin as ``-reference_pin``,
and no per-corner numeric offsets are written for a tool without that
option.

7.3 Timing of the runs
----------------------

The timing of each level is listed below, worst over the modes at the
corner named (``runs/timing_gre_slice.rst`` and ``runs/timing_flat.rst``
are generated from the runs below; ``runs/timing_gre_top.rst`` is
generated from a whole sign-off run of the top once it ends, and at this
commit still holds top_final_17e's).

.. table:: Setup and hold of each level

   =========  ==============  ==========================================  ======================================
   Level      Run             Worst setup and hold                        Source
   =========  ==============  ==========================================  ======================================
   gre_slice  slice_final_10  Setup +3.4 ps at SS in func and mbist       Sign-off, SIGNOFF PASS
                              (+3,639.4 ps in scan_shift), hold +8.6 ps
                              at FF in every mode, no violating endpoint
   gre_top    top_final_21e   Setup +7.3 ps at SS in func and mbist       Sign-off of top_final_21e
                              (+179.1 ps in scan_shift), hold +8.5 ps
                              at FF in every mode, no violating endpoint
   Flat       top_final_21e,  Setup +11.7 ps and hold +10.9 ps at SS,     ``make own-flat-timing``
              slice_final_10  setup +145.6 ps and hold +6.6 ps at FF,
                              no violating endpoint
   =========  ==============  ==========================================  ======================================

The slice's worst setup path at SS is an input path, ``read_axis[1]``
into ``u_transpose/read_address[12]``, at +3.4 ps, and its worst hold
path at FF is ``write_index[5]`` into ``u_transpose/read_address[5]``, at
+8.6 ps.

In the sign-off of top_final_21e the worst setup path is an input path,
``net_ghost_data[230]`` into ``u_ingress/u_net_port/skid_word[230]``, at
+7.3 ps at SS in func and mbist, and the worst hold path, at FF in every
mode, is ``u_gather/g_slot[7].u_slot/entry[96]`` into
``u_gather/u_brick_out/entry[127]``, at +8.5 ps. The highest slew at SS
is 317.0 ps at ``u_ingress/_8492_/C1`` against 320 ps. The flow's own
extraction of the ECO stage read the same +8.0 ps and +8.5 ps.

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

``test_mbist_en`` is sampled by one register at the top and one in each
slice, and the ``mbist`` mode times it as data against the test budget.
``test_mode`` and ``test_scan_en`` are held by case analysis in every
mode. The resets and the scan inputs are timed as below.

- ``core_rst_n`` has 455 ps outside, counted from the ``core_clk`` edge at
  the pin itself and not from the mean arrival, and its path to the four
  synchronizers is bounded to one period. Removal is not checked, since
  the synchronizers retime the release.
- ``apb_presetn`` has the APB inputs' 4,500 ps and is bounded to one APB
  period. Removal is not checked.
- ``test_scan_in`` has the test group's 455 ps outside in operation and
  memory BIST as well, so that the scan inputs of the first scan
  flip-flops are constrained in every mode. ``test_scan_in[0]`` feeds
  chain 0 at an APB register, so its 455 ps count from the APB clock's
  mean arrival.

In the sign-off of top_final_21e the worst input-to-register setup path
reads +7.3 ps at SS in func and mbist (``net_ghost_data[230]``, section
7.3). The timing reports of that sign-off run list the worst paths of
each kind, mode and corner.

In scan shift every budget keeps its value in picoseconds within the
10 ns period, and the test ports have 5,000 ps.

9. Known limits and open items
==============================

The items below are open in the runs named, or closed where the state
says so. Open rows give the figure and its cause; each is also a row of
``signoff/pending``.

.. table:: Open items

   ========================  =============================================================  =====================
   Item                      State                                                          Run
   ========================  =============================================================  =====================
   Sign-off verdict          The slice is signed off (SIGNOFF PASS). The top ends SIGNOFF   top_final_21e,
                             OPEN: 29 checks pass and ir is open on its pending row         slice_final_10
                             (Drop below).
   Top timing                Closed. Sign-off passes every timing item in all three modes   top_final_21e
                             at all three corners, with setup +7.3 ps at SS in func and
                             mbist (net_ghost_data[230]) and hold +8.5 ps at FF in every
                             mode (section 7.3).
   Slice timing              Closed: setup +3.4 ps at SS and hold +8.6 ps at FF in every    slice_final_10
                             mode (section 7.3).
   Flat timing               Closed: setup +11.7 ps and hold +10.9 ps at SS, setup +145.6   top_final_21e with
                             ps and hold +6.6 ps at FF, no violating endpoint (make own-    slice_final_10
                             flat-timing).
   Top routing and DRC       Closed. Sign-off routing passes (no open, no short, no rule    top_final_21e
                             violation on 79,640 signal nets), and drc and lvs pass.
   Electrical                Closed. No pin over the 320 ps slew limit in any mode; the     top_final_21e
                             highest is 317.0 ps at u_ingress/_8492_/C1 at SS. The
                             capacitance items and the port_buffers item pass.
   Clocks                    Closed. The top's clocks check passes: port skew 40.2 ps at    top_final_21e,
                             SS against 45.5 ps, clock slew 43.2 ps at TT (section 4.3).    slice_final_10
                             The slice's passes too (port skew 32.7 ps, clock slew 31.5
                             ps).
   Drop                      The top's drop at the slice pins is over its 1.6% share: VDD   top_final_21e with
                             2.313% and VSS 2.141% at 457.4 mW with each slice loaded       slice_final_10
                             evenly over its pin pieces (make own-ir-split). The virus
                             power is about twice the plan's, and the frozen outline
                             leaves the slices' outer corners beyond the outermost bump
                             rows (section 3.2). Sign-off's ir check hangs each slice's
                             current on one node and reads 3.89% and 4.17%, a fault of the
                             command that its pending row names. The slice's own rail drop
                             is met (0.551% against 0.8%).
   Clock-tree cell drop      The slice's 0.551% (VDD) and 0.506% (VSS) at a bank clock      top_final_21e with
                             buffer against 0.5%, the top's VSS 1.172% against 1.1% (VDD    slice_final_10
                             1.091% meets it), and the flat 2.864% and 2.646% against
                             1.6%, which add the top's drop at the slice pins (make own-
                             clock-drop).
   Hierarchy skew            136.6 ps at SS and 80.7 ps at FF over 35,094 registers         top_final_21e with
                             against 100 ps: late arrivals from 512.9 ps at u_slice_2 to    slice_final_10
                             649.5 ps at the gather's halo entries, which the tree stage
                             balanced on estimated wires (section 4.3).
   Pin order                 The notch edges are in order of name, not in the order of      top_final_21
                             plan section 8.2 (section 2.2).
   Memories                  The kit's memories have no layout and a typical view only, so  all
                             every figure that rests on them is an estimate.
   Netlist simulations       Closed. Scan shift of 8 chains at each level (5,240 scan       top_final_21e,
                             flip-flops in the slice, 35,139 at the top), March C- on 34    slice_final_10
                             macros with a stuck cell flagged in each, and reset with 15
                             control outputs known pass on the final netlists.
   Scan test                 No capture mode is constrained and no test patterns exist.     none yet
   Hand-off                  Built and read back for slice_final_10 with top_final_21e      top_final_21e,
                             (section 7.2). func and mbist pass at every corner; the        slice_final_10
                             scan_shift read-back fails at both levels, since OpenSTA
                             passes no clock edge through a clock gate whose test enable
                             is held at 1.
   ========================  =============================================================  =====================
