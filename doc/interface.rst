..
   ------------------------------------------------------------------
   interface.rst  Ports, streams and registers of gre_top
   ------------------------------------------------------------------

##########################################
Grid Redistribution Engine: Interface
##########################################

The grid redistribution engine (GRE) sits between the charge spreader, the
network, the 3D-FFT engine and the interpolator of one node. It folds ghost
bricks from the neighbours into the local brick, serves the brick to the FFT
engine as pencil pairs along any axis, takes the potential back as pencil
pairs, and returns it to the interpolator in brick order while sending the
boundary planes to the six face neighbours. This document gives everything
that is visible at the ports of ``gre_top``. The implementation is described
in the plan (``plan.rst``).

1. Data formats
===============

1.1 Points and beats
--------------------

A point is a 32-bit two's complement fixed-point value. Sums wrap modulo
2\ :sup:`32`, so they do not depend on the order in which contributions
arrive. The node's brick holds 16 x 16 x 16 points, addressed as (x, y, z).
Every stream beat carries eight points in ``_data[255:0]``. Lane j (0 to 7)
is ``_data[32j+31:32j]``.

1.2 Brick order
---------------

The local brick (``spr_brick``), every ghost brick (``net_ghost``) and the
potential brick (``itp_brick``) are 512 beats in brick order. Beat b (0 to
511) holds the points given below for lane j.

.. table:: Brick-order beat b, lane j

   ======  ====================
   Axis    Coordinate
   ======  ====================
   x       8 * b[0] + j
   y       b[4:1]
   z       b[8:5]
   ======  ====================

1.3 Pencil pairs
----------------

A pencil is the 16 points along one axis at fixed values of the other two
coordinates. Pencils are moved in pairs of adjacent pencils, identified by
the axis a (0 is x, 1 is y, 2 is z) and the pair index p (0 to 127). A pair is
four beats k = 0 to 3. Beat k carries member m = k[0] (the even or odd pencil)
and half h = k[1] (points 0 to 7 or 8 to 15 along the pencil). The beat
order is therefore even pencil points 0 to 7, odd pencil points 0 to 7, even
pencil points 8 to 15, odd pencil points 8 to 15. The table below gives the
point in lane j of beat k of pair p.

.. table:: Pencil pair p, beat k (m = k[0], h = k[1]), lane j

   ========  ================  ================  ================
   Axis a    x                 y                 z
   ========  ================  ================  ================
   0 (x)     8h + j            {p[2:0], m}       p[6:3]
   1 (y)     {p[2:0], m}       8h + j            p[6:3]
   2 (z)     {p[2:0], m}       p[6:3]            8h + j
   ========  ================  ================  ================

The axis code 3 selects the z axis, as code 2 does. The same format is used
for pencils out (``fft_pencil``) and for potential pencils in (``fft_pot``).

1.4 Halo groups
---------------

The potential of each boundary plane is copied to the face neighbour beyond
it. A halo word is 64 bits and holds the two points (x even, x odd) at one
(y, z), the even point in bits 31:0. The words of a face are
grouped by four, and a ``net_halo`` beat carries one group: word w (0 to 3)
is ``net_halo_data[64w+63:64w]``. The beat names its neighbour in
``net_halo_dest`` and its place in the face in ``net_halo_index``, so the
groups of a face may arrive in any order. The faces are listed below, with
xp = x[3:1] the word position along x.

.. table:: Halo faces and groups

   ====  =========  ============  =======  ============================  =================
   dest  Neighbour  Words         Groups   Word w of group i             Points
   ====  =========  ============  =======  ============================  =================
   0     -x         xp = 0        64       y = 4 i[1:0] + w, z = i[5:2]  x = 0, 1
   1     +x         xp = 7        64       y = 4 i[1:0] + w, z = i[5:2]  x = 14, 15
   2     -y         y = 0         32       xp = 4 i[0] + w, z = i[4:1]   y = 0
   3     +y         y = 15        32       xp = 4 i[0] + w, z = i[4:1]   y = 15
   4     -z         z = 0         32       xp = 4 i[0] + w, y = i[4:1]   z = 0
   5     +z         z = 15        32       xp = 4 i[0] + w, y = i[4:1]   z = 15
   ====  =========  ============  =======  ============================  =================

Each time step therefore sends 256 halo beats. A point on an edge of the
brick belongs to two faces and is sent in both.

