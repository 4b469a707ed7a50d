..
   ------------------------------------------------------------------
   seventh_pass.rst  Rebuild, clock-gate enables from registers, top ECO
   ------------------------------------------------------------------

#####################################################################
Seventh pass: clock-gate enables from registers, the top's ECO round
#####################################################################

This record covers the runs after the sixth pass. Figures are at SS
with 5% OCV and the 27 ps setup uncertainty unless a line says
otherwise. Flow stages ran on four threads, detailed routing and the ECO
on eight, sign-off with ``-j 4``.

1. Rebuild from committed files
===============================

The build folders of the sixth pass were gone, so the slice was built
again from a clean checkout of commit b026a49 (``make slice-final
slice-abstract``, 48 minutes from synthesis to the three Liberty views,
detailed route 23 minutes, ECO 11 minutes). It came back as
slice_final_8, with the same ECO log:

.. code-block:: text

   5_3_eco_round1_before: setup WNS -21.4 ps, TNS -44.0 ps, 7 endpoints, hold WNS -0.4 ps, 1 endpoints
   5_3_eco_round1_repaired: setup WNS 11.0 ps, TNS 0.0 ps, 0 endpoints, hold WNS 4.6 ps, 0 endpoints
   round 1: 43 cells added, 21 resized, 0 removed
   5_3_eco: setup WNS 6.7 ps, TNS 0.0 ps, 0 endpoints, hold WNS 8.0 ps, 0 endpoints

The ECO stamp took the level's settings in commit e21ecdc, so the next
``make`` ran the slice's ECO once more. It wrote the same database byte
for byte: the stamps of the final stage, the GDS and the views did not
change, and none of them ran again.

The slice's sign-off (``signoff run signoff/gre_slice.toml -j 4
--record``) ran twice on this database. At commit e21ecdc it failed
only ``gatesim`` (2 of 24): the slice's bench runs the top's RTL around
the slice's netlists, and the new skid-entry assertion of section 2
fired in the first cycle of every run from random or all-ones
registers, before any reset. With the assertion armed by a reset
(commit b49e0d6) the run ended SIGNOFF PASS with 28 checks passed in 19
minutes, with the same figures in ``runs/signoff.csv`` as slice_final_8
(setup +8.5 ps, hold +7.4 ps, 82.0 mW).

2. Clock-gate enables from registers (review F6)
================================================

The 18 setup endpoints that the sixth pass's ECO left were clock-gate
enables fed by a port in the same cycle (``sixth_pass.rst`` sections 2
and 4). Commit 9be284c takes the ports out of those enables:

- Input ports (``gre_top_skid``, three instances): the skid entry's gate
  follows the registered ready alone, and the main entry's gate its free
  flag and the skid flag or the registered ready. A registered ready
  implies an empty skid entry, since the next ready is cleared whenever
  the skid entry would hold a word after the cycle; an assertion in the
  RTL checks it after every functional cycle. A load without a transfer
  writes only an entry whose valid flag stays clear.
- Output ports (``gre_gather``): the pencil, brick and halo output
  registers are clocked whenever a word is there for them (a buffered
  pencil word or a beat, a full next brick slot, a picked halo slice),
  and keep their word through the data input while the port's ready is
  low. A pencil buffer entry takes every beat at its write pointer; a
  beat that goes straight to the output register arrives only with the
  buffer empty, and only a push moves the pointer.

By the reasoning above, the outputs are the same in every cycle; no
proof of that was run. The functional items on the new RTL (separate
build folders, four jobs):

.. code-block:: text

   gre_top  bench     16 of 16 items passed, 81 s (every bench figure as before)
   gre_top  mutants   30 of 30 caught, control 20 of 20 caught, 395 s
   gre_top  coverage  3 of 3 items passed, 97 s
   gre_top  early     lock, exceptions 3 of 3, sdc 30 of 30, constrained 16 of 16

The top synthesized to 56,944 cells, against 55,425 before: the hold
multiplexers of the three output registers (778 bits) are most of it.

3. top_final_9 to the global route
==================================

top_final_9 is the top of commit e21ecdc (the RTL of 9be284c) on the
rebuilt slice_final_8's views, from synthesis in the build folder of the
slice. Commit b49e0d6 changed only the arming of the skid entry's
assertion afterwards; it synthesizes to a netlist that differs in ABC's
mapping, so ``make`` at that commit builds the top again from its
synthesis.

