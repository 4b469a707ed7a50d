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
