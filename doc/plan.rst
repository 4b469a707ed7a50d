..
   ------------------------------------------------------------------
   plan.rst  Specification, floorplan and clocking of the engine
   ------------------------------------------------------------------

############################################
Grid Redistribution Engine: Specification
############################################

1. Design
=========

The grid redistribution engine (GRE) reshapes one node's 16 x 16 x 16 brick
of 32-bit fixed-point grid points between the charge spreader, the network,
the 3D-FFT engine and the interpolator. It is built in ASAP7 at 1.1 GHz as
two levels, the top ``gre_top`` and four instances of the hardened
partition ``gre_slice``. The ports and registers are given in the interface
specification (``interface.rst``). This document gives the implementation
that verification and layout work from.

The main figures are listed below.

.. table:: Main figures

   ==============================  ==============================================
   Item                            Value
   ==============================  ==============================================
   Core clock                      909 ps (1.1 GHz)
   Stream width                    256 bits, 8 points per cycle, valid and ready
   Point format                    32-bit two's complement, wrapping adds
   Estimated cells                 32,000 per slice, 56,000 at the top
   Macros                          32 fakeregfile_128x64, 2 fakeram7_256x256
   Halo-copy queue                 HALO_QUEUE_DEPTH entries, 8 to 24, set to 8
   Pencil request to first beat    7 cycles
   ==============================  ==============================================

2. Data organization
====================

2.1 Bank mapping
----------------

Slice s owns the planes z = 4s to 4s + 3. With zl = z - 4s, each slice holds
a set's 1,024 points in four banks (lanes) of 128 words. A bank word is 64
bits and holds the two points x even and x odd at one (y, z). A point is
stored as the table below gives.

.. table:: Place of point (x, y, z) in its slice

   ======  ==================================
   Field   Value
   ======  ==================================
   Lane    (x[2:1] + y[1:0] + zl[1:0]) mod 4
   Word    {zl[1:0], y[3:0], x[3]}
   Half    x[0] (0 is bits 31:0)
   ======  ==================================

Four word positions that are consecutive along xp = x[3:1], along y or
along zl fall into four different lanes. Each access that a beat needs is
therefore one word in each of the four lanes, each lane with its own word
address. The accesses of every beat format are listed below. The
testbench proves the mapping over all 4,096 points and the three axes
(``+test=mapping``).

.. table:: Word groups per beat

   ========================  =============================================  ===================
   Beat                      Words read or written                          Cycles of one slice
   ========================  =============================================  ===================
   Brick order, beat b       xp = 4 b[0] + 0..3 at y = b[4:1], one address  1 group
   Pencil x, beat k          xp = 4h + 0..3 at y = {p[2:0], m}              1 group
   Pencil y, beats 2h, 2h+1  y = 8h + 0..7 at xp = p[2:0], both halves      2 groups for 2 beats
   Pencil z, beats 2h, 2h+1  zl = 0..3 in slices 2h and 2h + 1              1 group in each
   ========================  =============================================  ===================

A y pencil beat holds one half of eight words, so the two beats of a half
are read as two word groups and sent as the even halves and then the odd
halves. A z pencil beat takes four points from each of two slices. Every
pair format is thus served at eight points per cycle by one access of four
lanes per cycle.

2.2 Lane rotation
-----------------

Word w (0 to 3) of a brick-order beat lies in lane (w + y[1:0] + zl[1:0])
mod 4. The slice rotates the beat's four words into lane order on the write
side and back on the read side, and computes each lane's word address from
the beat's index.

3. Units
========

3.1 Top
-------

The top holds the units below.

.. table:: Units of gre_top

   =============  ==============================================================
   Unit           Function
   =============  ==============================================================
   gre_ingress    Input registers of spr, net and fft_pot; ghost brick
                  acceptance, the credit and the drop count; per-slice round
                  robin of fold and fill beats onto the slices' write channels
   gre_staging    512-beat ghost FIFO over the two staging memories, even
                  positions in one and odd positions in the other
   gre_gather     Set phases, pencil request acceptance, per-slice read
                  commands, the gather of pencil, brick and halo beats, and
                  the pencil, brick and halo output buffers
   gre_regs       APB register block, configuration handshake, status snapshot
   gre_mbist      March C- controller of the two staging memories
   =============  ==============================================================

3.2 Slice
---------

Each slice holds the units below.

.. table:: Units of gre_slice

   ===============  ============================================================
   Unit             Function
   ===============  ============================================================
   gre_fold         Read-modify-write of eight points per cycle into the
                    folding set, with forwarding
   gre_transpose    The eight banks, lane rotation on both ports, pencil pair
                    read sequencing, potential writes, the clear after reset
   gre_unfold       Brick-order reads, the halo-copy queue, the z-face reads
                    and the clear behind the last read of each word
   gre_slice_mbist  March C- controller of the slice's eight banks
   ===============  ============================================================

