..
   ------------------------------------------------------------------
   eighth_pass.rst  Write-gate wake, read-pointer copies, scan outputs
   ------------------------------------------------------------------

#####################################################################
Eighth pass: write-gate wake, read-pointer copies, gated scan outputs
#####################################################################

This record covers the runs after the seventh pass. Figures are at SS
with 5% OCV and the 27 ps setup uncertainty unless a line says
otherwise. Flow stages ran on four threads, detailed routing and the ECO
on eight, sign-off with ``-j 4``.

1. top_final_10: the output queues routed
=========================================

top_place_10 (RTL 0c04e39, seventh pass section 5) was taken on from
its global route in a checkout of be5f43b, whose flow differs from the
trial's only in ``flow/eco.tcl`` and the ECO's settings. The slice's ECO
stamp held the new ``flow/eco.tcl`` and ran once more (13 minutes); it
wrote the same database, so no later slice stage ran again.

Detailed route took 70 minutes on eight threads (18,255, 841, 22 and 12
violations after its four iterations). The ECO round read on the
extracted wires:

.. code-block:: text

   5_3_eco_round1_before: setup WNS -162.1 ps, TNS -15983.9 ps, 582 endpoints, hold WNS -69.6 ps, 488 endpoints
   5_3_eco_round1_before: 169 max slew violations, worst slack -187.3 ps

That is worse than top_final_9 on the same wires (-101.8 ps), since
the write gates' enables of section 2 fail by up to 150 ps. The run was
stopped in its ECO round, once the RTL of section 2 had placed far
better, to give its cores to that run. It was not signed off.

2. RTL: write-gate wake, read-pointer copies, gated scan outputs
===============================================================

Commit bc77922 changes three places, each at a class of the global
route of top_place_10 (seventh pass section 5). The worst paths were
read in an OpenROAD session on its global-route database
(``report_checks`` through each class):

- ``u_ingress/g_write[s].u_write_gate``: the enable was the OR of the
  slice's round-robin grants, ten gates from the skid entries' valid
  flags, and the gate's clock pin stood at 298 ps against 607 ps at the
  launching register, so the enable missed by 150.9 ps. The gate now
  opens on a wake that is a superset of the grants and comes from
  registers through three gates: a source's valid flag with its beat
  counter at the slice, or a potential beat not yet sent to it. In a
  cycle with the gate open and no grant, the write registers take the
  values of no grant (zero data) while ``write_valid`` stays low, and
  the slice ignores them as before. An assertion in ``gre_ingress``
  checks in every functional cycle after a reset that each grant has
  its wake.
- The output queues' read pointers (``brick_out_read`` and
  ``halo_out_read``) each drove about 260 multiplexer selects ahead of
  the output budget (-46.8 and -51.9 ps). Each is now kept in four
  registers, each selecting a quarter of the word. An assertion checks
  that the copies are equal after a reset until a scan shift. The six
  new registers end chain 2, which becomes 4,300 places long.
- ``test_scan_out`` is held low while ``test_mode`` is 0. It carried
  the chains' last registers in func, where the test outputs have half
  a period outside (-76.3 ps at global route). In scan shift the port
  still carries the chains.

The bench passed at both levels (``lock,design,bench``: 16 of 16 at
gre_top, 15 of 15 at gre_slice), and at the top ``mutants`` (2 of 2
items, 458 s) and ``coverage`` (3 of 3) passed, each in a sign-off run
of its own.

3. Scan shift: the APB-to-core functional paths
===============================================

In top_final_9's sign-off the scan-shift hold misses at every corner
(-237.6 ps at SS) were all from APB registers into core registers' D
pins: the configuration word into ``config_ghost_bricks`` and the
request flags into the synchronizers' first stages. In shift both clock
ports carry the tester clock and the APB tree is about 240 ps ahead of
the core's. These paths are not captured in shift, where every scan
flip-flop takes its scan input, and the shift path between the domains
runs through the lock-up latch on ``apb_pclk`` into a scan input.
Commit 6843f13 adds a hold false path from ``apb_clk`` to the D pins
in ``constraints/gre_top_scan_shift.sdc`` only, with that reason.