2. Ports
========

2.1 Port list
-------------

The ports of ``gre_top`` are listed below by interface. Directions are seen
from the engine. Every input and output is timed against ``core_clk``
unless the table says otherwise.

.. table:: Ports of gre_top

   ========================  =====  =====  ==========================================
   Port                      Dir    Width  Description
   ========================  =====  =====  ==========================================
   core_clk                  in     1      Core clock, 1.1 GHz
   core_rst_n                in     1      Core reset, asynchronous, active low
   spr_brick_valid           in     1      Local brick beat valid
   spr_brick_ready           out    1      Local brick beat accepted
   spr_brick_data            in     256    Eight points in brick order
   spr_brick_last            in     1      Beat 511 of the brick
   net_ghost_valid           in     1      Ghost beat valid
   net_ghost_ready           out    1      Ghost beat accepted
   net_ghost_data            in     256    Eight points in brick order
   net_ghost_last            in     1      Beat 511 of the ghost brick
   net_ghost_step            in     2      Time step of the ghost brick, modulo 4
   net_ghost_credit          out    1      One next-step ghost brick may be sent
   net_halo_valid            out    1      Halo beat valid
   net_halo_ready            in     1      Halo beat accepted
   net_halo_data             out    256    Four halo words of one face
   net_halo_last             out    1      Last group index of the face
   net_halo_dest             out    3      Face neighbour (section 1.4)
   net_halo_index            out    6      Group index within the face
   fft_req_valid             in     1      Pencil pair request valid
   fft_req_ready             out    1      Pencil pair request accepted
   fft_req_axis              in     2      Axis of the pair
   fft_req_pair              in     7      Pair index
   fft_pencil_valid          out    1      Pencil beat valid
   fft_pencil_ready          in     1      Pencil beat accepted
   fft_pencil_data           out    256    Pencil beat
   fft_pencil_last           out    1      Beat 3 of the pair
   fft_pot_valid             in     1      Potential pencil beat valid
   fft_pot_ready             out    1      Potential pencil beat accepted
   fft_pot_data              in     256    Potential pencil beat
   fft_pot_last              in     1      Beat 3 of the pair
   fft_pot_axis              in     2      Axis of the pair, held for its four beats
   fft_pot_pair              in     7      Pair index, held for its four beats
   itp_brick_valid           out    1      Potential brick beat valid
   itp_brick_ready           in     1      Potential brick beat accepted
   itp_brick_data            out    256    Eight points in brick order
   itp_brick_last            out    1      Beat 511 of the brick
   apb_pclk                  in     1      APB clock, 100 MHz, asynchronous to core_clk
   apb_presetn               in     1      APB reset, asynchronous, active low
   apb_psel                  in     1      APB select
   apb_penable               in     1      APB enable
   apb_pwrite                in     1      APB write
   apb_paddr                 in     12     APB byte address
   apb_pwdata                in     32     APB write data
   apb_prdata                out    32     APB read data
   apb_pready                out    1      APB ready
   apb_pslverr               out    1      APB error
   test_mode                 in     1      Scan test mode, 0 in operation
   test_scan_en              in     1      Scan shift enable, 0 in operation
   test_scan_in              in     8      Scan chain inputs
   test_scan_out             out    8      Scan chain outputs, low while test_mode is 0
   test_mbist_en             in     1      Memory BIST run, 0 in operation
   test_mbist_done           out    1      Memory BIST finished
   test_mbist_fail           out    1      Memory BIST found a fault
   ========================  =====  =====  ==========================================

The APB ports are timed against ``apb_pclk``. The test ports are static in
operation. In scan shift both clock ports carry the tester's clocks.

2.2 Stream handshake
--------------------

Every stream uses valid and ready. A beat is transferred at a rising edge of
``core_clk`` at which both are high. A sender must hold valid and the beat's
payload until the transfer, and ready may rise and fall at any time. The
engine never waits for its own ready before asserting valid. An input's
``_last`` is compared with the engine's own beat count. A beat whose
``_last`` disagrees is processed by its count and adds one to the FRAMING
register. Pair fields (``fft_pot_axis``, ``fft_pot_pair``) and the step of a
ghost brick are taken from the first beat of the pair or brick.

3. Operation
============

3.1 Time steps and bank sets
----------------------------