Memories, clock gates and synchronizers are instantiated only through the
wrappers ``gre_bank_ram``, ``gre_stage_ram``, ``gre_clock_gate`` and
``gre_sync``.

4. Pipelines
============

4.1 Fold loop
-------------

The fold loop closes in one cycle, as shown below. Edges are counted from
the slice's input register.

.. table:: Fold pipeline

   =====  ===========================================================
   Edge   Register
   =====  ===========================================================
   0      Slice input register (write channel)
   1      Lane read address and rotated ghost operand, bank read
   2      Sum register (read data plus operand, or forwarded sum)
   3      Bank write
   =====  ===========================================================

The read data arrives about 240 ps after edge 1 and is added to the operand.
A beat that reads a word written by one of the two beats before it takes
the sum register or the write register through the forwarding mux instead
of the bank's old word. The adders and forwarding muxes of lane k lie in
the channel of lane k, against the bank pins.

4.2 Pencil read path
--------------------

The pencil path takes seven cycles from the request transfer at the port to
the transfer of the first beat, as shown below. The request is decoded at
the port straight into the per-slice read command registers, so that the
pencil output register loads at edge 6 and the FFT engine samples the beat
at edge 7.

.. table:: Pencil pipeline

   =====  ===========================================================
   Edge   Register
   =====  ===========================================================
   0      Per-slice read command at the top (request transfer)
   1      Slice input register
   2      Bank read address, first word group
   3      Second word group address, first read data in the transpose
          register
   4      Slice result register, first beat of the pair
   5      Top gather register
   6      Pencil output register (``fft_pencil_valid``)
   7      First beat transferred
   =====  ===========================================================

The far-arm slices cross the L in the two hops between the top's command
register and the slice's input register, and between the slice's result
register and the gather register. Each hop has one full cycle. No stall
crosses the arms. A request is accepted only when its beats cannot meet
beats waiting on ``fft_pencil`` (interface section 3.4), so at most eleven
beats are pending at once and the pencil credit buffer holds eleven beats,
the output register included.

4.3 Brick and halo paths
------------------------

The slice that unfolds reads its beats in brick order against credits from
the top's brick buffer, in result slots that no pencil command holds. Each
read also queues the x and y face words of that beat. The halo groups leave
the slice against credits from the top's halo buffer.

5. Slice partition interface
============================

5.1 Ports
---------

Every slice port is registered inside the slice, and the top registers its
side, so each hop has one full cycle. The signal ports lie on the slice's
south edge, on M5. The ports are listed below.

.. table:: Ports of gre_slice

   ==================  ===  =====  =================================================
   Port                Dir  Width  Description
   ==================  ===  =====  =================================================
   core_clk            in   1      Core clock
   core_reset_n        in   1      Synchronous reset from the top, active low
   config_slice        in   2      Slice number s, static
   write_valid         in   1      Write beat valid, one per cycle, never stalled
   write_op            in   1      0 fold (add), 1 fill (store a potential beat)
   write_set           in   1      Bank set
   write_axis          in   2      Fill: axis of the pair
   write_index         in   7      Fold: local beat {zl, y, x[3]}. Fill: pair index
   write_part          in   2      Fill: beat k of the pair
   write_data          in   256    Eight points
   read_valid          in   1      Read command valid
   read_op             in   1      0 pencil pair, 1 unfold start
   read_set            in   1      Bank set
   read_axis           in   2      Pencil: axis
   read_index          in   7      Pencil: pair index
   read_credit         in   1      One brick beat may be sent
   result_valid        out  1      Result beat valid
   result_kind         out  1      0 pencil, 1 brick
   result_data         out  256    Result beat
   result_clear_done   out  1      Clear after reset finished (level)
   result_unfold_done  out  1      Unfold of a set finished (one-cycle pulse)
   halo_valid          out  1      Halo group valid
   halo_face           out  3      Face (interface section 1.4)
   halo_index          out  6      Group index within the face
   halo_data           out  256    Four halo words
   halo_credit         in   1      One halo group may be sent
   test_mode           in   1      Scan test mode
   test_scan_en        in   1      Scan shift enable
   test_scan_in        in   8      Scan chain inputs
   test_scan_out       out  8      Scan chain outputs
   test_mbist_en       in   1      Memory BIST run
   test_mbist_done     out  1      Memory BIST finished
   test_mbist_fail     out  8      Fail flag per bank, bit 4c + l
   ==================  ===  =====  =================================================

5.2 Behaviour
-------------

Edge S is the edge at which a command is in the slice's input register.