.. table:: top_final_9 against top_final_7 by stage (SS, flow's figures)

   ================  ===============================  ===============================
   Stage             top_final_9                      top_final_7
   ================  ===============================  ===============================
   Synthesis         56,944 cells                     55,425 cells
   Placement         -43.8 / -357.7 ps, 27 minutes    not kept
   Clock tree        -93.5 / -7,995.6 ps, hold +5.1   -292.4 / -1,345.4 ps (timed
                     ps, 1,900 hold buffers, 12       again with the SDC of ab5d013),
                     minutes                          2,218 hold buffers
   Global route      0 overflow, -126.8 / -20,184.4   0 overflow, -287.8 / -3,178.9
                     ps, hold -40.0 ps, 8 minutes     ps, hold -90.8 ps (SDC before
                                                      ab5d013)
   ================  ===============================  ===============================

Setup figures are WNS / TNS. The failing endpoints of the tree stage,
grouped by start and end (``find_timing_paths`` on ``4_cts.odb`` with
placement parasitics, SS, one session):

.. code-block:: text

   endpoints  worst      start -> end
     208      -98.7 ps   net_halo_ready -> u_gather/u_halo_out/entry
      86      -39.6 ps   itp_brick_ready -> u_gather/u_brick_out/entry
      38      -54.8 ps   u_ingress/u_net_port/main_valid -> u_ingress/g_write (data words)
       5      -57.4 ps   u_slice_0/test_scan_out -> test_scan_out
       1      -58.2 ps   u_ingress/ghost_more_q -> test_scan_out
       1      -22.6 ps   test_scan_in -> u_ingress/u_spr_port/main_word
       1      -14.2 ps   net_halo_ready -> u_gather/halo_owed
       8      -3.5 ps or better, among them one gate enable at -0.1 ps

No clock-gate enable fails by more than 0.1 ps. The worst paths are now
the hold multiplexers that 9be284c put in front of the halo and brick
output registers: the ready comes in 460 ps (halo) or 370 ps (brick)
after the reference register's clock, passes three gates of the take
logic and then a buffer tree to 266 or 257 select pins, and the output
registers are clocked about 75 ps before the reference register. The
pencil output, whose port budget is 320 ps but whose register stands at
the port, misses by 1.3 ps. TNS grew with the number of such endpoints,
while WNS fell by 199 ps at the tree stage. The next step is the
two-entry output queue of review finding F6, which takes the ready off
the words.

4. Two-entry output queues for bricks and halo words
====================================================

Commit 0c04e39 makes each of the gather's brick and halo outputs a queue
of two entries. A word enters the entry at the write pointer when that
entry is empty at the start of the cycle, so the slot move, the halo
take, the brick credits and the halo credits, and both entries' gate
enables, depend on registers only; the port's ready reaches only the
valid flags and the read pointer, and the port's data comes from the
entry at the read pointer. A stalled port now holds one more word
inside the top. The first entries keep the scan places of the former
output registers, and the second entries and the seven queue flags end
the chains (``doc/integration.rst`` section 6.2), so no other place
moved and only the bench's chain lengths changed.

.. code-block:: text

   gre_top  bench     16 of 16 items passed (rate, halo and BIST figures as before;
                      chains 4,458, 4,312, 4,294, 4,424, 4,295, 4,411, 4,433, 4,489)
   gre_top  mutants   30 of 30 caught, control 20 of 20 caught
   gre_top  coverage  3 of 3 items passed

top_final_9 was already placed when this change was made, so it goes on
with the RTL of 9be284c to its ECO, final database and sign-off, from a
checkout of commit 8e928a2, whose bench has the chain lengths of that
RTL. The change itself is tried as top_place_10 up to the global route
(section 5).

5. Trial top_place_10: the queues placed and routed globally
============================================================

top_place_10 is the top of commit 0c04e39, built in a build folder of
its own on a copy of the rebuilt slice (``make top-grt``, four threads,
beside the ECO of top_final_9 on eight). It synthesized to 58,503
cells. Its figures against top_final_9 at the same stages:

.. table:: top_place_10 against top_final_9 (SS, flow's figures, WNS / TNS)

   ================  ===========================  ===========================
   Stage             top_place_10                 top_final_9
   ================  ===========================  ===========================
   Placement         -124.1 / -535.8 ps           -43.8 / -357.7 ps
   Clock tree        -106.5 / -493.6 ps, hold     -93.5 / -7,995.6 ps, hold
                     +6.4 ps, 10 endpoints        +5.1 ps, 348 endpoints
   Global route      0 overflow, -150.9 /         0 overflow, -126.8 /
                     -14,024.5 ps, hold -59.1 ps  -20,184.4 ps, hold -40.0 ps
   ================  ===========================  ===========================

The failing endpoints at global route, grouped as in section 3
(global-route parasitics, SS):

.. code-block:: text

   top_final_9                                          top_place_10
   265  -152.8  net_halo_ready -> u_halo_out            233  -150.9  u_net_port/main_valid -> g_write
   255  -117.1  itp_brick_ready -> u_brick_out           48  -102.8  u_staging/head_pointer -> g_write
    24   -75.2  u_staging/head_pointer -> g_write         4   -76.3  halo_out_read, u_halo_out_1 -> test_scan_out
     8   -65.2  net_halo_ready -> halo_owed             146   -51.9  halo_out_read -> net_halo_data
     5   -64.2  u_slice_0/test_scan_out -> test_scan_out 174  -46.8  brick_out_read -> itp_brick_data
   180   -56.9  fft_pencil_ready -> u_pencil_out          6   -49.6  u_net_port/main_valid -> gate enables
    16   -12.1  u_net_port/main_valid -> g_write         80   -28.7  u_spr_port/main_valid -> g_write

The queues took the ports' ready off the words: no path from a ready
input fails. Three classes remain or are new:

- The slice write gates (``u_ingress/g_write[s].u_write_gate``) are
  enabled by the grant of the arbitration between the ingress ports,
  about ten gates deep from the skid entries' valid flags. In
  top_place_10 ``u_net_port/main_valid`` is clocked at 607 ps by the
  register tree and the gate at 297 ps, so the enable loses 310 ps of
  the cycle. This is review finding F6 again, at a gate whose enable
  comes from registers only: the gate's clock pin is early by the depth
  of its own tree (about 180 ps) and by the spread between the two
  trees. The grant would need to be registered, or the gates fed later
  on the tree.
- The port data now comes from the entry at the read pointer: one
  read-pointer register drives 266 (halo) or 257 (brick) multiplexer
  selects ahead of the output budget of 460 or 370 ps. Copies of the
  read pointer, each for one word slice of the entries, shorten that
  tree.
- The chains now end at the gather's second entries, which lie farther
  from ``test_scan_out`` than the slice 0 segment did, and the test
  outputs have half a period outside in the functional modes.

top_place_10 was not taken further. Its results are the cause list of
the next pass.

6. The top's ECO round: delay cells as repeaters
================================================

top_final_9 was routed in 64 minutes (eight threads) with 7 violations
after four iterations (17,886, 1,810, 751, 25, 7), all metal spacing at
the notch's west edge near (192.2, 192.2 to 199.7) um on M4 to M6 and
one on M4 at (143.7, 151.8) um. Its ECO round (``ECO_NEIGHBOUR_UM`` 0.5)
read on the extracted wires:

.. code-block:: text

   5_3_eco_round1_before:   setup WNS -101.8 ps, TNS -7008.7 ps, 356 endpoints, hold WNS -49.3 ps, 709 endpoints
   5_3_eco_round1_before:   219 max slew violations, worst slack -295.8 ps
   5_3_eco_round1_repaired: setup WNS -62.1 ps, TNS -642.6 ps, 42 endpoints, hold WNS 10.0 ps, 0 endpoints
   round 1: 1413 cells added, 297 resized, 0 removed
   round 1: 2030 cells beside them, 3217 more nets rerouted
   round 1: 1710 cells placed anew, 6764 nets changed, 5351 wires destroyed

The reroute took 61 minutes (20,273, 687, 246, 24, 10 violations) and
did not stop: no DRT-1231, with the neighbours' nets rerouted too. On
the new wires, however:

.. code-block:: text

   5_3_eco: setup WNS -335.1 ps, TNS -48836.0 ps, 829 endpoints, hold WNS 7.4 ps, 0 endpoints
   5_3_eco: 546 max slew violations, worst slack -640.7 ps

The worst path runs from ``u_slice_3/result_data[157]`` through
``u_gather/wire34536`` and ``u_gather/wire34514``, two HB1xp67 delay
cells that ``repair_design`` had put on a long wire as repeaters; each
drove 25 to 30 fF at 590 to 680 ps of slew. The database held about 280
HB1xp67 cells named ``wire*``. Repair sized them on new nets that had
no parasitics yet (EST-0027), so its estimate did not see their load.
Commit 288a730 bars the delay cells at the top until hold repair
(``ECO_HOLD_CELLS_ONLY_FOR_HOLD``).

The round was run again with that change on a copy of the routed
database (commit e21ecdc with the ``flow/eco.tcl`` and ``flow/flow.mk``
of 288a730, run top_final_9_eco):

.. code-block:: text

   5_3_eco_round1_repaired: setup WNS -62.1 ps, TNS -642.8 ps, 43 endpoints, hold WNS 10.0 ps, 0 endpoints
   round 1: 1419 cells added, 296 resized, 0 removed
   detailed route: 59 minutes, 4 violations after four iterations
   5_3_eco: setup WNS -128.1 ps, TNS -25127.0 ps, 560 endpoints, hold WNS 4.1 ps, 0 endpoints
   5_3_eco: 96 max slew violations, worst slack -291.0 ps

Hold and most slew misses are mended, but setup on the new wires is
26 ps worse than before the round and TNS 3.6 times as large, against
repair's estimate of -62.1 ps. Repair still works on new nets without
parasitics; estimating them (``estimate_parasitics -placement`` for the
touched nets) before each repair command is the next change to try.
This database reached its final stage and GDS, with no sign-off.

7. Sign-off of top_final_9 (no ECO round)
=========================================

Since the ECO's database was worse for setup, the routed database of
top_final_9 went on with no ECO round (``make top-final
TOP_ECO_ROUNDS=0``, antennas and extraction only, in a checkout of
e21ecdc, the commit of its RTL and flow): setup -101.8 ps, hold -49.3
ps and 219 slew misses on the extracted wires, 7 router violations.
``signoff run signoff/gre_top.toml --only`` (every check but ``drc``,
which takes most of a top run and was left for a database that passes
the rest) ``-j 4 --record``:

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, equiv, rtl, crossings (10 of 10),
         coverage, bench (16 of 16), gatesim (24 of 24), placement, mutants,
         grid, parasitics, corners, power
   FAIL  lvs   7 of 8: the only failing item is the pending row gre_top:lvs,
               which has nothing left under it (the GDS merge of b026a49)
   OPEN  slack 49 of 63: setup func SS -121.3 ps (net_halo_ready into the
               halo output register, 481 endpoints), hold func FF -49.3 ps
               (399, scan inputs of the slice write registers), hold
               scan_shift SS -237.6 ps (u_regs/snapshot_request into its
               synchronizer), output setup -42.6 ps (test_scan_out[5] from
               u_slice_0), setup mbist SS -61.9 ps (staging pointers into the
               write registers)
   OPEN  electrical 10 of 19: 219 pins over 320 ps at SS, worst 615.8 ps at
               u_gather/result_valid_q[3]/SI

The own checks on the same databases (``make own-utilization
own-channels own-vt own-flat-timing own-skew TOP_ECO_ROUNDS=0``):

.. code-block:: text

   PASS slice utilization: 56.7% (6877.2 of 12135.2 um2), target 54% within -2/+6 points
   PASS slice channels: 2 channels, each at most 12.0 um
   PASS SLVT share: gre_top 2.03%, gre_slice 0.66%, top and 4 slices 1.13%, each at most 28.0%
   FAIL flat timing SS: setup WNS -133.3 ps, TNS -16137.9 ps, 622 failing endpoints
   FAIL flat timing FF: hold WNS -49.3 ps, TNS -3229.9 ps, 485 failing endpoints
   FAIL clock skew SS: core_clk skew 173.2 ps over 34544 registers, limit 100 ps
   FAIL clock skew FF: core_clk skew 137.1 ps over 34544 registers, limit 100 ps

Against top_final_3, the last top through sign-off: LVS is clean,
setup went from -274.7 to -121.3 ps at SS, the slew misses from 1,505
to 219, flat skew from 400.1 to 173.2 ps at SS and from 305.7 to 137.1
ps at FF, and flat setup from -434.1 to -133.3 ps.