The engine works on one time step of the simulation after another. The
brick of step s is held in bank set s mod 2 (set 0 or set 1). A set moves
through the phases below in order, and the two sets are always in different
phases, so one set can fold while the other drains.

.. table:: Phases of a bank set

   =====  ========  =================================================================
   Code   Phase     Work
   =====  ========  =================================================================
   0      FREE      Every point is zero
   1      FOLD      The local brick and GHOST_BRICKS ghost bricks are added, in any order
   2      DRAIN     Pencil pairs are read by the FFT engine, 128 requests
   3      FILL      Potential pencil pairs are written, 512 beats
   4      UNFOLD    The potential brick and the halo beats are sent, and every word is cleared
   =====  ========  =================================================================

After a core reset both sets are cleared and the first fold is step 0 in
set 0. The fold of step s + 1 starts when the fold of step s has finished
and set (s + 1) mod 2 is FREE. At the start of each fold the set captures
the configured number of ghost bricks (CONFIG.GHOST_BRICKS), and a later
change of the configuration does not affect a fold that has started. A fold
finishes when all 512 local beats and all beats of the captured number of
ghost bricks have been added. The set then drains, fills and unfolds, and
becomes FREE again once every word has been read and cleared. DRAIN, FILL
and UNFOLD each serve the sets in step order. The current step is the step
of the most recent fold that has started. Its value is STATUS.FOLD_STEP.

3.2 Fold
--------

Each beat of the local brick or of an accepted ghost brick is added point by
point into the folding set at the place that its beat index gives. Beats of
the local brick and of ghost bricks may be interleaved in any way, and any
number of beats may add to one word in consecutive cycles. The result after
all beats is the wrapped sum of the contributions, whatever their order.

The brick is held in four slices, slice s holding the planes z = 4s to
4s + 3, that is beats 128s to 128s + 127. A slice adds one beat per cycle.
Streams whose beats go to different slices move at full rate together.
Streams whose beats go to the same slice share it in round robin (local
beats, ghost beats, replayed staged beats and potential fill beats for the
other set). Two streams move four points per cycle each while they overlap,
and three or four share the slice equally.

``spr_brick_ready`` is high only while a set is in FOLD and fewer than 512
local beats have been accepted for it. A local beat for a step whose set is
not FREE yet waits at the port.

3.3 Ghost bricks, staging and credits
-------------------------------------

Let C be the current step. When the first beat of a ghost brick is
accepted, its step g (``net_ghost_step``) decides what happens to the whole
brick, as the table below shows.

.. table:: Acceptance of a ghost brick

   ========================================================  ======================================
   Condition at the first beat                               Outcome
   ========================================================  ======================================
   g = C, the fold of C has not finished, and fewer than     Added to the fold of C
   GHOST_BRICKS ghost bricks of C have been started
   g = C + 1 (mod 4) and a credit is outstanding             Staged, and the credit is used
   Any other                                                 Every beat is accepted and discarded,
                                                             and DROPPED counts one brick
   ========================================================  ======================================

A brick for step C + 1 is held in the 512-beat staging buffer until the
fold of C + 1 starts, and is then added in its order, while later bricks of
step C + 1 are added directly. Bricks of the current step never wait behind
staged beats. A staged brick counts as one of the ghost bricks of its fold.
If the count captured at the start of that fold is already reached, the
staged brick is discarded and DROPPED counts it.

A brick for step C + 1 is sent only against a credit. The engine grants
one credit at the start of every fold and at no other time, and pulses
``net_ghost_credit`` high for one cycle to show it. The pulse comes in the
first cycle after the fold has started, which is the cycle in which
``spr_brick_ready`` rises for the local brick of that fold. The credit
granted at the start of the fold of step C admits one brick of step C + 1.
That brick uses the credit whether it is staged or, if the fold of C + 1
has started before the brick is judged, added directly. A credit that is
still unused at the next fold start lapses there and is replaced by the
new one, so at most one credit is outstanding. A core reset cancels an
outstanding credit.

At a fold start the staging buffer holds no beat of the new step C + 1. It
therefore has room for the whole credited brick once the beats of step C
that it still holds have been added, so a credited brick never blocks a
brick of step C on the port. While the staged beats of step C are being
replayed, ``net_ghost_ready`` may be low for some cycles.

A sender sees no fold start. It counts the pulses since the last core
reset, the first being pulse 0, and pulse n shows that the fold of step n
has started. Every brick of a sender that keeps to the rules below is
staged or added (``net_ghost_step`` carries the step modulo 4):

