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

The slice ``gre_slice`` is signed off. Its run ``slice_final_8`` (RTL of
commit 80f680e, flow of commit 1c5f470) ends SIGNOFF PASS with 28 checks
passed (``runs/fifth_pass.rst`` section 3, ``runs/signoff.csv``). The
same layout passed sign-off again at commit db5e328
(``runs/eighth_pass.rst`` section 6), and under the release bars
(``signoff run --release``) at commit 5193e62 with 29 checks passed
(``runs/ninth_pass.rst`` section 5).

The top ``gre_top`` is not signed off. Its last sign-off is that of
``top_final_17`` (RTL of commit 40fb549, flow of commit 6d3a87c), built
with a new power grid (the core's M5 straps at 2.7 um and the staging
memories' grid halo at 0.5 um), the gather's slot clock gates and the pot
port's main clock gate moved to their registers at the clock-tree stage,
repair at global route and one ECO round. It ended SIGNOFF FAIL with 22
checks passed (``runs/twelfth_pass.rst`` sections 1 and 2). Its timing
passes in every mode and corner, with setup +2.1 ps at SS and hold
+4.3 ps at FF. The lvs, levels and slack checks fail only an item that
finds nothing failing under their pending rows, and pass against the
current pending file. The drc check fails on one V4 spacing, and the
routing, clocks, electrical and ir checks are open. The ir item keeps a
'tool:' reason, for which the split-pin drop of 1.396% stands in. An
earlier sign-off, of ``top_final_14``, ended SIGNOFF FAIL with 23 checks
passed (``runs/tenth_pass.rst`` sections 7 and 8). Sections 3 to 9 below
give the figures of top_final_17. Where top_final_17 has no counterpart,
they keep the figure of an older run and name that run.

The runs behind the figures are listed below. Slice figures come from the
sign-off of ``slice_final_8``. Each top figure names the run that made
it, and figures of ``top_final_17`` are those of its sign-off unless they
are labelled as the flow's own or as the project's own checks. The places
of the hard instances are read from ``top_place_13``, whose placement
top_final_14 was built from. top_final_17 was placed again on the new
grid from top_final_14's synthesis and floorplan, and the records give no
hard-instance places of that placement. top_final_3 and top_final_4 stay
in the table for the figures that later records do not give again, such
as the pin edges and the pin order. No top figure is from a signed-off
top.

.. table:: Runs behind the measured figures

   =============  =========  ===============  ============  ==============================================
   Run            Level      RTL commit       Flow commit   State
   =============  =========  ===============  ============  ==============================================
   slice_final_8  gre_slice  80f680e          1c5f470       SIGNOFF PASS, 28 checks passed, again at
                                                            db5e328, and 29 under the release bars at
                                                            5193e62
   top_final_3    gre_top    23a1bf9          504819b       SIGNOFF FAIL, 19 checks passed, on the views
                                                            of slice_final_4
   top_final_4    gre_top    80f680e          b3f7c60       Built to GDS with four detailed-route
                                                            iterations, not through sign-off
   top_final_11   gre_top    bc77922          db5e328       SIGNOFF FAIL without drc, 23 checks passed,
                                                            drc alone passes its judged rules
   top_place_13   gre_top    40fb549 (trial)  branch f9     Trial from the power grid to global route,
                                                            0 overflow, not routed
   top_final_12   gre_top    bc77922          5193e62       SIGNOFF FAIL, 25 checks passed, setup
                                                            -18.2 ps at SS, hold -15.0 ps at FF and 20
                                                            slew pins
   top_final_14   gre_top    40fb549          1e31def       SIGNOFF FAIL, 23 checks passed, setup
                                                            -0.3 ps at SS, hold -19.4 ps at FF, 17 slew
                                                            pins, one short
   top_final_17   gre_top    40fb549          6d3a87c       SIGNOFF FAIL, 22 checks passed, setup
                                                            +2.1 ps at SS, hold +4.3 ps at FF, 18 slew
                                                            pins, one V4 spacing
   =============  =========  ===============  ============  ==============================================

The slice's RTL has not changed since commit 80f680e. top_final_11 and
top_final_12 are of the top's RTL of commit bc77922 and its constraints
of commit db5e328. top_final_14 is of the RTL of commit 40fb549, which
keeps the slot read pointer's low bits in four copies, and of the
constraints of commit ca8209a, which hold the 320 ps slew limit at the
slice inputs as well. top_final_17 is of the same RTL of commit 40fb549,
built at commit 6d3a87c.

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

The regions of the L, as placed in ``top_place_13`` (section 1.2), are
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
the placed database of ``top_place_13``. ``flow/floorplan_top.tcl`` has
placed them so since the staging memories were moved 12 um further from
the inner corner (``runs/fifth_pass.rst`` section 7), and every top from
top_final_7 on, top_final_12 included, was floorplanned by that script.
top_final_14 was built from top_place_13's placement
(``runs/tenth_pass.rst`` section 4). The memories' boxes agree with plan
section 8.1.

.. table:: Hard instances of gre_top, top_place_13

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
stands against the north edge and the notch, so that 645 of its 842 pins
lie over the strip along the notch (``runs/third_pass.rst`` section 5),
and slice 1 stands 11.88 um below it and 31.32 um above the elbow. The
slices in the south arm are mirrored so that their port edge faces the
strip along the notch, and stand 12.0 um from the elbow and from each
other. Places are rounded to the row and site grid so that no channel
between slices grows past 12 um. The project's own channel check on
top_final_17 reads the same 11.88 um between slices 0 and 1 and 12.00 um
between slices 2 and 3. The two staging memories face each other across
a 20.05 um channel.

Inside each slice the standard cells fill 56.7% of the core in
slice_final_8 (the project's own utilization check, run again with
top_final_17; plan target 54%, -2/+6 points).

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

The table is that of top_final_3. In top_final_4, slice 0's buses run
mostly down the strip along the notch, and slice 1 has M7 straps at
10.8 um like the other slices (``runs/third_pass.rst`` section 5). On
branch f9 one M7 strap pair of the core grid, at x 132.68 um, runs
through the staging channel from y 1.4 to 346.7 um, which the trial
top_place_13 took to global route with no overflow
(``runs/ninth_pass.rst`` section 4). top_final_14 was built with that
strap pair (``runs/tenth_pass.rst`` section 4). top_final_12 has no M7
strap in the staging channel. top_final_17 is built on the grid of commit
6d3a87c, in which the core's M5 straps stand at a 2.7 um pitch and the
staging memories' grid halo is 0.5 um, so that more M5 straps run
through the staging channel (``runs/eleventh_pass.rst`` section 4). The
records give no other change in the use of the layers.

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
sources for sign-off (``signoff/gre_top.sources.toml``). The ir check of
top_final_17's sign-off and its split-pin check read the same 237 and
252 points. Every pad covers three straps of each rail, except the VDD
pads of the west column, which cover two.

The drop figures of section 3.2 hold for this bump map only. A chip bump
map that differs must be judged again with its own sources.

The flow now centres the array on the die box
(x = 29.63 + 50i um, y = 30.58 + 50j um, 28 VDD and 28 VSS bumps with 252
feed points each) and puts the top's M7 straps on a 2.7 um pitch over
every slice, because the map above leaves the far corners of slices 0
and 3 over the top's share of the drop (section 3.2). The built block
and its figures in this datasheet still use the map above, and the
chip's bump map must follow whichever map the delivered block was
built with.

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
   gre_slice  0.8%       0.5%                VDD 0.519%, VSS 0.551% at 82.0 mW, slice 0's
                                             128-cycle virus window (sign-off of slice_final_8),
                                             0.649% and 0.689% at 1.25 times. Clock cells
                                             0.519% on VDD at a bank clock buffer (``make
                                             own-clock-drop`` on slice_final_8 with
                                             top_final_17, as with top_final_14).
   gre_top    1.6%       1.1%                VDD 5.7989%, VSS 6.1544% at the one node on which
                                             the ir check hangs ``u_slice_3``'s whole current
                                             (sign-off of top_final_17e, as every top since
                                             top_final_11). VDD 3.662%, VSS 2.872% at the far
                                             corners of slices 0 and 3 with each slice loaded
                                             evenly over its pin pieces (``make
                                             own-ir-split``, top_final_17e). Clock cells
                                             1.167% on VDD and 1.109% on VSS at
                                             ``wire31978`` (``make own-clock-drop``,
                                             top_final_17e).
   Sum        2.4%       1.6%
   =========  =========  ==================  ====================================================

The slice's worst points in slice_final_8 are at ``FILLER_275_326``
(18.74, 75.33) um on VDD and at bank ``u_transpose/u_bank_s0_l1``
(100.35, 60.05) um on VSS (``runs/gre_slice_ir.png`` is its drop map).
The figures at 1.25 times scale the static solution linearly with the
current. The banks draw the requirements' fixed macro currents, so the
figures near them are estimates (``runs/fourth_pass.rst`` section 5).
The top's sign-off counts each slice at the power of the slice's own run
over slice 0's window (82.02 mW in the sign-off of top_final_17). Its ir
check hangs each slice's whole current on one node on M1 at the slice's
centre, where the slice's abstract has no M1 shape (its supply pins are
22 M6 rectangles for each net). Its figure is therefore the drop of that
node's own connection. In top_final_17 it reads VDD 5.7989% (36.5 mV) at
(384.72, 57.423) um and VSS 6.1544% (38.8 mV) at (384.72, 57.807) um,
both at ``u_slice_3``. top_final_11, top_final_12 and top_final_14 read
5.80% and 6.16% there, although top_final_17 has another grid and
placement. The check's item is pending with a reason that starts with
'tool:' (``signoff/pending``, ``runs/tenth_pass.rst`` section 8;
``runs/gre_top_ir.png`` is a map of the ir check).