While ``core_reset_n`` is low all slice state is reset and
``result_clear_done`` is low. After it rises the slice writes zeros into
every word of both sets in 128 cycles and then holds ``result_clear_done``
high.

A fold beat (``write_op`` 0) adds its eight points into set ``write_set``
at local beat ``write_index``. A fill beat (``write_op`` 1) stores beat
``write_part`` of pair ``write_index`` on axis ``write_axis`` into set
``write_set``. For the z axis the top sends beats 0 and 1 to slices 0 and 1
and beats 2 and 3 to slices 2 and 3, and slice s keeps lanes 4 (s mod 2) to
4 (s mod 2) + 3. The beats of one pair arrive in order, with fold beats of
the other set possibly between them. The write channel takes one beat in
every cycle.

A pencil command (``read_op`` 0) reads pair ``read_index`` on axis
``read_axis`` from set ``read_set``. For the x and y axes the slice presents
beats 0 to 3 of the pair in its result register at edges S + 3 to S + 6.
For the z axis it presents one result beat, whose lanes 0 to 3 are the even
member at zl = 0 to 3 and lanes 4 to 7 the odd member, at edge S + 3 in
slices 0 and 1 and at edge S + 5 in slices 2 and 3. The top sends a slice
no pencil command within four cycles of the previous one.

An unfold command (``read_op`` 1) starts the unfold of set ``read_set``. The
slice reads its 128 beats in brick order, one for each ``read_credit``
pulse, and presents each as a brick result beat in a cycle that no pencil
command holds. A beat is read only when the halo-copy queue has room for
the halo groups that it makes. Slices 0 and 3 then read their outer plane
again for the z face. Every word is cleared after its last read. When all
reads and clears of the set are done the slice pulses
``result_unfold_done``.

The slice sends a halo group only against a credit. Its credit count resets
to zero, and the top grants the credits of its buffer after reset.

6. Memories
===========

Every macro sits behind a wrapper that holds its address and write data
still while it is deselected, and has its own chip selects (``ren_in`` and
``wen_in`` for each bank, ``ce_in`` for each staging memory), following
Memory Power: Banking, Chip Selects and Sleep Modes, section "One Memory as
Four Banks". The macros are listed below.

.. table:: Macros

   ==================  =====  =============  ==============  ==========================
   Macro               Count  Wrapper        Size (um)       Use
   ==================  =====  =============  ==============  ==========================
   fakeregfile_128x64  32     gre_bank_ram   8.36 x 33.6     1R1W bank, eight per slice
   fakeram7_256x256    2      gre_stage_ram  33.25 x 84.0    1RW ghost staging
   ==================  =====  =============  ==============  ==========================

Both kit views are typical-only, and the kit's simulation models do not
have the macros' ports, so the project has its own models
(``model/fakeregfile_128x64.sv`` and ``model/fakeram7_256x256.sv``). A bank
read at the edge that writes the same word returns the old word. Figures
that rest on these views are estimates.

The staging FIFO keeps even positions in one memory and odd positions in
the other. When a write and a read need the same memory in one cycle, the
write waits one cycle in a holding register, after which the two pointers
alternate between the memories and both stay busy in every cycle.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are listed below.

.. table:: Clocks

   ========  ===========  ======================================  ===============
   Clock     Port         Period                                  Domain
   ========  ===========  ======================================  ===============
   core_clk  core_clk     909 ps (10 ns in scan shift)            All but gre_regs
   apb_clk   apb_pclk     10 ns, asynchronous to core_clk         gre_regs
   ========  ===========  ======================================  ===============

Clock gates (``gre_clock_gate``, on ICGx1) take ``test_mode`` or the core's
copy of CONFIG.GATES_OPEN on their test enable, and the synchronized reset
opens every gate so that gated registers are reset too. GATES_OPEN serves
the power virus, which runs traffic with every gate open.

7.2 Resets
----------

``core_rst_n`` and ``apb_presetn`` each have a synchronizer in their own
domain that asserts asynchronously and releases synchronously. These are
the only flip-flops with an asynchronous reset, and they are not in the
scan chains. All other flip-flops use the synchronized reset synchronously.
Every ready and valid output is gated by the synchronized reset, so no port
accepts a transfer from the moment its domain's reset input falls.

7.3 Crossings
-------------

The configuration reaches the core by a request and acknowledge handshake
with toggle signals through ``gre_sync``. The core holds its own copy, and
each set captures GHOST_BRICKS when its fold starts. The status snapshot
returns in the same way, and the MBIST results are static when read.

7.4 Scan
--------