- bricks of step n are sent after pulse n;
- one brick of step n + 1 may be sent after pulse n against its credit,
  and every other brick of step n + 1 waits for pulse n + 1;
- at most the captured GHOST_BRICKS bricks of a step are sent, the
  credited brick included.

3.4 Pencil requests
-------------------

Pencil pair requests read the set in DRAIN. A request is accepted
(``fft_req_ready`` high) only when all of the following hold:

- a set is in DRAIN and fewer than 128 requests have been accepted for it;
- no request was accepted in the previous three cycles;
- at most seven beats of earlier requests had not been transferred on
  ``fft_pencil`` by the edge before.

Requests may name any axis and pair, in any order, and a pair may be read
more than once. After 128 accepted requests, and once their beats have been
read from the banks, the set moves to FILL. Requests for the next set wait
until it is in DRAIN. ``fft_req_ready`` is low while no set is in DRAIN.

The four beats of a pair are sent in order on ``fft_pencil``, with
``fft_pencil_last`` on beat 3. If a request is accepted at edge 0 and
``fft_pencil_ready`` is high at edges 0 to 6, the first beat of the pair is
valid at edge 7 and is transferred there. With ``fft_pencil_ready`` held
high, one request is accepted every four cycles and the beats leave without
a gap, except at the start of an unfold (section 4.3). The following
beats follow at one per cycle while ``fft_pencil_ready`` is high. Low
``fft_pencil_ready`` delays the beats but never loses them. Beat k of a
pair is valid from edge 7 + k, counted from the edge at which its request
is accepted, or from the edge after the transfer of the beat before it if
that is later.

3.5 Potential fill
------------------

Potential pencil pairs on ``fft_pot`` are written into the set in FILL, at
the places that ``fft_pot_axis`` and ``fft_pot_pair`` give (section 1.3).
``fft_pot_ready`` is high only while a set is in FILL and fewer than 512
beats have been accepted for it. After 512 beats the set moves to UNFOLD.
The FFT engine must write every word of the brick exactly once, for
example as the 128 pairs of one axis. A word that is not written keeps the
charge that was folded into it.

3.6 Unfold and halos
--------------------

The set in UNFOLD is sent to the interpolator as 512 beats in brick order on
``itp_brick``, with ``itp_brick_last`` on beat 511. While the beats are read,
the words of the x and y faces are copied to the halo. The words of plane
z = 0 and of plane z = 15 are read a second time for the z faces while the
other slices unfold. Every word is cleared to zero after its last read, and
the set becomes FREE when all words are cleared.

The 256 halo beats of a step leave on ``net_halo`` in an order that follows
the unfold, with ``net_halo_last`` on the last group index of each face.
Halo words are never made faster than ``net_halo`` carries them, so
``itp_brick`` keeps eight points per cycle while ``net_halo_ready`` is high.
When ``net_halo_ready`` is low the slice's halo-copy queue fills, and
``itp_brick`` stops once the queue is full. From an empty queue, as at the
start of an unfold, ``itp_brick`` carries at least 8 x HALO_QUEUE_DEPTH / 3
beats after ``net_halo_ready`` falls.

3.7 Throughput and latency
--------------------------

The figures below hold at the ports with every ready high.

.. table:: Rates and latency

   ==========================================  ====================================
   Figure                                      Value
   ==========================================  ====================================
   Local, ghost, pencil, potential and         8 points per cycle while a stream has
   potential brick streams                     its slice to itself
   Two streams into one slice                  4 points per cycle each
   Pencil request to first beat                7 cycles (section 3.4)
   Pencil requests                             One pair every 4 cycles outside an
                                               unfold start (section 4.3)
   Halo beats per step                         256
   Clear after core reset                      128 cycles
   ==========================================  ====================================

4. Requests that meet
=====================

Two requests meet when they need one word, bank set, slice channel, port
or register in the same cycle, or in an order that the ports do not fix.
The outcome of each such case is given below, grouped by resource. Where
an outcome says that the order is free, every order is correct.

4.1 Bank sets and slices
------------------------

The cases below concern the words of a set and the write and read
channels of a slice.