``make own-ir-split`` stands in for the check. It gives each of the 420
pieces of a slice's M6 pin straps per net a pin of its own, so that the
slice draws evenly over its area, and copies the slice's own M5 and M6
mesh into the model. On top_final_17e it reads VDD 23.07 mV (3.662%) at
``u_slice_0``'s north-east corner (181.84, 457.74) um and VSS 18.10 mV
(2.872%) at ``u_slice_3``'s south-east corner (431.54, 3.81) um, against
the top's 1.6%. The top's own cells read at most 9.58 mV on VDD and
15.38 mV (2.442%) on VSS at the die's south-east corner. The top's share
of the drop is therefore not met. With the centred bumps and the M7
straps of the next build, rebuilt on the same cells, the check reads
VDD 2.037% and VSS 1.885% (``runs/thirteenth_pass.rst`` sections 3 and
5). The twelfth pass's figures (1.396% and 1.193%) came from one pin
that tied all of a slice's pieces together and understated the drop.

3.3 Power
---------

Sign-off of ``top_final_3`` reads 346.8 mW at SS over the virus window,
321.5 mW of it in the slices and staging memories. That is about 0.55 A
at 0.63 V, or 20 mA for each VDD bump on average. That window was the
whole 512 cycles of the virus run as it stood then.

