..
   ------------------------------------------------------------------
   verification.rst  Test plan of the gre_top bench
   ------------------------------------------------------------------

##############################################
Grid Redistribution Engine: Verification Plan
##############################################

1. Bench
========

The bench ``gre_tb`` (``tb/gre_tb.sv``) drives every port of one
``gre_top`` instance and checks every output beat against the reference
model ``gre_model_pkg`` (``model/gre_model_pkg.sv``). The model works at the
transaction level. It keeps one record per time step with the folded brick,
the captured GHOST_BRICKS, the request, fill and unfold counts and the halo
groups already seen. It decides the outcome of each ghost brick from the
first beat as the interface specification, section 3.3, states. It tracks
the credit and the staging buffer, and counts DROPPED and FRAMING as the
engine should.

The model learns only from transfers at the ports. It takes a fold to start
as soon as the previous fold is complete at the ports and the other set has
sent its last potential beat. The engine may free that set while its last
brick beats still wait in the top's brick buffer, so a local beat or a
credit that shows the next fold running is also accepted once the other set
has begun its unfold. The bench sends no ghost brick whose outcome would
depend on that gap. It keeps to the sender's rules of interface 3.3: it
counts credit pulses from the core reset, sends bricks of step n after
pulse n and one brick of step n + 1 after pulse n against its credit.

Each run starts with both resets low, releases ``apb_presetn`` first, writes
CONFIG during the core reset and then releases ``core_rst_n``. No output is
judged before the first reset has fallen.

2. Checks in every run
======================

.. table:: Rules checked at every core_clk edge

   ================================================  ==================================
   Rule                                              Source
   ================================================  ==================================
   Every pencil, potential brick and halo beat       Interface 1.2, 1.3, 1.4, 3.4, 3.6
   matches the model (data, last, dest, index)
   Halo groups in any order, each group of a step    Interface 1.4, 3.6
   exactly once, last on the last index of a face
   No valid or ready output high and no credit       Interface 5.1
   while ``core_rst_n`` is low, checked also 10 ps
   after it falls
   Output valid and payload held until ready         Interface 2.2
   No stream valid or ready while ``test_mode`` or   Interface 5.3
   ``test_mbist_en`` is 1
   No request within three cycles of the previous    Interface 3.4
   one, none with more than four beats waiting
   Requests only while a set drains, potential       Interface 3.4, 3.5, 3.6
   beats only while a set fills, brick beats only
   while a set unfolds
   Local beats only while a set folds and has        Interface 3.2
   fewer than 512 local beats
   One credit pulse at every fold start, in the      Interface 3.3
   cycle in which ``spr_brick_ready`` rises for
   that fold, and no pulse at any other time
   APB outputs low while ``apb_presetn`` is low,     Interface 5.2, 6
   no wait states outside an APB reset
   ================================================  ==================================

A pencil beat counts as waiting from the edge at which the seven-cycle
pipeline could first deliver it (request edge plus 7 plus the beat number)
until its transfer.

3. Runs
=======

