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