The virus run now gives each slice a 128-cycle window in which it folds
and serves pencils at once, as plan section 10.2 asks
(``runs/third_pass.rst`` section 7). The slice's sign-off takes its power
over slice 0's window, the highest: 82.0 mW in slice_final_8, against
82.3 mW over the same window and 74.9 mW over the 512 cycles on
slice_final_4's netlist. Plan section 10.2 counts every slice at that
power in the top's run, and the top's sign-off does so
(``signoff/gre_top.toml``). Sign-off of ``top_final_17`` reads 378.8 mW
on that basis at SS in func (``runs/signoff.csv``), 350.4 mW of it in the
macros, the four slices and the two staging memories, as did that of
top_final_14. That is about 0.60 A at 0.63 V, or 21 mA for each VDD bump
on average. The figure of top_final_3 understates a slice's sustained
power.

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
against it. Sign-off of ``top_final_17`` measured the arrivals below,
the same in all three modes, over 3,028 port registers of core_clk in
func and 51 of apb_clk (the ``clocks`` check of its sign-off report).

.. table:: Mean clock arrival at the port registers, top_final_17

   ========  ========  ========  ========
   Clock     SS        TT        FF
   ========  ========  ========  ========
   core_clk  498.9 ps  383.4 ps  320.4 ps
   apb_clk   251.3 ps  184.4 ps  148.0 ps
   ========  ========  ========  ========

Sign-off of ``top_final_14`` measured 485.5, 370.4 and 307.8 ps for
core_clk and 262.3, 194.9 and 158.3 ps for apb_clk at SS, TT and FF.

Sign-off of ``top_final_3`` measured 519, 402 and 338 ps for core_clk and
259, 197 and 163 ps for apb_clk at SS, TT and FF.