.. table:: Outcomes in the bank sets and slices

   ========================================  ==============================================================
   Case                                      Outcome
   ========================================  ==============================================================
   Fold beats to one word in consecutive     Every beat is added. The order of the additions is free and
   cycles                                    the result is their wrapped sum.
   Several streams with beats for one        Round robin among the streams that have a beat for the slice,
   slice                                     one beat per cycle in all (section 3.2). Each stream keeps
                                             its own order. The order between the streams is free.
   Fold and potential fill into one slice    Round robin as above. The two sets use separate banks, so
                                             neither changes the other's words.
   Potential beat of a z pair                Taken by both slices of its half (0 and 1 for beats 0 and 1,
                                             2 and 3 for beats 2 and 3), possibly in different cycles.
                                             The next potential beat waits until both have taken it.
   Potential beats to one word more than     The word keeps the last beat that wrote it, in transfer
   once                                      order. Section 3.5 does not allow this, so it arises only
                                             from a faulty FFT engine.
   Potential beats while pencil beats of     The set moves to FILL about ten cycles after its 128th
   the same set still wait on                request is accepted, once their reads from the banks are
   ``fft_pencil``                            done. ``fft_pot_ready`` may therefore rise before every
                                             pencil beat of the set has been transferred.
   A set has finished FOLD, DRAIN or FILL    The set stays in its phase until the other set has left the
   while the other set is in the next        next phase. Its port stays not ready meanwhile (512 local
   phase                                     beats, 128 requests or 512 potential beats already taken).
   Local beats of a new fold while brick     The set is FREE once every word has been read and cleared in
   beats of the same set still wait at the   the slices. Beats already read wait in the top's brick buffer
   top                                       and leave unchanged, so ``spr_brick_ready`` may rise before
                                             the set's last brick beat has been transferred.
   ========================================  ==============================================================

4.2 Ghost port, staging and credits
-----------------------------------

The cases below concern the ghost port, the staging buffer and the
credit.

.. table:: Outcomes at the ghost port

   ========================================  ==============================================================
   Case                                      Outcome
   ========================================  ==============================================================
   Ghost brick for step C + 1                Staged if a credit is outstanding, else discarded and counted
                                             in DROPPED (section 3.3).
   Ghost brick beyond GHOST_BRICKS           Discarded and counted in DROPPED.
   First beat of a ghost brick near a fold   The step of a brick is judged in the first cycle in which its
   start                                     first beat is at the head of the port register and no fold is
                                             starting. That may be some cycles after its transfer, while
                                             the last beats of the brick before it are still being added.
                                             A fold that starts in between makes C one larger, and section
                                             3.3 applies with the new C. Either outcome is correct. A
                                             credited brick is staged in the one case and added directly in
                                             the other, and it uses its credit in both.
   Two bricks of step C + 1 before fold      The first is staged and uses the credit. No other credit is
   C + 1 starts                              granted before fold C + 1 starts, so the second is discarded
                                             and counted in DROPPED.
   Credit still unused when the next fold    The credit lapses and is replaced by the one that the fold
   starts                                    start grants for the new C + 1. The brick that it admitted now
                                             has the current step and is added directly.
   Staged brick when its fold captures       Discarded at the fold start and counted in DROPPED. A staged
   GHOST_BRICKS = 0                          brick counts as the first ghost brick of its fold, so it is
                                             dropped in no other case.
   Replayed staged beats and direct bricks   Round robin in each slice (section 4.1). Bricks of the current
   of the current step                       step never wait behind staged beats.
   Next-step brick while staged beats of     ``net_ghost_ready`` may be low until the replay has freed
   step C are replayed                       room. The replay does not use the port, so it always ends.
   Ghost beats before the first fold after   ``net_ghost_ready`` stays low, and no credit is granted, until
   a core reset                              the first fold has started.
   Discarded bricks in consecutive cycles    Each counts one in DROPPED. A staged brick dropped at a fold
                                             start never shares a cycle with another discard, so no count
                                             is lost before DROPPED saturates.
   Wrong ``_last`` on several streams in     Each wrong beat counts one in FRAMING, also on beats of staged
   one cycle                                 and discarded bricks.
   ========================================  ==============================================================

4.3 Pencil requests, unfold and halos
-------------------------------------

The cases below concern the request port, the slices' result slots and
the halo path.