.. table:: Runs of the bench

   ========================  ============================================================  ============================
   Run                       Drives and checks                                             Covers
   ========================  ============================================================  ============================
   ``+test=mapping``         Three steps without ghost bricks. Each local point holds its  Plan 2.1, 2.2, interface 1.2
                             own coordinates, step s drains all 128 pairs of axis s and    to 1.4
                             fills along axis s + 1 with potentials that also encode
                             their place. Every pencil, brick and halo beat is checked,
                             so all 4,096 points are seen on each axis.
   ``+test=fold``            Local and ghost brick from the same edge into the same        Interface 3.2, 4
                             slice, a second ghost brick alone, then two more steps with
                             set 0 used again by step 2. The shared rate must be 4 points
                             per cycle for each stream (3.75 to 4.25) and the lone brick
                             at least 7.9 points per cycle.
   ``+test=staging``         A credited brick staged and replayed, a brick without credit  Interface 3.3, 4
                             and one two steps ahead discarded, a next-step brick staged
                             while the fold still lacks a brick, CONFIG lowered so that
                             fold 3 captures 0 and discards its staged brick. Later beats
                             of some bricks carry a wrong step. DROPPED is read twice.
                             Then, with GHOST_BRICKS 1 and every ready high, the credited
                             brick of each of nine folds is placed from six edges before
                             to four edges after the fold start, and the reported case of
                             a brick that arrives five cycles after it: no brick is
                             dropped and every fold completes.
   ``+test=backpressure``    Random valid on all inputs and random ready on all outputs,   Interface 2.2, 3.6
                             with long stretches of ``net_halo_ready`` and
                             ``fft_pencil_ready`` low, over three steps.
   ``+test=pencil``          Back-to-back requests on any axis code. The first set is      Interface 3.4, 3.7
                             read with every ready high and must take one request every 4
                             cycles (mean interval at most 4.05). Later sets have random
                             ``fft_pencil_ready``. Every transfer must fall where the
                             seven-cycle pipeline and one beat per ready cycle put it.
   ``+test=core_reset``      Core reset alone while a brick unfolds, a set drains and      Interface 4, 5.1, 6
                             local and ghost beats wait. STATUS, DROPPED and FRAMING read
                             during the reset, CONFIG written then, beats offered in the
                             first cycle after it. The first local beat may not be taken
                             before the 128-cycle clear, 129 edges after the release. Two
                             steps follow from step 0 with the new GHOST_BRICKS.
   ``+test=apb_reset``       APB reset during a fold and during an access. The access      Interface 5.2
                             started at the release must complete by the third edge,
                             CONFIG reads 0, and the running and the next fold keep
                             GHOST_BRICKS = 2. APB resets of 2 to 10 cycles with the core
                             at rest and after a BIST run: the reads from the first cycle
                             after the release give the core's STATUS, DROPPED, FRAMING
                             and MBIST registers.
   ``+test=regs``            ID, CONFIG and its byte-address alias, CONFIG_PENDING in a    Interface 6
                             core reset, PSLVERR on unmapped addresses and on writes to
                             read-only registers, STATUS in FOLD, DRAIN, FILL, UNFOLD and
                             FREE, DROPPED and FRAMING after provoking them.
   ``+test=mbist``           BIST with all inputs offering beats. Done no earlier than     Interface 5.3, 6, plan 7.5
                             the 2,560 accesses of March C- on 256 words and within 5,184
                             cycles (twice that, plus 64), fail 0 and MBIST registers 0.
                             Scan then reads every controller idle with done set, and
                             puts each at word 0 of up r1 w0 over the zeros that the BIST
                             left. Every memory must fail: ``test_mbist_fail``,
                             STATUS.MBIST_FAIL, MBIST_BANKS 0xFFFFFFFF, MBIST_STAGING 3,
                             and the fail flags of each controller. A finished
                             controller set by scan must keep its whole state for 20
                             cycles. The local beat at the first edge that sees
                             ``test_mbist_en`` at 1 must transfer, and no stream moves
                             after it. The fail flags must read from the first cycle
                             after an APB reset. A core reset and a correct step follow.
   ``+test=virus``           CONFIG.GATES_OPEN taken by the core before the windows and    Interface 3.7, 6, plan 10.2
                             held to their end. Fold 1 replays the staged step-1 brick,
                             of which about 256 beats are staged when it starts, while
                             the step-2 brick is written to staging and set 0 drains, all
                             ready high. A staged beat must be transferred at every edge
                             of the window, and every staged beat before its replay.
                             Payload checks are off while the gates are open. Pencil
                             transfers are held to the seven-cycle pipeline. Prints the
                             ghost and pencil rates over the 512 cycles after pulse 1,
                             which must be 7.9 points per cycle or more, and each
                             slice's 128-cycle window in fold 2 with its fold and pencil
                             rates, which must both be 8 points per cycle.
   ``+test=halo``            Unfold with ``net_halo_ready`` high and no pencil reads at    Interface 3.6, plan 4.3
                             the same time, at least 7.9 points per cycle. Then a second
                             unfold with it low. The brick must still send every beat
                             whose x and y groups fit in HALO_QUEUE_DEPTH
                             (``halo_stall_floor``), must then stop for 400 cycles, and
                             must complete after the release.
   ``+test=scan``            Scan shift with 100 MHz clocks. Each chain gets a 32-bit      Interface 3.6, 5.3, plan
                             marker and then random bits. The marker's place at            5.2, 7.2, 7.4
                             ``test_scan_out`` gives the chain length, which must match
                             the scan map, and one chain length of the following bits
                             must come out intact. The resets then fall before
                             ``test_mode``. Scan moves the halo-copy queue pointers of
                             every slice to an odd entry, and a correct step follows.
                             After the local brick of the next step, each slice's write
                             channel register must hold its last beat (128 s + 127).
                             In a core reset every bank write enable must read 0. In a
                             new step ``net_halo_ready`` falls once slice 0 has read its
                             brick beats, and its z face reads must fill its queue to
                             HALO_QUEUE_DEPTH groups. A reset and a correct step end
                             the run.
   ========================  ============================================================  ============================