The flat skew check of top_final_17 with slice_final_8 (``make
own-skew``, on the final netlists and SPEF of both levels) gives the
spread of the core clock's late arrival. At SS it reaches the top's
14,132 registers from 469.7 to 666.7 ps and the slices' 20,956 registers
(5,239 in each) from 473.6 to 680.3 ps. At FF the spans are 291.5 to
439.5 ps and 291.8 to 473.6 ps. The check gives no figure for the APB
clock. The clock-tree stage of ``top_final_3`` (``4_cts_latency.rpt``, on
the slice's clock-tree views) reached the APB clock's registers from
165.0 to 404.9 ps, and the core clock's from 205.7 ps at the top to
611.2 ps in the slices, 339.8 ps of it inside the slice.

The clock-tree stage of ``top_final_4`` ran the top's clock balance
(``flow/clock_balance.tcl``) for the first time in the flow. As a flow
figure, not a sign-off figure, the late arrival at its 13,592 sinks
spans 495.7 to 529.8 ps with a mean of 506.8 ps after the balance,
against 421.4 to 613.7 ps as built (``runs/fourth_pass.rst`` section 3).
The records give no port-register arrivals of top_final_4 to
top_final_12.

4.3 Skew
--------

The top assumes that its port registers are clocked within 45.5 ps (5% of
the period) of their mean arrival, which is sign-off's port-skew limit
for core_clk in operation and memory BIST. ``top_final_3`` measured
101.0 ps at SS, over 1,468 of its 2,588 port registers. The sign-offs of
``top_final_11`` and ``top_final_12`` passed the port-register skew
(``runs/eighth_pass.rst`` section 6, ``runs/ninth_pass.rst`` section 8).
Sign-off of ``top_final_17`` fails it. Its core_clk port skew is 61.2 ps
at SS, 51.4 ps at TT and 45.6 ps at FF against 45.5 ps, with 865, 521
and 1 of its 3,028 port registers over in func. The earliest at SS is
``u_ingress/u_net_port/skid_word[194]``, at 437.7 ps against the mean of
498.9 ps. The clock-tree stage balances the tree on a placement estimate
of M5 wires, and the wires of the global route spread the port
registers (``runs/twelfth_pass.rst`` section 5). top_final_14 read
64.4 ps, 58.8 ps and 55.8 ps. The apb_clk port skew of top_final_17 is
36.4 ps at SS, 40.0 ps at TT and 42.0 ps at FF over 51 port registers,
within that clock's limit of 500 ps, and core_clk passes the 500 ps limit
of scan shift.

Clock slew is judged at TT against 60 ps. Sign-off of top_final_17 reads
163.9 ps on 2 APB register clock pins
(``u_regs/u_apb_reset_sync/stage_second``), against 196.6 ps on 4 pins
in top_final_14. The two registers of the APB reset synchronizer stand
beside the reset port in the north-west corner, and a clock relay drove
them from the centroid of its eleven loads, 240 um away
(``runs/twelfth_pass.rst`` section 4).

The slice passes sign-off's ``clocks`` check in ``slice_final_8``, 15 of
15 items, port skew against 45.5 ps and clock slew against 60 ps
included; the record gives the verdict and no skew figure (the slice
measured 67.5 ps in ``slice_final_4``).

Through the hierarchy the skew is 210.6 ps at SS and 182.1 ps at FF over
35,088 registers against 100 ps (``make own-skew`` on top_final_17 with
slice_final_8, ``runs/twelfth_pass.rst`` section 3), which is open. At
SS it runs from ``u_ingress/u_net_port/skid_word[194]`` (469.7 ps) to
slice 3's registers (680.3 ps). Slices 2 and 3, whose clock pins lie at
the far end of the south arm, are reached from 597.6 to 680.3 ps, and
slices 0 and 1 from 473.6 to 556.0 ps. On the global-route estimate the
slices' clock pins spread over 129 ps, while the clock-tree stage
balanced them on the placement estimate (``runs/twelfth_pass.rst``
section 5). top_final_14 read 155.1 ps at SS and 141.1 ps at FF.

5. Resets
=========

Both resets are asynchronous and active low. Each has a synchronizer in
its own domain that asserts at once and releases two clock edges after
its input rises. Every ready and valid output of a domain falls as soon
as its reset input falls. The other flip-flops take the synchronized
reset at their clock edges, and the slices take the core reset through
two more registers, so the clock must run while a reset is low. The
netlist reset check (``make sim-checks``) holds each reset for 400 ns and
judges the outputs from the fourth clock edge of each domain. It passed
on the netlists of slice_final_8 and top_final_17, with 15 control
outputs known after reset in both its runs (``zero_data`` and
``unknown_data``). It passed in the same way on the netlists of
top_final_14 (``runs/tenth_pass.rst`` section 9), top_final_12 and
top_final_11 (``runs/ninth_pass.rst`` section 7, ``runs/eighth_pass.rst``
section 6). The resets are listed below.

.. table:: Resets of gre_top

   ==========  ===============  ==================================  ============================================
   Domain      Port             After the release                   Reset of this domain alone
   ==========  ===============  ==================================  ============================================
   Core        ``core_rst_n``   Both sets are cleared in 128        All core state is lost, with beats in
                                cycles while the core takes CONFIG  flight, staged bricks, the credit, the
                                from the APB side again, and the    counters and the core's copy of CONFIG.
                                first fold is step 0. The bench     The APB side keeps running and STATUS reads
                                measured 136 cycles from the        CORE_RESET = 1.
                                release to the first local beat
                                (top_final_17 sign-off,
                                ``+test=core_reset``,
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
netlists. It last passed on the netlists of ``slice_final_8`` and
``top_final_17``, whose RTL had three places fewer on chain 0 and one
fewer on chains 6 and 7 (5,239 scan registers in the slice, 35,131 at
the top, ``runs/thirteenth_pass.rst``). The netlist of top_final_17 has
22 flip-flops without scan.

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
   ``mbist_cycles``). The netlists of top_final_17 and slice_final_8,
   whose enable was not yet registered, took 2,563.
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

The netlist check ``mbist_sim`` (``make sim-checks``) ran March C- on
the netlists of ``top_final_17`` and ``slice_final_8``, done after 2,563
cycles with no flag set, then stuck a cell in each of the 34 memories and
saw each stuck cell flagged at its own memory, and passed. It passed in
the same way on the netlists of top_final_14, top_final_12 and
top_final_11 with slice_final_8 (``runs/tenth_pass.rst`` section 9,
``runs/ninth_pass.rst`` section 7, ``runs/eighth_pass.rst`` section 6).
On the netlists of ``top_final_3`` and ``slice_final_4`` the same check
saw ``test_mbist_fail`` and that memory's flag alone set.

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

Hand-off sets have been built and read back from the runs below. None is
from a signed-off top.

.. table:: Hand-off sets built and their read-back

   =================  ==========================  ==========================================================
   Runs               Record                      Read-back against sign-off
   =================  ==========================  ==========================================================
   slice_final_4 and  ``runs/handoff.rst``        Both levels, 27 files in the manifest. Every sign-off
   top_final_3                                    figure compared is met to 0.1 ps: the slice in func and
                                                  mbist at SS, TT and FF, the top in func at SS and FF
                                                  (setup -274.7 ps in the clock groups at SS, hold
                                                  -204.5 ps at FF). scan_shift fails: 6,490 unconstrained
                                                  endpoints at the slice, 13,876 at the top.
   slice_final_7      ``runs/fourth_pass.rst``    Slice only. func and mbist give sign-off's figures
                      section 4                   (setup -18.8 ps at SS, hold +7.9 ps at FF). scan_shift
                                                  fails at all three corners.
   slice_final_8      ``runs/fifth_pass.rst``     Slice only: GDS, netlist, SPEF, LEF, Liberty and the
                      section 4                   three SDC files. func and mbist within 0.1 to 0.5 ps of
                                                  sign-off at SS, TT and FF (setup +8.8 ps at SS against
                                                  +8.5 ps, hold +7.8 ps at FF against +7.4 ps).
                                                  scan_shift fails: 6,490 unconstrained endpoints.
   slice_final_8 and  ``runs/handoff.rst``        Both levels. The top's func and mbist give sign-off's
   top_final_12       section 5                   setup (-18.2 ps at SS) and its hold within 0.1 ps
                                                  (-15.1 ps at FF against -15.0 ps). scan_shift fails at
                                                  both levels, with 13,876 unconstrained endpoints at the
                                                  top.
   slice_final_8 and  ``runs/handoff.rst``        Both levels. The top's func and mbist give sign-off's
   top_final_14       section 6                   setup (-0.3 ps at SS) and hold (-19.4 ps at FF). At TT
                                                  the func hold reads -0.7 ps against sign-off's +0.5 ps,
                                                  and the mbist hold +2.8 ps against +3.9 ps. scan_shift
                                                  fails at both levels, with 13,876 unconstrained
                                                  endpoints at the top and 6,490 at the slice.
   slice_final_8 and  ``readback.txt`` of each    Both levels. The top's func and mbist give sign-off's
   top_final_17       level in the hand-off set   hold at SS, TT and FF (+4.3 ps at FF) and its setup
                                                  within 0.5 ps (+2.6 ps at SS in func against +2.1 ps).
                                                  The slice reads setup +8.8 ps at SS and hold +7.8 ps
                                                  at FF, as in its own set. scan_shift fails at both
                                                  levels, with 13,876 unconstrained endpoints at the top
                                                  and 6,490 at the slice.
   =================  ==========================  ==========================================================

The scan_shift read-back is a listed miss at both levels. In scan shift
``test_scan_en`` holds the test enable of every clock gate at 1, and
OpenSTA then passes no clock edge through the gate, so the registers
behind the gates are untimed in the handed-off SDC. Sign-off times them
by its own means (slice_final_8: setup +3,644.5 ps at SS, hold +7.4 ps at
FF in scan_shift). OpenSTA alone does not time that mode fully with the
handed-off SDC.

The read-back loads all three corners in one session, so its reference
register for the port budgets is one near the mean arrival at every
corner, where sign-off picks one in each corner's own session; the
figures differ by 0.1 to 0.5 ps for slice_final_8. The handed-off SDC
names that register's clock pin as ``-reference_pin``, and no per-corner
numeric offsets are written for a tool without that option. For
top_final_14 the func and mbist read-backs are within 0.5 ps of sign-off,
except the hold at TT, which differs by 1.1 ps in mbist and 1.2 ps in
func (the hand-off read-back logs and the sign-off report of
top_final_14). The records give no cause for the difference at TT. For
top_final_17 the func and mbist read-backs give sign-off's hold to
0.1 ps at every corner and its setup within 0.5 ps.

The top's views in the set of top_final_3 have these limits
(``runs/handoff.rst`` sections 1 and 4):

- Its LEF, from ``write_abstract_lef``, closes M1 to M9 over the whole
  bounding box, the notch included, although the block draws no shape
  in the notch (section 1.1).
- Its layout was made on an earlier slice LEF than the one in the set,
  which differs on M2 to M5.
- The top's LEF was not compared with its GDS, nor its Liberty with flat
  timing of the top.

In the set of top_final_14 the slice's LEF is the file that the top's
sign-off read (the same hash in the manifest and in the inputs of the
sign-off report), and that sign-off's ``macros`` check finds no
difference between it and the LEF that the layout was made with. The
same holds in the set of top_final_17, whose manifest gives the slice's
LEF the hash of the LEF in the inputs of top_final_17's sign-off report.
The records do not give the layers that the top's LEF of top_final_14 or
top_final_17 closes, nor a comparison of that LEF with its GDS.

No hand-off set has been written from top_final_4.

7.3 Timing of the runs
----------------------

The timing of each level in the runs behind this datasheet is listed
below, worst over the modes at the corner named.

.. table:: Setup and hold of each level

   =========  =============  ==========================================  ======================================
   Level      Run            Worst setup and hold                        Source
   =========  =============  ==========================================  ======================================
   gre_slice  slice_final_8  Setup +8.5 ps at SS in func and mbist       Sign-off, SIGNOFF PASS, with the same
                             (+3,644.5 ps in scan_shift), hold +7.4 ps   figures at db5e328 and 5193e62
                             at FF in every mode, no violating endpoint  (``runs/timing_gre_slice.rst``,
                                                                         ``runs/signoff.csv``,
                                                                         ``runs/ninth_pass.rst`` section 5)
   gre_top    top_final_17   Setup +2.1 ps at SS in func (+7.0 ps in     Sign-off, every timing item passes
                             mbist, +182.7 ps in scan_shift), hold       (``runs/timing_gre_top.rst``,
                             +4.3 ps at FF in every mode (+16.6 ps at    ``runs/signoff.csv``,
                             SS, +14.1 ps at TT), no violating endpoint  ``runs/twelfth_pass.rst`` section 2)
   Flat       top_final_17,  Setup -70.4 ps at SS (13 endpoints), hold   ``make own-flat-timing``
              slice_final_8  +0.5 ps at FF, setup +126.2 ps at FF        (``runs/timing_flat.rst``,
                                                                         ``runs/twelfth_pass.rst`` section 3)
   =========  =============  ==========================================  ======================================

The slice's worst setup path at SS is an input path, ``read_axis[1]``
into ``u_transpose/read_address[39]``, at +8.5 ps, and its worst hold
path at FF is ``write_index[2]`` into ``u_transpose/read_address[9]``, at
+7.4 ps.

In the sign-off of top_final_17 the worst setup path is an input path,
``fft_req_axis[1]`` into ``u_gather/read_index_q[26]``, at +2.1 ps at SS
in func. The worst register-to-register path at SS,
``u_gather/beat_slice_q[0]`` into ``u_gather/u_pencil_out/entry[153]``,
is met by 7.0 ps in func and mbist, the worst clock-gate enable
(``u_staging/u_odd_gate/u_icg`` behind
``u_ingress/u_net_port/main_word[257]``) by 15.1 ps, and the worst output
path (``mbist_done_q`` to ``test_mbist_done``) by 55.0 ps. The worst hold
path at FF, in every mode, is ``u_ingress/u_net_port/main_word[93]`` into
``u_staging/even_data_q[93]``, at +4.3 ps (``runs/timing_gre_top.rst``).
In top_final_14 setup missed by 0.3 ps on the clock-gate enable of
``u_gather/g_slot[7]``, and hold by 19.4 ps at FF on the data registers
of ``u_ingress/g_write[2]``, whose write gate the clock-tree stage had
moved 169 um (``runs/tenth_pass.rst`` section 7).

top_final_17 was repaired on global-route wires ahead of detailed
routing and had one ECO round on its routed wires. On the first
extraction of the routed database the flow read setup -9.1 ps (TNS
-27.8 ps, 5 endpoints) and hold -26.3 ps on 132 endpoints. The round
resized 17 cells and put in 199 hold cells, and on the final extraction
the flow read setup +7.0 ps and hold +4.3 ps, with 18 pins over the
320 ps slew limit at SS (``runs/twelfth_pass.rst`` section 1).
top_final_14 had no ECO round, and its flow estimate after the repair at
global route was 34.4 ps better than the extraction for hold (+15.0 ps
against -19.4 ps) and 2.4 ps worse for setup (-2.7 ps against -0.3 ps)
(``runs/tenth_pass.rst`` section 4). One round on a copy of its routed
database (``top_final_14_eco``) read setup +3.6 ps and hold +9.1 ps in
the flow and was not taken through sign-off (``runs/tenth_pass.rst``
section 5).

Flat timing of top_final_17 with slice_final_8 misses setup at SS by
70.4 ps on 13 endpoints (TNS -282.3 ps). Six of them are scan links from
the last flip-flops of ``u_slice_2``'s chain into ``u_slice_1``'s scan
input, worst ``u_slice_2/u_unfold/present[0]`` into
``u_slice_1/write_data_q[191]/SI``. The flat session times them in func
mode, in which slice 2's registers are clocked about 124 ps after slice
1's (597.6 to 655.4 ps against 473.6 to 531.4 ps late arrival). Seven
start at ``fft_req_axis[1]`` and end in ``u_gather/read_index_q`` and
``read_axis_q`` (-17.8 ps flat against +2.1 ps in sign-off), and one is
``test_scan_in[6]`` into ``u_ingress/u_spr_port/main_word[223]/SI``
(-4.3 ps). The records do not give why sign-off, with the slices' timing
views, passes the first two kinds. At FF flat timing passes, with setup
+126.2 ps and hold +0.5 ps (``runs/timing_flat.rst``,
``runs/twelfth_pass.rst`` section 3). Flat timing of top_final_12 missed
the scan link into ``u_slice_1`` by 94.3 ps, and that of top_final_14
met it (``runs/tenth_pass.rst`` sections 1 and 9).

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
  the synchronizers retime the release (commit 553fb79).
- ``apb_presetn`` has the APB inputs' 4,500 ps and is bounded to one APB
  period. Removal is not checked.
- ``test_scan_in`` has the test group's 455 ps outside in operation and
  memory BIST as well. A false path from it in those modes (commit
  ab1082b) was taken back, because it left the scan inputs of the first
  scan flip-flops unconstrained (``runs/third_pass.rst`` section 1).
  ``test_scan_in[0]`` feeds chain 0 at an APB register, so its 455 ps
  count from the APB clock's mean arrival (commit ab5d013,
  ``runs/sixth_pass.rst`` section 1).