.. table:: Outcomes of pencil requests and the unfold

   ========================================  ==============================================================
   Case                                      Outcome
   ========================================  ==============================================================
   Pencil request while no set drains        Waits at the port (``fft_req_ready`` low). This includes
                                             requests after the 128th of a set, until the next set drains.
   Two pencil requests                       Accepted at least four cycles apart and answered in request
                                             order. Requests for the same pair each get the pair, with the
                                             same data, since a set in DRAIN is not written.
   Pencil request and the start of an        The unfold commands of the set, one for each slice, go first.
   unfold                                    ``fft_req_ready`` is low while a command waits and for three
                                             cycles after each command. The commands leave four cycles
                                             apart, so requests pause for 16 to 19 cycles beyond the usual
                                             four at each unfold start. The latency of an accepted
                                             request is not changed.
   Pencil read and unfold read in one slice  The pencil read takes the slice's result slot, so the pencil
                                             latency of section 3.4 holds. Brick beats of that slice are
                                             read in the cycles that no pencil read holds. An x or y pair
                                             holds its slice for four cycles, a z pair each slice for one.
   Brick reads and z face reads in slices 0  A brick read goes first. A face read takes a cycle without
   and 3                                     one, and needs room for three halo groups while brick reads
                                             are due and for one afterwards. Each word of the outer plane
                                             is cleared by the later of its two reads.
   Halo credits and unfold reads             A brick beat is read only when the halo-copy queue has room
                                             for every group that it makes. The top holds two groups for
                                             each slice and returns a credit for each group that it passes
                                             on. While ``net_halo_ready`` is low the credits stop, the
                                             queue fills and the slice's brick reads stop. Pencil reads
                                             are not affected.
   Halo groups of several slices             Passed to ``net_halo`` in round robin between the slices.
                                             Groups of one slice keep their order. The order between
                                             slices is free.
   Brick beats of two slices at a slice      Sent in brick order. Each beat has its own place in the top's
   change                                    brick buffer.
   ========================================  ==============================================================

4.4 Registers, crossings and resets
-----------------------------------

The cases below concern the APB registers, the two clock domains and the
resets.

.. table:: Outcomes at the registers and resets

   ========================================  ==============================================================
   Case                                      Outcome
   ========================================  ==============================================================
   APB write of CONFIG while a transfer is   CONFIG reads the new value at once. The transfer in flight
   pending                                   ends with the value that it carries, and then the last value
                                             written is transferred. A value overwritten before its
                                             transfer starts never reaches the core. CONFIG_PENDING reads
                                             1 until the last transfer has ended.
   APB write of CONFIG during a fold or      Used by the next fold that starts after the value has reached
   during the clear after a core reset       the core (STATUS.CONFIG_PENDING reads 0). A value that arrives
                                             in the cycle in which a fold starts is used by the fold after.
   APB access during a core reset            Completes without wait states. CONFIG is written and read
                                             normally, and the value reaches the core after the reset and
                                             is used from the first fold. STATUS reads CORE_RESET = 1 with
                                             every other core field 0, and the core counters and both
                                             MBIST registers read 0. CONFIG_PENDING is not a core field.
                                             It changes to 1 one apb_pclk edge after CORE_RESET, and reads
                                             1 while CONFIG is sent to the core again, so STATUS reads
                                             0x300 from then on. A read that completes at that edge may
                                             show 0x200.
   Core reset with no CONFIG write since     The core takes CONFIG = 0 after the release without a write,
   the last APB reset                        and its folds capture GHOST_BRICKS = 0 until a written value
                                             has reached it.
   Core reset released while                 No fold starts until the APB side has left its reset and
   ``apb_presetn`` is low                    passed CONFIG to the core, so every input stream stays not
                                             ready.
   APB reset during a CONFIG transfer        The core keeps either its previous value or the value in
                                             transfer. CONFIG and CONFIG_PENDING read 0 afterwards, so
                                             software writes CONFIG again.
   Status snapshot during a core reset       The snapshot waits while the core is in reset and is renewed
                                             after it. At the clock frequencies of section 2.1 it is
                                             renewed before CORE_RESET returns to 0, so no value from
                                             before the reset is read.
   APB access in the first cycle after an    Extended with one wait state and completes at the third
   APB reset                                 ``apb_pclk`` edge after the release (section 5.2).
   APB access in the first cycle after a     Completes without wait states. STATUS reads CORE_RESET = 1
   core reset                                until the clear has ended (section 6).
   Reads of STATUS, DROPPED and FRAMING      Every read returns fields of one snapshot, so the fields of
                                             one read are consistent. Two reads may return different
                                             snapshots.
   Read of MBIST_BANKS or MBIST_STAGING      The value is read straight from the core and is defined only
   during a BIST run                         once STATUS.MBIST_DONE reads 1.
   ========================================  ==============================================================