Scan is written in the RTL as mux-D flip-flops. There are eight chains,
each through a segment of the top and one segment of each slice, from
slice 3 to slice 0, so that every chain leaves slice 0 beside the test
ports. The APB domain's flip-flops form a segment at the head of chain 0,
followed by a lock-up latch, so that no chain changes clock without one.
Synchronizer flip-flops are not in the chains.

7.5 Memory BIST
---------------

Each slice's ``gre_slice_mbist`` tests its eight banks and the top's
``gre_mbist`` tests the two staging memories, all in parallel, with March
C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) at 1.1 GHz.

7.6 Clock insertion and skew budget
-----------------------------------

``core_clk`` enters the top on the west edge of the elbow. The top's own
tree serves its free and gated registers, and each slice's ``core_clk``
pin is fed from the clock port through repeaters and a buffer of its own
beside the pin. Inside the slice its own tree adds the insertion below,
so the top brings every register of its own and every slice's register
mean to one arrival window at SS. The balancing step
(``flow/clock_balance.tcl``) runs after the tree is built and the block
and memory clock pins are connected. It removes the tree builder's
latency buffers, sizes the feed repeaters up to ``BUFx12f`` and inserts
buffers on early branches until every sink lies within 35 ps under the
window top. The window top is the latest sink, leaving out the latest
thousandth of the sinks.

The same step runs a second time at the start of the repair at global
route, on the global-route estimate of the clock wires
(``TOP_GRT_CLOCK_BALANCE``). The tree stage's estimate gives every clock
net the resistance and capacitance of M5, and the wires that the global
route lays on M4 to M7 spread the top's sinks again: 481.4 to 635.4 ps
at SS on top_final_17's tree against 496.0 to 536.0 ps at the tree
stage, with the port registers from 489.8 to 568.4 ps. After the second
balance they read 598.3 to 627.3 ps on the estimate, for 546 buffers and
77 ps more mean insertion (trial top_grt_20, ``runs/twelfth_pass.rst``
section 5). No routed top has this step yet.

The insertion delay of each level is given below. The top's figures are
late arrivals from the clock port at the clock-tree stage with placement
parasitics, in run top_cts_balance_2. The slice's earliest and latest
figures come from its Liberty views, and its mean from the routed slice
(slice_final_4) and from the flat timing of top_final_3, where each
slice's register mean stood 252 ps (SS) and 150 ps (FF) after its pin.

.. table:: Insertion delay

   ====================================  =================  =================
   Path                                  SS (ps)            FF (ps)
   ====================================  =================  =================
   Port to top registers, min/mean/max   435 / 482 / 549    277 / 301 / 366
   Port to slice pin, late               232 to 250         150 to 170
   Slice pin to slice registers          190 / 252 / 365    119 / 150 / 241
   Port to slice register mean           484 to 502         300 to 320
   Port to clock gate CLK pins           260 to 389         173 to 256
   ====================================  =================  =================

The budget below splits the project's flat limit of 100 ps between the
levels. With both windows centred on one mean, the flat spread is the
offset between the level means plus the wider of the two windows. The
port registers are held within 45.5 ps (5% of the period) of their own
mean at every corner, as sign-off requires.

.. table:: Skew budget and measured values

   ================================  ==========  ==============  ==============
   Item                              Budget      SS as built     FF as built
   ================================  ==========  ==============  ==============
   Slice mean against top mean       20 ps       12 ps           10 ps
   Spread of slice register means    20 ps       18 ps           20 ps
   Top registers, spread             80 ps       115 ps          89 ps
   Slice registers, spread           80 ps       130 ps          82 ps
   Port registers from their mean    45.5 ps     41 ps           37 ps
   ================================  ==========  ==============  ==============

The clock pin slew at TT reaches 215 ps on 11 register clock pins,
against 60 ps, at the same stage. Before the step (top_final_3 at the
same stage) the top registers spread
over 204 ps at SS, the slice means over 94 ps, and the port registers
reached 72 ps from their mean. The slice's own spread, the top's spread
after timing repair and the clock slew are still over their budgets, so
the flat limit is not met. The slice's spread is measured on the routed
slice alone, and the top's figures are estimates before routing, whose
clock wires ran slower than the M5 estimate in top_final_3.

8. Floorplan
============

8.1 Outline
-----------

The outline is an L around the FFT engine, which sits in the north-east
notch. The regions are listed below with their positions in the
floorplan of ``flow/floorplan_top.tcl``. Section 10 derives the slice
size from its utilization, and the elbow and arm widths follow from it.

