..
   ------------------------------------------------------------------
   sizes.rst  Cell counts, queue depth and scan flip-flop mapping
   ------------------------------------------------------------------

####################################
Cell counts and HALO_QUEUE_DEPTH
####################################

1. Counts at the first synthesis
================================

The first synthesis of both levels, at the default HALO_QUEUE_DEPTH of 16
and with every register mapped to DFFHQNx1 and its scan mux built from
gates, gave the counts below. The slice counts are from
``slice_first_pass.rst``. Both levels are far above the plan, and the top
is above its ceiling of 32,000 cells as well.

.. table:: First synthesis, HALO_QUEUE_DEPTH 16 (Yosys counts)

   =========  =======  ======  ===========  ==========  ===========
   Level      Planned  Limit   Cells        Registers   Area (um2)
   =========  =======  ======  ===========  ==========  ===========
   gre_slice  20,000   40,000  48,560       7,396       5,798
   gre_top    16,000   32,000  83,732       13,666      10,056
   =========  =======  ======  ===========  ==========  ===========

The top count was taken at depth 8, which the top does not depend on.

2. HALO_QUEUE_DEPTH
===================

Each entry of the halo-copy queue holds a group of four 64-bit words and
costs about 1,240 cells. No depth in the allowed range reaches the planned
20,000 cells per slice, because the slice without its queue is about
25,500 cells at this stage, so the depth nearest the plan is the lowest.
HALO_QUEUE_DEPTH is set to 8 (``GRE_HALO_QUEUE_DEPTH`` in
``rtl/gre_slice.sv``), and the testbench default follows it.

The halo run (``+test=halo``) measures how long ``net_halo_ready`` can
stay low before the unfold stops. At depth 8 it gave the figures below,
and ``tests/run_halo_depth.sh`` passes at depths 8 and 24.

::

   FIGURE halo_queue_depth 8
   FIGURE halo_stall_floor 24
   FIGURE halo_stall_beats 31
   halo depth 8: PASS

3. Scan flip-flops
==================

With mux-D scan written in the RTL, each register bit cost a DFFHQNx1, its
QN inverter and two gates for the scan mux. ``flow/scan_flops.py`` is a
Yosys pass, run before ``dfflibmap``, that merges each scan mux selected
by ``test_scan_en`` and its flip-flop into one SDFHx1. A flip-flop with an
enable is merged only where a search of the gates shows that the scan
enable forces the enable, and it keeps a hold mux on D. The synchronizer
stages have no scan mux and stay DFFHQN or DFFASRHQN.

The pass was checked module by module with ``equiv_make`` and
``equiv_induct`` against the netlist before it, with SDFHx1 replaced by a
behavioural model: all 5 modules of the slice and all 47 of the top were
proved equivalent. A second script compared each merged flip-flop's
clock, scan enable and scan input with the original flip-flop and mux,
and found no difference on 5,223 slice and 13,605 top flip-flops. Both
checks failed as expected on netlists with D and SI swapped or the hold
mux removed. The scripts of these checks were run once outside the flow
and are not in the repository. What covers the merge in every run is
sign-off's ``rtl`` check, which proves the synthesized netlist, taken
after the merge, equal to the RTL register by register (5,223 of 5,223
slice registers and their clocks and resets in the sign-off run of
slice_final_4), and its ``equiv`` check of the final netlist against that
netlist. In the sign-off run of slice_final_8 both checks proved 5,239
of 5,239 registers' next states, clocks and resets and 543 of 543
outputs (``runs/fifth_pass.rst``). The equivalence scripts of the merge
are not committed; sign-off's ``rtl`` and ``equiv`` checks are what
covers it.

.. table:: Counts at HALO_QUEUE_DEPTH 8 (standard cells, OpenROAD count)

   =========  ===============  ================  ==========  ==============
   Level      DFFHQN and mux   SDFHx1            Registers   Area (um2)
   =========  ===============  ================  ==========  ==============
   gre_slice  37,379           31,649            5,264       4,469 / 4,256
   gre_top    83,732           57,076            13,666      10,056 / 8,507
   =========  ===============  ================  ==========  ==============

The RTL changes for the top's timing (``top_first_pass.rst``, section 4)
added 31 registers and simplified the logic around them: the top now has
55,531 cells, 13,697 of them sequential, and 8,388 um2 of cells.

4. Where the counts stand
=========================

The slice is now under its ceiling and 58% over the plan, and the top is
at 1.74 times its ceiling. Three changes were made or measured to bring the
counts down, each for its own reason:

.. table:: Attempts on the cell count

   ======================================  ==================================  ===============================
   Attempt                                 Effect on gre_slice                 Outcome
   ======================================  ==================================  ===============================
   HALO_QUEUE_DEPTH 16 to 8                48,560 to 37,379 cells              Kept
   Scan flip-flop mapping (SDFHx1)         37,379 to 31,649 cells              Kept
   ABC's default script instead of the     48,560 to 45,052 cells at depth 16  Not kept: the fold loop missed
   depth script                                                                timing by 77 ps after placement
   ======================================  ==================================  ===============================

What remains is mostly registers and 256-bit multiplexers. The top holds
13,666 register bits against the about 9,000 that the plan assumed: the
pencil credit buffer (11 beats of 256 bits), eight brick slots, eight halo
entries and the halo output register, the capture registers of every
slice result and halo port, the four write channel registers and the skid
registers of the three input streams. Every one of them is needed by the
function or by the rule that each slice port is registered on both sides.
Each register bit costs two cells (SDFHx1 and its QN inverter), because
the kit has no scan flip-flop with a true output. The cell counts of both
levels stay pending against the plan, and the top's against its ceiling.