4.5 Test modes
--------------

The cases below concern a change of mode while the engine works.

.. table:: Outcomes of a change of mode

   ========================================  ==============================================================
   Case                                      Outcome
   ========================================  ==============================================================
   ``test_mbist_en`` rises while traffic     Every valid and ready output of the core streams and
   runs                                      ``net_ghost_credit`` is low from the first ``core_clk`` edge
                                             at which ``test_mbist_en`` is 1. A transfer at that edge
                                             still completes. The BIST takes the pins of all 34 memories,
                                             so their contents are lost and no longer match the core's
                                             state. A core reset must follow before operation. The APB
                                             side keeps running.
   ``test_mbist_en`` high during a core      The BIST starts once the reset has ended and passed the
   reset or the clear after it               slices' reset registers. The writes of the clear are lost,
                                             which the core reset after the BIST makes good.
   ``test_mbist_en`` falls before            The controllers stop. ``test_mbist_done`` stays low if
   ``test_mbist_done``                       ``test_mbist_en`` falls at least two ``core_clk`` cycles
                                             before it would rise, and is otherwise 1 for one or two
                                             cycles. The memories hold part of the pattern and the fail
                                             flags keep what was found. A core reset must follow.
   ``test_mbist_en`` falls after             ``test_mbist_done`` and STATUS.MBIST_DONE fall.
   ``test_mbist_done``                       ``test_mbist_fail``, STATUS.MBIST_FAIL, MBIST_BANKS and
                                             MBIST_STAGING keep their values until the next BIST run or a
                                             core reset.
   ``test_mode`` rises while traffic runs    Every valid and ready output of the core streams and
                                             ``net_ghost_credit`` is low from that moment. Every clock gate
                                             opens, so gated registers load in every cycle and the core's
                                             state is lost. Both resets must fall while ``test_mode`` is
                                             still 1 and reach every register before it falls.
   ``test_scan_en`` at 1 while               Not a supported combination. The registers shift and the
   ``test_mode`` is 0                        ports are not held low.
   ========================================  ==============================================================

5. Resets and modes
===================

5.1 Core reset
--------------

``core_rst_n`` is asynchronous and active low. From the moment it falls,
every valid and ready output of the core streams and ``net_ghost_credit``
are low, so no transfer completes on a core stream while the reset is
asserted. All core state is lost, including beats in flight, staged
beats, an outstanding credit, the counters and the captured
configuration. The APB side keeps running.

Two ``core_clk`` edges after ``core_rst_n`` rises, the engine clears both
sets (128 cycles) and takes the configuration from the APB side again. The
input streams stay not ready until both have finished. A beat offered in
the first cycle after the reset ends is accepted once ``spr_brick_ready``
or ``net_ghost_ready`` rises, and the first fold is step 0.

5.2 APB reset
-------------

``apb_presetn`` is asynchronous and active low. While it is low,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low, so no access
completes. The core keeps running with the configuration that it already
holds, and a fold in progress keeps its captured count. After the reset,
CONFIG reads 0 until software writes it, and the core keeps its previous
configuration until then. A core reset before that write gives the core
CONFIG = 0 (section 4.4). An access that starts in the first cycle after
the reset ends is extended with one wait state and completes at the third
``apb_pclk`` edge after the release, once the reset synchronizer has
released.

STATUS, DROPPED, FRAMING, MBIST_BANKS and MBIST_STAGING are not reset by
``apb_presetn``, so from the first access after the release they show the
core as before the reset. CORE_RESET and the two MBIST registers are not
part of the snapshot and follow the core throughout. The core fields of
STATUS, DROPPED and FRAMING show the last snapshot taken before the reset,
and reads that complete from the seventh ``apb_pclk`` edge after the
release show the first snapshot taken after it.

5.3 Test modes
--------------

The engine has three modes. In operation (``func``) ``test_mode``,
``test_scan_en`` and ``test_mbist_en`` are 0.

In scan shift (``scan_shift``) ``test_mode`` and ``test_scan_en`` are 1 and
both clock ports carry 100 MHz test clocks. The eight scan chains run from
``test_scan_in[i]`` to ``test_scan_out[i]`` through the top and every slice.
The reset synchronizers are not in the chains. ``test_scan_out`` is held
low while ``test_mode`` is 0, so it carries the chains only in test mode.