.. table:: Regions of gre_top

   ==========  ==============================  ====================================================
   Region      Position (um)                   Contents
   ==========  ==============================  ====================================================
   Elbow       x 0 to 192.24, y 0 to 192.24    Ingress, gather, staging memories 15.24 um west
                                               of and 15.36 um south of the inner corner,
                                               spreader, interpolator and network ports
   West arm    x 0 to 192.24, y 192.24 to      Slice 1 (near) at the west edge, slice 0 (far) in
               461.16                          the north-east corner, both R0, a 31 um channel
                                               between them and a 78 um strip along the notch
                                               below slice 0
   South arm   x 192.24 to 453.17, y 0 to      Slice 2 (near) and slice 3 (far), MX, at the south
               192.24                          edge, a 78 um strip along the notch for the pencil
                                               output, the credit buffer and slice 3's buses
   Notch       x 192.24 to 453.17, y 192.24    FFT engine, blocked for placement and routing
               to 461.16
   ==========  ==============================  ====================================================

Slice 1 faces the elbow with its port edge across a 12 um channel.
Slice 0 stands against the north edge and the notch, so that 645 of its
842 signal pins lie over the strip along the notch and their buses run
straight down that strip to the elbow. The buses of its 197 westmost
pins step east in the channel between the two slices. No bus is planned
across a slice (section 8.4). The slices in the south arm are mirrored so
that their port edge faces the strip along the notch, and slice 3
reaches the elbow along that strip. Slices are never rotated by 90
degrees.

The two staging memories face each other across a channel of 20.05 um.
They stand 15.24 um west of and 15.36 um south of the inner corner (x
90.45 to 123.70 um and 143.75 to 177.00 um, y 92.88 to 176.88 um). A memory closes M1 to M4, and M3, M5 and M7 run north and south, so
a horizontal wire from the strip along the notch of the south arm can
cross a memory on M6 only. The channels east of and above the memories
let those wires turn and pass the memories on M2, M4 and M6. With the
memories 3.24 um from the corner, global route laid 171 of its 188
overflowing tracks on horizontal layers in the column east of the odd
memory (run top_place_8, ``runs/fifth_pass.rst`` section 5).

8.2 Pins
--------

The pins of each interface lie on the edges listed below.

.. table:: Pin edges of gre_top

   =====================  ===============================================
   Interface              Edge
   =====================  ===============================================
   spr, itp, clocks       West edge of the elbow
   net                    South edge of the elbow
   fft_req, fft_pencil    South edge of the notch, from the inner corner
   fft_pot                West edge of the notch, from the inner corner
   apb, test              North end of the west arm
   =====================  ===============================================

The pencil pins follow the FFT engine's pin order, which is the order of the
port list in the interface specification.

8.3 Slice
---------

The slice's signal pins lie on its south edge, on M5. The eight banks
stand in four columns on the side away from the ports, around two lane
channels of 25 um. Lanes 0 and 2 use the west channel and lanes 1 and 3
the east one, and each bank's pin edge faces its lane's channel, so the
banks west of a channel are mirrored. The two outer columns hold three
banks each, stacked down from the north edge (west: s0_l2, s0_l0, s1_l0;
east: s1_l3, s0_l1, s1_l1), and the two inner columns one each (s1_l2
and s0_l3). The input registers, transpose registers, unfold unit and
halo-copy queue lie between the banks and the port edge. Signals route
on M2 to M5.

The banks close M2 and M4, the only horizontal signal layers below M5,
with their own M4 supply rails, so no wire may cross a bank
horizontally. Below the two inner banks the channels meet over open rows,
which carry the nets between the lanes. Cells are kept out of the strips
beside the banks, which are left to wires. With two rows of four banks
the way between the channels was 43 um of open M2 and M4, and global
route laid 1,176 overflows over the inner banks, which the detailed
router left as shorts. The record ``runs/second_pass.rst`` gives the
figures, and ``runs/slice_congestion.rst`` the earlier row layouts.

8.4 Track budget
----------------

The global router reserves the layer above every obstruction of a
block. Over an M6 obstruction it closes M7 completely, and the slice's
abstract has one over each of its 21 M6 strap pairs. A top wire that
crosses a slice therefore meets 21 rows of gcells with no vertical track
at all, although the detailed router finds M7 free there. Buses are
planned around the slices for that reason, and a crossing of a slice has
a target of no wire.

Supply is counted in tracks across a cut through the crossing, as the
global router counts them after straps, obstructions and its layer
reserve for pin access (M2 50%, M3 30%, M4 and M5 20%, M6 10%, M7 none).
Demand is the router's count of wires across the same cut. The target is
80% of the supply on every layer, which leaves room for the detours of
the detailed router. The figures below are from the global route of run
``top_floorplan_2`` (``runs/top_floorplan.rst``).