4. top_final_11: the RTL of section 2 to detailed route
=======================================================

top_final_11 is the top of commit bc77922 (58,506 cells after
synthesis), built from synthesis on the slice of slice_final_8 in a
build folder of its own (four threads, beside the detailed route of
top_final_10 on eight). Its figures against top_place_10 (seventh pass
section 5), flow's figures at SS, WNS / TNS:

.. table:: top_final_11 against top_place_10

   ================  ===========================  ===========================
   Stage             top_final_11                 top_place_10
   ================  ===========================  ===========================
   Placement         +10.0 / 0 ps, hold +13.1     -124.1 / -535.8 ps
   Clock tree        +2.1 / 0 ps, hold +3.5 ps,   -106.5 / -493.6 ps, hold
                     2,317 hold buffers           +6.4 ps
   Global route      0 overflow, -81.6 /          0 overflow, -150.9 /
                     -9,776.6 ps, hold -19.1 ps   -14,024.5 ps, hold -59.1 ps
   ================  ===========================  ===========================

The failing endpoints at global route, grouped by start and end as in
the seventh pass (global-route parasitics, SS):

.. code-block:: text

    95   -81.6  u_gather/brick_read -> u_gather/u_brick_out/entry
    86   -70.6  u_gather/brick_read -> u_gather/u_brick_out_1/entry
     8   -58.3  u_gather/result_valid_q -> u_gather/g_slot (slot gate enables)
     8   -39.8  u_gather/result_valid_q -> u_gather/g_pencil
   161   -37.9  fft_pencil_ready -> u_gather/u_pencil_out/entry
    14   -36.5  u_gather/pencil_read -> u_gather/u_pencil_out/entry
    32   -27.9  u_staging/head_pointer -> u_ingress/g_write
    49   -24.1  u_gather/halo_out_read_copy -> net_halo_data
     7   -23.1  fft_req_axis -> u_gather/read_index_q

No path into a write gate's enable fails, and the read-pointer and
scan-output classes are gone or below 25 ps. The slot read pointer
(``brick_read``, eight slots of 256 bits into both output entries) is
the worst class left, then the slot gates' enables and the pencil
output register's hold multiplexer behind ``fft_pencil_ready``.

Detailed route took 68 minutes on eight threads (18,017, 1,894, 931
and 11 violations after its four iterations, 2 at its end).

5. Trial top_place_12: copies of the slot read pointer
======================================================

To try the cause of the worst class of section 4, the slot read
pointer's low three bits were kept in three more registers, so that
each of four copies selects a quarter of the 256-bit word that both
output entries take from the eight slots (the same form as the read
pointers of section 2; nine registers more at the end of chain 2,
4,309 places, bench 16 of 16). This RTL is on a trial branch (commit
40fb549), not on main. top_place_12 was built from synthesis to global
route on four threads beside the other runs: 58,622 cells, placement
+11.8 / 0 ps, clock tree -24.0 / -48.1 ps (hold +2.5 ps, 1,920 hold
buffers), global route 0 overflow, -112.6 / -14,359.7 ps, hold -63.7
ps. Its classes at global route:

.. code-block:: text

     4  -112.6  u_slice_3/result_valid -> u_gather/beat_slice_q
   129  -102.5  u_ingress/u_net_port/main_valid -> u_ingress/g_write (write data)
   224   -73.3  fft_pencil_ready -> u_gather/u_pencil_out/entry
   181   -68.6  u_ingress/u_spr_port/main_valid -> u_ingress/g_write (write data)
   233   -68.3  net_ghost_data -> u_ingress/u_net_port/main_word
    69   -64.1  u_gather/beat_high_q -> u_gather/g_pencil
     9   -63.6  spr_brick_valid -> u_ingress/spr_port_count
    12   -59.8  u_gather/halo_select_q -> u_gather/u_halo_out/entry
    11   -40.4  u_gather/brick_read -> u_gather/u_brick_out_1/entry