In memory BIST (``mbist``) ``test_mbist_en`` is 1 and the clocks run at
their operating frequencies. A rising ``test_mbist_en`` starts a March C-
test of all 34 memories. ``test_mbist_done`` rises when every memory has
been tested and stays high while ``test_mbist_en`` is high.
``test_mbist_fail`` is valid with done and is 1 if any memory failed. The
registers MBIST_BANKS and MBIST_STAGING show which. The fail flags keep
their values after ``test_mbist_en`` falls, until the next BIST run or a
core reset. Every core stream's valid and ready outputs are low while
``test_mode`` is 1, and from the first ``core_clk`` edge at which
``test_mbist_en`` is 1 until the first at which it is 0 again. A core reset
must follow a BIST run before operation.

6. Registers
============

The APB slave decodes ``apb_paddr[11:2]``. Every access completes in the
access phase without wait states, outside an APB reset. An access to an
address that is not listed completes with ``apb_pslverr`` high and reads 0,
and so does a write to a read-only register. Fields that are not listed
read 0.

.. table:: Register map

   ======  ==============  ====  =======================================================
   Offset  Name            Type  Fields
   ======  ==============  ====  =======================================================
   0x000   ID              RO    [31:0] 0x47524531
   0x004   CONFIG          RW    [4:0] GHOST_BRICKS, [5] GATES_OPEN, reset 0
   0x008   STATUS          RO    [1:0] FOLD_STEP, [4:2] SET0_PHASE, [7:5] SET1_PHASE,
                                 [8] CONFIG_PENDING, [9] CORE_RESET, [10] MBIST_DONE,
                                 [11] MBIST_FAIL
   0x00C   DROPPED         RO    [15:0] ghost bricks discarded, saturating
   0x010   FRAMING         RO    [15:0] beats whose _last disagreed, saturating
   0x014   MBIST_BANKS     RO    [31:0] bank fail flags, bit 8s + 4c + l for slice s,
                                 set c, lane l
   0x018   MBIST_STAGING   RO    [1:0] staging memory fail flags (even, odd)
   ======  ==============  ====  =======================================================

A write to CONFIG is passed to the core by a handshake, and
STATUS.CONFIG_PENDING reads 1 until the core has taken the value, which
takes at most 20 APB cycles after the last write, or after the clear that
follows a core reset if that ends later. After a core reset CONFIG is sent
to the core again, written or not, and CONFIG_PENDING reads 1 until the
core has taken it.

GATES_OPEN opens every clock gate of the engine, as ``test_mode`` does,
while the ports keep working, so that a power measurement can run traffic
with every gated register loading in every cycle. The core takes it with
GHOST_BRICKS. No valid flag, pointer, counter or credit is behind a clock
gate, but the input port registers load from the pins in every cycle,
also while a beat waits in them. A beat's step, pair fields and ``_last``
are therefore taken from the pins in the cycle in which the engine takes
the beat. With every beat of a ghost brick or potential pair carrying
its fields and the pins held through gaps, the valid, ready and credit
outputs keep their rules and the figures of section 3.7 hold. Otherwise
the outcome of a ghost brick and the words that a potential beat writes
are not defined, and a fold or an unfold can wait for good. The payloads of
``fft_pencil``, ``itp_brick`` and ``net_halo`` are not defined, and those
of ``itp_brick`` and ``net_halo`` can change while valid is high. The core
fields of STATUS, DROPPED and FRAMING are not defined either. A core reset
sends CONFIG to the core again with GATES_OPEN as written, so operation
resumes only after CONFIG is written with GATES_OPEN = 0, CONFIG_PENDING
reads 0 and the core is then reset.

The core status fields and counters reach the APB side as a consistent
snapshot that is renewed continuously, so a read returns values that are at
most 16 APB cycles old, except in the first seven ``apb_pclk`` edges after
an APB reset (section 5.2). STATUS.CORE_RESET changes to 1 at the second
``apb_pclk`` edge after the first ``core_clk`` edge at which ``core_rst_n``
is low. It changes back to 0 at the second ``apb_pclk`` edge after the
clear has ended, at most 136 ``core_clk`` cycles after ``core_rst_n``
rises. A read that completes at one of those edges may show either value.