.. table:: Track budget of gre_top at global route

   =====================================  =====  ======  ======  ====  ======
   Crossing and cut                       Layer  Supply  Demand  Use   Target
   =====================================  =====  ======  ======  ====  ======
   Slice 1, row of an M6 strap pair       M7     25      196     784%  0
   Slice 1, between strap pairs           M7     1,546   20      1%    0
   Channel elbow to slice 1, east end     M2     122     114     93%   80%
                                          M4     186     177     95%   80%
                                          M6     146     136     93%   80%
   Channel slice 1 to slice 0, east end   M2     332     36      11%   80%
                                          M4     488     108     22%   80%
                                          M6     379     13      3%    80%
   Channel elbow to slice 2               M3     219     67      31%   80%
                                          M5     177     28      16%   80%
                                          M7     168     31      18%   80%
   Channel slice 2 to slice 3             M3     219     5       2%    80%
                                          M5     177     4       2%    80%
                                          M7     164     0       0%    80%
   Staging channel between the memories   M3     364     243     67%   80%
                                          M5     296     263     89%   80%
                                          M7     293     223     76%   80%
   Inner corner, from the west strip      M3     1,432   660     46%   80%
                                          M5     1,153   613     53%   80%
                                          M7     1,169   642     55%   80%
   Inner corner, from the south strip     M2     763     189     25%   80%
                                          M4     1,225   348     28%   80%
                                          M6     939     737     78%   80%
   Strip along the notch, west arm        M3     1,436   764     53%   80%
                                          M5     1,153   273     24%   80%
                                          M7     1,169   75      6%    80%
   Strip along the notch, south arm       M2     758     353     47%   80%
                                          M4     1,225   670     55%   80%
                                          M6     939     317     34%   80%
   =====================================  =====  ======  ======  ====  ======

The cuts over the slices are horizontal lines at y 205.5 um (a strap
pair) and 260 um, and over slice 1 only M7 is listed, since M3 and M5
are closed by the slice. The channels and strips are cut across their
length at their east or middle end, the staging channel at y 146 um and
the inner corner just inside the elbow.

Three crossings are open against their targets. The 196 wires over
slice 1 are placed paths from slice 0's westmost pins and the gather's
buffers, which the placer lays straight across the slice. The channel
between the elbow and slice 1 runs at 93 to 95% on its horizontal
layers, and the staging channel at 89% on M5.

The table above is from the floorplan with the staging memories 3.24 um
from the inner corner. With the memories 15.24 um west of and 15.36 um
south of the corner (section 8.1), the cuts at their faces and in the two
channels beside them were measured on the global route after the clock
tree of run ``top_final_7`` with ``scripts/track_budget.tcl`` and the cuts
of ``scripts/track_budget_top.cuts``. The script routes the same grid a
second time with every signal net removed: what that route uses is the
share of obstructions, straps and the pin-access reserve, and supply and
demand below are net of it.

.. table:: Track budget at the staging memories, top_final_7

   ==============================================  =====  ======  ======  ====  ======
   Cut                                             Layer  Supply  Demand  Use   Target
   ==============================================  =====  ======  ======  ====  ======
   Odd memory's east face, x 176.5, y 114.24 to    M2     0       0       --    0
   176.88 (horizontal tracks over the memory)      M4     0       0       --    0
                                                   M6     742     481     65%   80%
   North channel, x 176.5, y 176.88 to 192.24      M2     142     88      62%   80%
                                                   M4     231     202     87%   80%
                                                   M6     174     150     86%   80%
   East channel, y 134.88, x 177.00 to 192.24      M3     268     177     66%   80%
                                                   M5     216     120     56%   80%
                                                   M7     232     63      27%   80%
   North face over the even memory, y 176.5,       M3     0       0       --    0
   x 114.24 to 123.70                              M5     44      44      100%  80%
                                                   M7     143     87      61%   80%
   North face over the staging channel, y 176.5,   M3     360     335     93%   80%
   x 123.70 to 143.75                              M5     293     269     92%   80%
                                                   M7     303     227     75%   80%
   North face over the odd memory, y 176.5,        M3     0       0       --    0
   x 143.75 to 177.00                              M5     167     139     83%   80%
                                                   M7     476     152     32%   80%
   North end of the east channel, y 176.5,         M3     268     230     86%   80%
   x 177.00 to 192.24                              M5     216     196     91%   80%
                                                   M7     232     170     73%   80%
   Under slice 1's port edge over the even         M3     0       0       --    0
   memory, y 176.5, x 90.45 to 102.45              M5     56      44      79%   80%
                                                   M7     174     19      11%   80%
   ==============================================  =====  ======  ======  ====  ======

No cut overflows, but five cuts run above the 80% target on their
horizontal or vertical pair: the north channel on M4 and M6, the mouth of
the staging channel and the north end of the east channel on M3 and M5,
and M5 over the memories, where the router keeps most of M5 above the
memories' M4 obstruction. M7 has room at every cut (11 to 75%). Under
slice 1's port edge the wires that come down over the even memory use M5
at 79% and M7 at 11%.