The slot read pointer's class fell from -81.6 to -40.4 ps, as the
copies were meant to do. The worst slack, however, is 31 ps worse than
top_final_11's, because other classes moved with the new placement: the
slice 3 result flags into the gather, the write data behind the
ingress grants (now that the gates no longer fail, the grant's fanout
to 256 data selects in each write register), the pencil output
register's hold multiplexer behind ``fft_pencil_ready``, and input
ports into the skid entries. Between placements of nearly the same
netlist these classes swing by 30 to 60 ps, so the margin that the top
needs is in those classes and not in one more copy. The trial was not
taken further.

6. Sign-off of top_final_11 (no ECO round) and the slice
========================================================

top_final_11's routed database went on with no ECO round (``make
top-final TOP_ECO_ROUNDS=0``, antennas and extraction only): setup
-87.5 ps (534 endpoints), hold -25.2 ps (217) and 291 slew misses on the
extracted wires in the flow's report. Both levels were then signed off
in a checkout of commit db5e328, side by side: the slice with
``signoff run signoff/gre_slice.toml -j 3 --record`` and the top with
every check but ``drc`` (``--only``, ``-j 4 --record``).

The slice ended SIGNOFF PASS with 28 checks passed in 30 minutes, with
the same figures in ``runs/signoff.csv`` as slice_final_8 but for the
bench's chain lengths.

The top, in 137 minutes:

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, rtl, equiv, bench (16 of 16),
         coverage, gatesim (24 of 24), crossings (10 of 10), grid, mutants,
         lvs (7 of 7), placement, macros (11 of 11), power, parasitics,
         corners, exceptions, constrained, sdc, goals
   OPEN  slack 50 of 63: setup func and mbist SS -87.5 ps (u_staging/head_pointer[0]
         to u_ingress/g_write[0].data_q[86]/D; 370 and 301 endpoints), hold FF
         -25.2 ps in every mode (write registers' scan inputs, 226 endpoints in
         func), output setup -11.1 ps (halo_out_read_copy[0] to net_halo_data[54],
         9 endpoints)
   OPEN  electrical 9 of 19: 291 slew pins at SS (worst 474.9 ps at
         u_ingress/_6667_/B2), 70 at TT, 56 at FF; port_buffers: the eight
         test_scan_out ports meet the AND with test_mode with no buffer
   OPEN  ir 0 of 2: VDD 5.80%, VSS 6.16% at u_slice_3's terminals, as in top_final_9
   OPEN  clocks 21 of 24: clock slew 129.8 ps at TT on 22 pins (worst
         u_regs/config_transfer[4]/CLK); port-register skew passes
   OPEN  routing 5 of 6: 1 M4 spacing marker at (192.2, 195.4) um, the notch's
         west edge, on clknet_1_1__leaf_u_gather/u_pencil_out/entry_clock
   FAIL  levels 1 of 2: the only failing item is the pending row gre_top:levels,
         which has nothing left under it, since both levels were signed off at
         one commit; the row is removed
   SIGNOFF FAIL gre_top: 23 passed; not run: drc

The scan-shift hold misses from the APB registers of top_final_9 are
gone with the exception of section 3; the one scan-shift hold miss left
is the write registers' scan input that also fails in func. The
``port_buffers`` miss is new: the flow's ``buffer_ports`` leaves out an
output that is constant under the flow SDC's case analysis
(``test_mode`` 0), so the AND of section 2 drives the port directly.

The project's own checks on the same databases (``make own-flat-timing
own-skew own-utilization own-channels own-vt own-clock-drop
own-ir-split sim-checks``):

.. code-block:: text

   FAIL flat timing SS: setup WNS -121.9 ps, TNS -6879.0 ps, 421 failing endpoints
   FAIL flat timing FF: hold WNS -29.8 ps, TNS -3587.6 ps, 369 failing endpoints
   FAIL clock skew SS: core_clk skew 117.4 ps over 35079 registers, limit 100 ps
   FAIL clock skew FF: core_clk skew 100.1 ps over 35079 registers, limit 100 ps
   PASS slice utilization: 56.7% (6877.2 of 12135.2 um2), target 54% within -2/+6 points
   PASS slice channels: 2 channels, each at most 12.0 um
   PASS SLVT share: gre_top 0.94%, gre_slice 0.66%, top and 4 slices 0.76%, each at most 28.0%
   FAIL clock-tree cell drop: 5 over the limit (slice 0.519% at a bank clock buffer
        against 0.5%; top 1.910% VDD at clkbuf_1_1_0_core_clk and 2.560% VSS at
        wire32077 against 1.1%)
   FAIL top drop, split pins: VDD 1.940% at FILLER_526_2590 (141.0, 143.4) um,
        VSS 2.593% at wire32077 (126.3, 128.5) um, above 1.6% of 0.63 V
   PASS scan_shift_sim: 8 chains of each level at the scan map's lengths, slice 5239
        registers, top 35122 registers, 186 s
   PASS mbist_sim: March C- passes on 34 macros, a stuck cell in each is flagged, 253 s
   PASS reset_sim: 15 control outputs known after reset in zero_data and unknown_data runs, 307 s