``tests/run_halo_depth.sh`` builds the bench with Verilator and
``GRE_HALO_QUEUE_DEPTH`` at 8 and at 24 and runs ``+test=halo`` for each.
The bench reads the same define to set the queue depth that it checks.

The mutant step of sign-off is run at both levels in CI.

The virus run also gives each slice a window of its own. Slice s holds
the x pairs 32s to 32s + 31, and its window is the 128 edges from the
one at which its input register takes the first of these pencil
commands. The bench places every port transfer on those edges. A fold
beat reaches the slice two edges after its transfer, and a pencil beat
leaves the port six edges after its command reached the slice (plan
4.2). The run fails unless every window holds 128 fold beats and 128
pencil beats of its slice. Each window is printed as
``virus_slice<s>_start_ns`` and ``virus_slice<s>_end_ns``, with
``virus_slice<s>_fold_points_per_cycle`` and
``virus_slice<s>_pencil_points_per_cycle``.

Sign-off takes the slice's activity from ``gre_tb.dut.u_slice_0``, the
instance that ``designs/gre_slice.json`` names, so the power of every
window is that of slice 0 while slice s is at its peak. The slice
windows lie in fold 2, which replays the staged step-2 brick while set 1
drains. The powers below were measured by ``signoff run --only power`` on the routed
slice of run slice_final_4, whose RTL is one commit older than the
bench with the same ports. Each window had its own run, from a copy of
``signoff/gre_slice.toml`` that names the window, with its output in
``build/signoff/power_s0`` to ``power_s3`` and ``power_w512``. The cells
column is the total less the macros.

.. table:: Power of u_slice_0 in the virus windows, run slice_final_4

   ===========  ======================  ========  =========  ========
   Window       Time (ns)               Total mW  Macros mW  Cells mW
   ===========  ======================  ========  =========  ========
   Slice 0      2199.326 to 2315.678    82.30     69.13      13.17
   Slice 1      2315.678 to 2432.030    70.01     68.38      1.63
   Slice 2      2432.030 to 2548.382    69.94     68.38      1.56
   Slice 3      2548.382 to 2664.734    77.76     68.78      8.98
   512 cycles   2204.780 to 2670.188    74.92     68.66      6.26
   ===========  ======================  ========  =========  ========

The window of slice 0 gives the highest power, and the slice's
configuration uses it. The macro share rests on the typical-only
Liberty of ``fakeregfile_128x64`` and barely follows the activity, so
these powers are estimates. They were measured before the virus run
opened every clock gate and kept staging busy, so they understate the
virus.

3.1 Scan access
---------------

The mbist and scan runs check registers that no port shows through the
scan chains. A rotation shifts every chain for the length of the longest
chain and feeds each chain's output back to its input, so the state
returns unchanged while the bench records it. The bench may replace chosen
bits as they pass. The places of the registers that it reads or sets
follow the chain order of the RTL at the default queue depth and are kept
in the bench's scan map. The scan run checks the chain lengths against the
map, and a rotation at another depth fails.

The memories take their pins from registers that shift, so a rotation
writes them. A run that rotates while the banks hold data therefore
restarts the clear after reset or ends the step with a core reset.

4. Readings of the specification
================================

The points below are read as a user of the engine would expect.

- A staged brick counts as the first ghost brick of its fold. It is dropped
  only when the captured GHOST_BRICKS is 0.
- FRAMING counts wrong ``_last`` bits on every accepted ghost beat, also in a
  discarded brick.
- CONFIG_PENDING is not a core field. After a CONFIG write during a core
  reset STATUS reads CORE_RESET and CONFIG_PENDING, 0x300.