9. Power grid and bumps
=======================

The slice's grid uses M1 and M2 rails and M5 and M6 straps, and its supply
pins are its M6 straps. The M5 straps stand on a 2.7 um pitch, so that no
rail stub beside a bank runs more than 2.7 um from a strap, and on 2.16 um
over the banks, as the slice's share of the drop requires. The top's grid
runs up to M9. Its core M5 straps also stand on a 2.7 um pitch (commit
6d3a87c; 5.4 um before), and the staging memories' grid, with M5 straps on
2.16 um over their M4 rails, keeps a halo of 0.5 um instead of 2.0 um, so
that the rows at the staging channel's edges reach M5 within 1.4 um. On
top_final_14's database that grid took the clock cells' worst drop from
1.497%/1.501% to 1.037%/1.103% (own split-pin drop, VDD/VSS) for 5.6% of
M5's global-route resource (runs/eleventh_pass.rst section 5). Its M7
straps stand on a 21.6 um pitch over the elbow and the channels. Over the
slices the pitch is set per slice, since slice 0's buses run down the
notch strip and no slice carries another's buses: 2.7 um over every
slice, against 10.8 um up to top_final_20, since a slice draws eleven
times the current density of the rest of the L. The inner corner keeps its M7 straps except over the
staging channel between the two memories, where the gather buses need the
tracks. M8 and M9 carry no signals, so they are filled with 2 um straps
on pitches of 6 and 6.25 um over the whole L.

A clock-tree cell stands within 1.35 um, half the M5 pitch, of a via
stack of each rail (``flow/clock_supply.tcl``), so that no clock cell
hangs on a rail stub at a row end.

With each slice loaded evenly over its pin straps and its own M5 and M6
mesh in the model (``make own-ir-split``), the top's drop at the slice
pins on top_final_17's grid is 3.66% (VDD, the north-east corner of
slice 0, 87.6 um from the nearest VDD pad) and 2.87% (VSS, the
south-east corner of slice 3). The M7 straps over the slices and the
bump array centred on the die box bring it to 2.04% and 1.89%
(runs/thirteenth_pass.rst sections 3 and 5). The top's share of the
drop is 1.6%, so the grid does not meet the budget yet.

Supply enters from bumps on a 50 um grid over the L only. The array is
centred on the die box, with its columns over M9 strap pairs (x = 29.63
+ 50i um, y = 30.58 + 50j um; up to top_final_20, x = 10.88 + 50i and
y = 25 + 50j). VDD and VSS alternate in a checkerboard, and a bump is
modelled as feed points on the M9 straps under its 16 um pad. The M9
pitch divides the bump pitch, so that every pad covers three straps of
each rail. On the outline of section 10.4 the grid holds 28 VDD and 28
VSS bumps with 252 feed points each (237 for VDD on the old array, whose
west column covered two straps), which ``flow/pdn_top.tcl`` writes as
the top's supply sources for sign-off.

10. Budgets and derived sizes
=============================

10.1 Timing
-----------

Timing holds at SS (0.63 V, 100 C) with 5% OCV on cells and nets and a 10%
derate on the typical-only macros, and hold is also checked at FF. The clock
uncertainty is 27 ps for setup and 8 ps for hold. The port budgets are the
input and output delays of the interface specification, counted from the
mean clock arrival at the port registers, with a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load.

The fold loop has the bank's read data at about 240 ps after the clock with
the macro derate, which leaves about 580 ps for the 32-bit add, the
forwarding mux and the sum register's setup. The pencil path has one full
cycle for each hop between the top and a slice.

10.2 Drop
---------

The static drop is at most 3% per rail at 1.25 times the virus power, which
is 2.4% at the virus power itself, because static drop scales with current.
The levels share it as listed below.

.. table:: Drop budget at virus power

   =========  ==========  ====================
   Level      Rail drop   Clock-tree cell drop
   =========  ==========  ====================
   gre_slice  0.8%        0.5%
   gre_top    1.6%        1.1%
   Sum        2.4%        1.6%
   =========  ==========  ====================