Flat skew fell from 173.2 to 117.4 ps at SS against top_final_9. The
split-pin drop and the top's clock-cell drop both peak in the staging
channel by the inner corner, which has no M7 strap.
``runs/gre_top_ir.png`` is drawn by ``scripts/ir_map.py`` from the
sign-off voltage files at 0.63 V (VDD left, VSS right): the grid is
blue, and the drop stands at single points, the slices' and the staging
memories' terminals, where the ir check feeds each block.

7. An ECO round without setup repair
====================================

Section 6 of the seventh pass put the ECO's loss of setup on repair
working on new nets without parasitics. To tell ``repair_design`` from
``repair_timing -setup``, one round with setup repair left out
(``TOP_ECO_SETUP = 0``, commit 7370b9e) was run on a copy of
top_final_11's routed database, in a build folder of its own:

.. code-block:: text

   5_3_eco_round1_before:   setup WNS -87.5 ps, TNS -10454.1 ps, 534 endpoints, hold WNS -25.2 ps, 217 endpoints
   5_3_eco_round1_before:   291 max slew violations
   repair_design: 527 slew violations found, 343 buffers in 457 nets, 146 resized
   repair_timing -hold: 561 hold buffers
   5_3_eco_round1_repaired: setup WNS -50.8 ps, TNS -8140.7 ps, 465 endpoints, hold WNS 10.0 ps, 0 endpoints
   5_3_eco_round1_repaired: 10 max slew violations
   detailed route: 2 violations at its end
   5_3_eco: setup WNS -184.4 ps, TNS -22570.2 ps, 1153 endpoints, hold WNS -1.3 ps, 1 endpoints
   5_3_eco: 204 max slew violations, worst slack -384.3 ps

The first attempt was stopped by a memory guard beside the two sign-off
runs and run again. With no setup repair at all, setup on the new wires
is 97 ps worse than before the round and 134 ps worse than repair's
estimate, and 204 slew misses come back. The loss is therefore in
``repair_design``'s buffers on nets without parasitics, not in the
setup repair. The next ECO to try repairs hold alone on the extracted
wires, or estimates the new nets' parasitics before each repair
command. The database was not taken to its final stage.

8. Timing summaries
===================

``make timing-summaries`` wrote ``runs/timing_gre_slice.rst`` (nine mode
and corner pairs of the slice's sign-off at db5e328) and
``runs/timing_flat.rst`` (SS and FF of the flat run). The top's summary
failed and was not written: ``scripts/timing_summary.py`` stopped at
the first path of ``timing/func/SS/setup.rpt``, to ``apb_prdata[0]``,
which the report gives as register to output and its ``sta.tsv`` as
register to register. The script has not been changed for it; the
top's figures are in section 6 and ``runs/signoff.csv``.

9. DRC of top_final_11
======================

``drc`` was left out of section 6's run and run alone afterwards on the
same GDS (``signoff run signoff/gre_top.toml --only drc -j 8``, its own
folder, 38 minutes):

.. code-block:: text

   FAIL  drc  3 of 4 items passed
         fail pending/*: nothing fails under the pending row gre_top:drc: remove the row
         note: the deck ran on 433 of the die's 2162 windows; --seed draws others
         note: 244220 markers lie in 18 rules that stock blocks break too, and are not judged

Every judged rule passes on the sampled windows, and the only failing
item is the stale pending row, which is removed. The other 1,729
windows were not run; a run with another ``--seed`` would draw them.