In the sign-off of top_final_17 the worst input-to-register setup path
reads +2.1 ps at SS in func (``fft_req_axis[1]`` into
``u_gather/read_index_q[26]``) and +15.6 ps at SS in mbist
(``test_scan_in[6]`` into ``u_ingress/u_spr_port/main_word[223]``). At
TT and FF it starts at ``test_scan_in[6]`` in both modes, at +95.8 ps
and +145.0 ps. The worst input-to-register hold path reads +33.1 ps at
FF in func (``fft_pencil_ready`` into ``u_gather/pencil_count[0]``) and
+36.5 ps at FF in scan_shift and mbist (``fft_req_axis[0]`` into
``u_gather/read_axis_q[6]``). The worst register-to-output path of func
and mbist reads +55.0 ps for setup at SS (``test_mbist_done``) and
+18.4 ps for hold at FF (``itp_brick_data[109]``). The figures are those
of ``runs/timing_gre_top.rst`` sections 2.1 to 2.3. In top_final_14 the
input hold missed by 15.4 ps at FF from ``net_halo_ready``
(``runs/tenth_pass.rst`` section 7).

In scan shift every budget keeps its value in picoseconds within the
10 ns period, and the test ports have 5,000 ps.

9. Known limits and open items
==============================

The items below were open after the runs named. Rows whose state begins
with "Closed" are met in the run named. Open rows give the figure and its
cause.