A slice folds its four planes of a ghost brick in 128 consecutive cycles
and is idle for the next 384, and it can serve an x-axis pencil pair at
full rate in the same 128 cycles. An average over the 512-cycle virus
window therefore shows about a quarter of the data activity that a slice
sustains for 116 ns. The drop of each slice is judged at the power of the
128 cycles in which it folds and serves pencils at once, and that power
is used for the slice in its own run and in the top's run. The virus
run therefore requests the x pairs of the draining set slice by slice
(pairs 32s to 32s + 31 lie in slice s), one edge behind the local brick
of the folding set, so that slice s folds beats 128s to 128s + 127 while
it serves its own pairs. Sign-off reads the activity of ``u_slice_0``
alone, so the slice is measured over the window of slice 0. The top
keeps the 512 cycles from the first pencil transfer for its own cells and
counts every slice at the slice's power. The windows and their powers are
given in the verification plan, section 3.

10.3 Buffers and queues
-----------------------

The sizes below follow from the pipelines.

.. table:: Derived buffer sizes

   =========================  ========================================================  =========
   Buffer                     Derivation                                                Size
   =========================  ========================================================  =========
   Pencil credit buffer       At one pair every four cycles, seven beats of the two     11 beats
                              earlier pairs are not yet transferred at the edge
                              before a request is accepted, and its own four follow
   Halo traffic per beat      x faces 2 words per row of 16 points, y faces 16 words    1.5 words
                              per plane of 32 beats, so 48 words per 32 beats
   Halo-copy queue            Groups of four words, at 12 groups per 32 beats. The      8 groups
                              depth is the lowest of the range, because every depth
                              is above the planned cells (section 10.4). The halo
                              run measures a stall of 24 beats of ``net_halo`` before
                              the unfold stops
   =========================  ========================================================  =========

10.4 Sizes from synthesis
-------------------------

The sizes below follow from the synthesis and floorplan of both levels at
HALO_QUEUE_DEPTH 8, with every scan register mapped to SDFHx1. The slice
core is a square whose cells, taps and banks fill 54% of it, and the elbow
is a square whose cells and staging memories fill 38% of it, at least as
wide as a slice and its 34 um strip. At 60% and 45% the top's global
route overflowed around the inner corner and over slice 1. The arms follow from the slice size,
the 12 um channels and the 20 um strip at the north end.

.. table:: Derived sizes

   ============================  ==============================================  ==============
   Item                          Derivation                                      Size
   ============================  ==============================================  ==============
   Slice cells                   Synthesis, standard cells                       31,649
   Slice core                    (4,256 + 2,247 + 49 um2) / 0.54                 110.16 um sq.
   Slice die                     Core and a 1.08 um margin on each side          112.32 um sq.
   Top cells                     Synthesis, standard cells                       55,531
   Elbow                         Square of (8,388 + 5,586 um2) / 0.38, rounded   192.24 um
                                 up to 2.16 um; above a slice and its strip
                                 (146.32 um)
   Top outline                   Elbow, two slices and three channels by the     453.17 x
                                 elbow, two slices, two channels and the north   461.16 um
                                 strip
   ============================  ==============================================  ==============

The outlines were frozen with the RTL (section 11). From then on the
floorplan scripts take the slice die of 112.32 um square and the L's
bounding box of 453.17 x 461.16 um as fixed dimensions, and the die areas
of 12,616 um2 and 208,984 um2 are limits of their own.

The first synthesis with scan flip-flops replaced the planned counts by
the estimates below. Nearly all of the top's cells are port, skid and
credit registers that the function needs. The top's cell ceiling is
twice its estimate. The record ``runs/sizes.rst`` gives the counts and
what limits them.

.. table:: Cell estimates after the first scan synthesis

   ==========  =======  =========  ========
   Level       Plan     Estimate   Ceiling
   ==========  =======  =========  ========
   gre_slice   20,000   32,000     40,000
   gre_top     16,000   56,000     112,000
   ==========  =======  =========  ========

11. RTL freeze
==============

The RTL is frozen at commit 2df8ebb, whose last change passes the scan
chains through the slices from slice 3 to slice 0, so that they leave
beside the test ports. A later change to ``rtl/`` needs a reason from a
report, the review table or a failing test, which its commit message
gives. The floorplan uses a slice die of 112.32 x 112.32 um (54%
utilization) and a top outline whose bounding box is 453.17 x 461.16 um.

Changes after the freeze:

.. table:: RTL changes after the freeze

   ==========================  ==========================================  ===========================================
   File                        Change                                      Reason
   ==========================  ==========================================  ===========================================
   ``rtl/gre_gather.sv``       ``status_clearing`` leaves from a register  sign-off ``crossings``: seven core registers
                               set from the next state, at the end of      met in a gate ahead of the APB clearing
                               scan chain 4 (4,231 places)                 synchronizer
   ``rtl/gre_transpose.sv``    the bank-hold assertion arms from a         sign-off ``gatesim`` at the top: the
                               cleared state, two cycles after a reset     assertion fired in the first cycles with
                               of at least four cycles                     random initial state; no netlist change
   ==========================  ==========================================  ===========================================