- The potential beats of a step may be accepted once its 128 requests have
  been accepted, before all pencil beats have left.
- A pencil beat is waiting (section 3.4) once the pipeline could have
  delivered it. This keeps one request every four cycles possible with every
  ready high, as section 3.7 states.
- After an APB reset, an access whose setup phase starts at the release is
  accepted if it completes at the second or the third ``apb_pclk`` edge. The
  interface states two edges and wait states, which cannot both hold for a
  setup phase that starts before the first edge.
- The engine leaves scan shift under reset. Both resets fall while
  ``test_mode`` is still 1 and reach every register before it falls.
- The halo-copy queue holds whole groups. Only the first read of a beat,
  which gives x and y face words, is counted before the stall.

5. Coverage
===========

The coverage step of sign-off runs the twelve runs of the bench on the RTL
and counts the lines and branches of each module once, whatever its number
of instances. Both levels were measured on the RTL and bench of commit
0241455, with ``signoff run CONFIG --only coverage``.

.. table:: Line and branch coverage of the bench runs

   =========  ======================  ====================  ==================
   Level      Lines                   Branches              Run folder
   =========  ======================  ====================  ==================
   gre_slice  100 % (526 of 526)      100 % (181 of 181)    gre_slice_coverage
   gre_top    100 % (1,247 of 1,247)  99.79 % (472 of 473)  gre_top_coverage
   =========  ======================  ====================  ==================

The one branch not taken is the saturation of FRAMING at 0xFFFF
(``rtl/gre_ingress.sv``, line 531). It needs 65,535 beats with a wrong
``_last``, more than 20,000 cycles with every input in error, which no run
of a few thousand cycles reaches. It can be reached in operation, so it is
not excluded. Neither configuration has a ``[[coverage.exclude]]`` entry.

6. Netlist simulation
=====================

Three checks of ``flow/sim_checks.mk`` simulate the gate netlists of both
levels. Sign-off neither traces scan chains nor runs the BIST, so these
checks are the project's own. Standard cells are modelled from the kit's
Liberty at run time (``scripts/sim_cells.py``) and the two macros by
``scripts/sim_macros.sv``, whose pins are compared with the kit's LEF
before each run. Every check prints its tables and ends on one PASS or
FAIL line. ``SIM_SLICE_NETLIST`` and ``SIM_TOP_NETLIST`` name the
netlists, by default each level's final netlist: the slice's
``6_final.v`` and the top's ``6_1_eco.v``, written after its scripted
ECO.

.. table:: Netlist simulation checks

   ===============  ==========  =================================================================
   Target           Simulator   Passes when
   ===============  ==========  =================================================================
   ``scan-sim``     Verilator   The scan flip-flops of each level equal the scan map's registers,
                                and with ``test_scan_en`` held each of the eight chains of the
                                slice and of the top shows its scan map length and returns the
                                shifted pattern uninverted, over twice the longest chain.
   ``mbist-sim``    Verilator   The netlists hold 32 bank and 2 staging macros. With good
                                memories March C- finishes within 5,184 cycles with
                                ``test_mbist_fail`` low, STATUS, MBIST_BANKS and MBIST_STAGING
                                clean, and every word of every macro written and read. Then one
                                cell at a time is stuck at 0 or 1 in each of the 34 macros, and
                                ``test_mbist_fail`` and the flag of that memory alone must be
                                set.
   ``reset-sim``    Icarus      In a four-state run with both resets falling from X, no control
                                output of ``gre_top`` is X or Z from the fourth clock edge of each
                                domain after the resets fall, through the release and 400 core
                                cycles after it. The run is made once with data inputs at 0 and
                                once at X.
   ===============  ==========  =================================================================

The SDFHx1 cell has only QN, so every register stores its bit inverted.
The RTL shifts each chain without inversion, and a netlist with the
RTL's function must do the same at the ports, so the scan check takes an
inverted chain as a failure.

``make sim-checks-bad`` (``tests/cases/sim_checks_bad.sh``) damages copies
of the netlists and requires each check to fail for the reason of the
damage. The cases are a slice register and a top register dropped from
their chains, a stuck write data bit of bank s1_l2 in the slice netlist,
and the register behind a control output of the top (``test_mbist_done``
in the placed netlist) made to hold its value instead of taking its
reset.