.. table:: Open items

   ========================  =============================================================  =====================
   Item                      State                                                          Run
   ========================  =============================================================  =====================
   Sign-off verdict          Top SIGNOFF FAIL with 22 checks passed, run with every check   top_final_17,
                             (signoff 1.6d). lvs, levels and slack fail only the item that  slice_final_8
                             finds nothing failing under their pending rows, which are      (slice)
                             removed, and pass against the current pending file. drc fails
                             on one V4 spacing, and routing, clocks, electrical and ir are
                             open. The levels check reads the slice's sign-off of commit
                             5a8cbd6, which says PASS. The slice is closed with SIGNOFF
                             PASS, 28 checks passed, and 29 under the release bars.
   RTL after the runs        Closed. The slice's sign-off is of the RTL of commit 80f680e.  slice_final_8,
                             top_final_14 and top_final_17 are of the top's RTL of commit   top_final_17
                             40fb549, which has not changed since, and top_final_17 was
                             built at commit 6d3a87c. top_final_14 is of the constraints
                             of commit ca8209a (see below the table of runs). top_final_12
                             is of the RTL of commit bc77922 and the constraints of commit
                             db5e328.
   Top timing                Closed. Sign-off passes every timing item in all three modes   top_final_17
                             at all three corners, with setup +2.1 ps at SS in func
                             (``fft_req_axis[1]``) and hold +4.3 ps at FF in every mode
                             (section 7.3). top_final_14 missed setup by 0.3 ps and hold
                             by 19.4 ps at FF.
   Slice timing              Closed: setup +8.5 ps at SS and hold +7.4 ps at FF in every    slice_final_8
                             mode, the BIST paths included (section 7.3).
   Flat timing               Setup -70.4 ps at SS on 13 endpoints (TNS -282.3 ps). Six are  top_final_17 with
                             scan links from ``u_slice_2``'s last flip-flops into           slice_final_8
                             ``u_slice_1``'s scan input, timed in func mode with slice 2's
                             registers clocked about 124 ps after slice 1's, seven start
                             at ``fft_req_axis[1]`` (-17.8 ps flat against +2.1 ps in
                             sign-off), and one starts at ``test_scan_in[6]`` (-4.3 ps).
                             FF passes (setup +126.2 ps, hold +0.5 ps).
   Top routing               The sign-off routing check reads the two markers that the ECO  top_final_17
                             round's detailed route left: a V4 cut spacing on
                             ``u_staging/net37882``, a net of the round's own hold repair,
                             at (85.67, 116.94) um, and an M2 spacing of ``net28505``
                             against the notch's obstruction at (192.23, 192.50) um. There
                             is no short and no open. The ECO round now routes the nets of
                             its own markers again, which no signed-off run has yet.
   DRC                       One V4 spacing (V4.S.1-2-3) at (85.67, 116.94) um on           top_final_17
                             ``u_staging/net37882``, the marker of Top routing. Every
                             other judged rule passes.
   Slice views               Closed. top_final_17 is built on slice_final_8's routed LEF    top_final_17
                             and Liberty views, and its sign-off passes macros (11 of 11
                             items, the slice's LEF, Liberty and model without
                             difference). Every layout item of its lvs check passes, with
                             no short and no open.
   Drop                      Sign-off reads VDD 5.7989% and VSS 6.1544% at ``u_slice_3``'s  top_final_17 with
                             one node against 1.6%, near the figures of every top since     slice_final_8
                             top_final_11. The ir check hangs each slice's whole current
                             on one node on M1, where the slice's abstract has no M1
                             (section 3.2). The item is pending with a reason that starts
                             with 'tool:'. With the slice pins split the drop reads VDD
                             1.396% at ``u_slice_0``'s pins and VSS 1.193% at
                             ``u_slice_3``'s, and passes. The slice's own rail drop is met
                             (VDD 0.519%, VSS 0.551% against 0.8%).
   Clock-tree cell drop      Four figures of the check are over their limit. The slice's    top_final_17 with
                             worst is 0.519% (VDD) at a bank clock buffer against 0.5%,     slice_final_8
                             and the top's is 1.127% (VDD) at the feed repeater
                             ``wire31978`` against 1.1% (VSS 1.084%). The flat figures
                             (6.318% and 6.605%) add the ir check's one-node drop at the
                             slice. top_final_14 read 1.462% and 1.471% at the top.
   Clocks                    The top's clocks check is open. Port-register skew is 61.2 ps  top_final_17 with
                             at SS, 51.4 ps at TT and 45.6 ps at FF against 45.5 ps (865    slice_final_8
                             of 3,028 port registers over at SS), since the tree stage
                             balances on the placement estimate of M5 wires and the global
                             route's wires spread the port registers (section 4.3). Clock
                             slew is 163.9 ps at TT on 2 APB register clock pins
                             (``u_regs/u_apb_reset_sync/stage_second``) against 60 ps.
                             Those two registers now get their own clock relays, which no
                             signed-off run has yet. The slice is closed, and its clocks
                             check passes 15 of 15 items.
   Hierarchy skew            210.6 ps at SS and 182.1 ps at FF over 35,088 registers        top_final_17 with
                             against 100 ps. The latest are the registers of slices 3 and   slice_final_8
                             2 (597.6 to 680.3 ps at SS), whose clock pins lie at the far
                             end of the south arm, and the earliest is
                             ``u_ingress/u_net_port/skid_word[194]`` (469.7 ps). On the
                             global-route estimate the slices' clock pins spread over
                             129 ps, while the tree stage balanced them on the placement
                             estimate (section 4.3).
   Electrical                18 pins over the 320 ps slew limit at SS in every mode, none   top_final_17
                             at TT or FF. Four stand behind two hold cells of the ECO
                             round that stood 58 to 63 um from the registers that they
                             feed (worst ``u_staging/even_data_q[168]``, 370.3 ps). The
                             others are on long nets with weak drivers (worst slice input
                             ``u_slice_0/write_data[104]``, 350.7 ps). The capacitance
                             items and the port_buffers item pass. The ECO round now moves
                             its hold cells to their loads and steps up the drivers of
                             nets over the limit, which no signed-off run has yet.
   Pin order                 The notch edges are in order of name, not in the order of      top_final_3
                             plan section 8.2 (section 2.2). Not recorded for a later top.
   Power window              Closed. The virus run gives each slice a 128-cycle window,     slice_final_8,
                             the slice's sign-off takes 82.0 mW over slice 0's window, and  top_final_17
                             the top's sign-off counts every slice at that power (378.8 mW
                             in top_final_17, section 3.3).
   Memories                  The kit's memories have no layout and a typical view only, so  all
                             every figure that rests on them is an estimate.
   Netlist simulations       Closed. Scan shift of 8 chains at each level (5,239 scan       top_final_17,
                             registers in the slice, 35,131 at the top), March C- on 34     slice_final_8
                             macros with a stuck cell injected and flagged in each, and
                             reset with 15 control outputs known pass on the netlists of
                             top_final_17 and slice_final_8, as on those of top_final_14,
                             top_final_12 and top_final_11.
   Scan test                 No capture mode is constrained and no test patterns exist.     none yet
   Hand-off                  Built and read back for slice_final_8 with top_final_17        slice_final_8,
                             (section 7.2). func and mbist read back at sign-off's hold     top_final_17
                             (+4.3 ps at FF) and within 0.5 ps of its setup (+2.6 ps
                             against +2.1 ps at SS). The scan_shift read-back fails at
                             both levels (13,876 unconstrained endpoints at the top),
                             since OpenSTA passes no clock edge through a clock gate
                             whose test enable is held at 1. No hand-off set is from a
                             signed-off top.
   ========================  =============================================================  =====================
