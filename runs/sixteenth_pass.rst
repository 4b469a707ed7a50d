..
   ------------------------------------------------------------------
   sixteenth_pass.rst  top_final_21e, the scripted ECO on the final top
   ------------------------------------------------------------------

##########################################################################
Sixteenth pass: top_final_21e
##########################################################################

This record covers the scripted ECO stage on top_final_21's final
database (``flow/final_eco.tcl``, stage ``6_1_eco``), the sign-off of
its result top_final_21e, the project's own checks, the netlist
simulations and the hand-off. The RTL is that of the fourteenth pass
(commit 85c71d5) and the slice is slice_final_10. Figures are at SS with
5% OCV and the 27 ps setup uncertainty unless a line says otherwise. The
stage ran on twelve threads.

1. The ECO stage
================

1.1 Timing as sign-off reads it
-------------------------------

The port budgets of the SDC count from the clock arrival at a reference
register that ``at_mean_arrival`` chooses when the SDC is read. The
final stage reads its SDC before the extracted parasitics, so it chose
the register on arrivals without wire and read setup +13.4 ps on
top_final_21, where sign-off, which reads the parasitics first, read
-13.1 ps. A session on top_final_21's final database with the SPEF read
first read setup -11.8 ps on the same ``fft_pencil_ready`` paths and the
same two slew pins at 325.3 ps and 324.5 ps. The ECO stage reads its
inputs in that order. The final stage and the ECO rounds of
``flow/eco.tcl`` still read the SDC first (section 5).

1.2 What the stage changes
--------------------------

.. table:: Changes of the ECO stage on top_final_21

   ===============================  ==========================================================
   Fault at sign-off                Change
   ===============================  ==========================================================
   Port skew 48.8 ps at SS against  The leaf buffers of the 452 registers more than 38 ps
   45.5 ps (125 of 3,029 port       before the mean arrival at SS take the next slower
   registers of                     threshold flavour: 36 BUFx8 from L to R. Their pins
   ``u_gather/u_brick_out_1``)      and wires stay. The earliest register then stands
                                    40.0 ps before the mean (493.1 ps against 533.1 ps).
   Setup -13.1 ps on 32 endpoints   A BUFx12f_ASAP7_75t_SL repeater halfway along each net
   from ``fft_pencil_ready``        with more than 40 ps of wire on a path under 20 ps of
                                    setup and at most four loads: ``net28383``, the 111 um
                                    input wire (94.4 ps of wire, 285 ps of slew at the hold
                                    cell), and ``u_ingress/net24187`` (54.5 ps). Three
                                    gather nets with 6 to 56 loads are left as they are.
   Slew 325.3 ps at                 The driver ``place23015`` steps up from BUFx12 to BUFx24
   ``u_staging/even_data_q[92]``    (``upsize_slew_drivers`` of ``flow/eco.tcl``).
   and ``odd_data_q[92]`` D
   7 route markers in 4 places      The 4 nets of the final route's markers are routed
                                    again from no wire, with the 6 nets that the changes
                                    made or changed.
   ===============================  ==========================================================

On the final stage's extraction of the unchanged nets the changes read
setup +8.0 ps and hold +2.0 ps, with no pin over the slew limit. The two
new nets had no parasitics in that estimate.

1.3 Three builds
----------------

The first build put a keep-out of 0.5 um along both edges of the notch
for 3 um from its inner corner, on M2 to M9, for the route only, and
routed again the 59 nets that had wire in it. The inner corner is where
the buses between the elbow and the two arms turn, and the route ended
after five iterations with 177 markers, 176 of them within 4 um of the
corner and 86 of them shorts. The build was stopped before it wrote its
views, and the keep-out is not in the stage.

The second build routed the 10 changed and marker nets again and the
router ended with no marker (four iterations, 49 minutes), setup +8.0 ps
and hold +8.5 ps on its extraction. The project's flat timing check then
stopped on two unannotated drivers, the two repeaters: the stage had
started the incremental global route only before the route, after the
repeaters were put in, so their output nets got no guides and the
router left them without wire. A marker count sees no open. Sign-off,
started on that build, was stopped. The stage now starts the incremental
route before its changes and lists every signal net of two pins or more
without wire after the route; on the second build's database the list
held exactly those two nets. A net on that list fails the stage.

The third build, top_final_21e, is the stage as committed: the route
of the 10 nets ended with no marker after five iterations (291, 7, 7
and then 0 violations; 48 minutes), no signal net is left without
wire, and the whole stage took 4,135 s at a peak of 28.8 GB. Its
extraction reads:

.. table:: top_final_21e on the stage's extraction (flow figures)

   ==========================  ==========  ========  ============  ==============
   Database                    Setup (SS)  Hold FF   Slew pins     Route markers
   ==========================  ==========  ========  ============  ==============
   top_final_21, SPEF first    -11.8 ps    +8.5 ps   2 (325.3 ps)  7 in 4 places
   top_final_21e               +8.0 ps     +8.5 ps   0             0
   ==========================  ==========  ========  ============  ==============

The worst setup path is now the input ``net_ghost_data[230]`` into
``u_ingress/u_net_port/skid_word[230]`` (+8.0 ps), and the worst hold
path ``u_gather/g_slot[7].u_slot/entry[96]`` into
``u_gather/u_brick_out/entry[127]`` at FF (+8.5 ps).

2. Sign-off
===========

``signoff run signoff/gre_top.toml -j 10`` started at 03:13 UTC on
top_final_21e with the pending file of the fifteenth pass. The checks
below had reported when this record was written; clocks, routing, sdc, constrained, exceptions, levels, goals, faults, record were still running.

.. table:: Sign-off of top_final_21e, whole run

   ============  =======  ====================================================
   Check         Verdict  Items
   ============  =======  ====================================================
   lock          PASS     2 of 2 items passed, 0 s
   frozen        N/A      the configuration freezes nothing
   rebuilt       PASS     1 of 1 items passed, 0 s
   size          PASS     2 of 2 items passed, 69 s
   design        PASS     14 of 14 items passed, 91 s
   structure     PASS     7 of 7 items passed, 105 s
   equiv         PASS     6 of 6 items passed, 119 s
   antenna       N/A      the kit has no antenna rules
   rtl           PASS     6 of 6 items passed, 186 s
   bench         PASS     16 of 16 items passed, 188 s
   coverage      PASS     3 of 3 items passed, 193 s
   gatesim       PASS     24 of 24 items passed, 486 s
   mutants       PASS     2 of 2 items passed, 600 s
   grid          PASS     7 of 7 items passed, 711 s
   crossings     PASS     10 of 10 items passed, 1124 s
   lvs           PASS     7 of 7 items passed, 1929 s
   power         PASS     4 of 4 items passed, 2111 s
   drc           PASS     3 of 3 items passed, 2226 s
   macros        PASS     11 of 11 items passed, 3352 s
   placement     PASS     4 of 4 items passed, 3372 s
   ir            OPEN     0 of 2 items passed, 4523 s
   parasitics    PASS     3 of 3 items passed, 4770 s
   electrical    FAIL     19 of 20 items passed, 4771 s
   slack         FAIL     63 of 64 items passed, 4774 s
   corners       PASS     14 of 14 items passed, 4774 s
   ============  =======  ====================================================

Setup reads +7.3 ps at SS in func and mbist (``net_ghost_data[230]``
into ``u_ingress/u_net_port/skid_word[230]``), +179.1 ps in scan_shift,
and hold +8.5 ps at FF in every mode (``u_gather/g_slot[7].u_slot/entry[96]``
into ``u_gather/u_brick_out/entry[127]``). The highest slew is 317.0 ps
at ``u_ingress/_8492_/C1`` against 320 ps. The ``fft_pencil_ready``
paths and the two staging pins no longer appear among the worst.

Slack and electrical fail on one item each, ``pending/*``: nothing fails
under the rows ``gre_top:slack`` and ``gre_top:electrical``, which
recorded top_final_21's misses. The run reads the pending file when it
starts; the rows of slack, electrical, routing and clocks were taken out
of ``signoff/pending`` 34 minutes into the run, once the ECO stage's
extraction showed the misses gone, and a
run of those four checks alone (``--only slack,electrical,clocks,routing``)
was started against the new file at 04:36 UTC and had not ended when this record was written.
The ir check is open on its pending row: it reads VDD 3.8913% (24.5 mV)
at ``u_slice_1``'s node and VSS 4.1743% (26.3 mV) at ``u_slice_2``'s, as
in every top since top_final_11, because it hangs each slice's current
on one node. Power is 457.4 mW: 372.5 mW in the four slices at their
own run's 93.11 mW, 23.3 mW in the staging memories (7.3 mW of Liberty
power and 8 mW added to each) and 61.6 mW in the top's cells.

3. Own checks and netlist simulations
=====================================

The project's own checks ran on top_final_21e with slice_final_10
(``make own-checks`` targets, two threads each), the drop checks on
sign-off's power of this run.

.. table:: Own checks on top_final_21e and slice_final_10

   ========================  =======  ==========================================
   Check                     Verdict  Figure
   ========================  =======  ==========================================
   Flat timing, SS           PASS     setup +11.7 ps, hold +10.9 ps, no failing
                                      endpoint (top_final_21: setup -3.7 ps on
                                      4 endpoints)
   Flat timing, FF           PASS     setup +145.6 ps, hold +6.6 ps
   Flat skew, SS             FAIL     136.6 ps over 35,094 registers against
                                      100 ps: late arrivals 512.9 ps
                                      (``u_slice_2``) to 649.5 ps (the gather's
                                      halo entries)
   Flat skew, FF             PASS     80.7 ps
   Channels                  PASS     11.88 um and 12.00 um, at most 12.0 um
   SLVT share                PASS     top 2.06%, slice 0.91%, total 1.33%
   Slice utilization         PASS     56.6%, target 54% (-2/+6 points)
   Top drop, split pins      FAIL     VDD 2.313% at ``u_slice_0``'s north-east
                                      corner, VSS 2.141% at ``u_slice_3``'s
                                      south-east corner at 457.4 mW, against
                                      1.6%
   Clock-tree cell drop      FAIL     slice 0.551% (VDD) and 0.506% (VSS)
                                      against 0.5%; top VDD 1.091% (met), VSS
                                      1.172% at ``clock_balance_buffer_16632197``
                                      against 1.1%; flat 2.864% and 2.646%
                                      against 1.6%
   ========================  =======  ==========================================

The spread through the hierarchy is set by ``u_slice_2``'s registers and
the gather's halo entries, which the ECO does not touch. The drop
figures equal top_final_21's: the ECO changes no supply wire, and
sign-off's power reads 457.4 mW as it did there.

The netlist simulations (``make sim-checks``) pass on the final netlists
of slice_final_10 and top_final_21e: the eight chains of each level
shift the pattern uninverted at the scan map's lengths (5,240 scan
flip-flops in the slice, 35,139 at the top, 22 flip-flops without scan
at the top); March C- is done after 2,564 cycles on all 34 memories
with no flag, and a stuck cell in each is flagged at its own memory;
and the 15 control outputs are known after reset in the zero-data and
unknown-data runs.

4. Hand-off
===========

``make handoff SLICE_RUN=slice_final_10 TOP_RUN=top_final_21e`` wrote
both levels' views, 27 files in the manifest, from the slice's
``6_final`` and the top's ``6_1_eco`` databases, and read each mode's
SDC back in OpenSTA at SS, TT and FF.

.. code-block:: text

   PASS gre_top    func        SS  setup WNS   7.6 ps  hold WNS 10.9 ps
   PASS gre_top    func        TT  setup WNS 103.2 ps  hold WNS 13.0 ps
   PASS gre_top    func        FF  setup WNS 146.7 ps  hold WNS  8.5 ps
   FAIL gre_top    scan_shift  SS  setup WNS 179.1 ps  hold WNS 30.0 ps; 13364 unconstrained endpoints
   PASS gre_top    mbist       SS  setup WNS   7.6 ps  hold WNS 10.9 ps
   PASS gre_slice  func        SS  setup WNS   3.3 ps  hold WNS 24.5 ps
   PASS gre_slice  func        FF  setup WNS 139.1 ps  hold WNS  8.5 ps
   FAIL gre_slice  scan_shift  SS  setup WNS 3612.5 ps hold WNS 32.9 ps; 5410 unconstrained endpoints

The scan_shift read-backs fail at every corner of both levels, as in
every earlier set: OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1. The make target ends with an error on
them, and the miss stays listed.

5. Not done and known weaknesses
================================

- The final stage (``flow/final.tcl``) and the ECO rounds
  (``flow/eco.tcl``) read the SDC before the extracted parasitics, so
  their port budgets count from another reference register than
  sign-off's (26 ps of setup on top_final_21). A change of either script
  rebuilds the final stage of both levels, the signed-off slice's
  included, so it waits for the next build of the layouts.
- The ECO rounds' hold repair can still put a hold cell at the far end
  of a long input wire (``place_hold_cells_at_loads``); the ECO stage
  mends the one case of this layout with a repeater.
- ``flow/final_eco.tcl`` repeats a dozen lines of ``repeat_slew_nets``
  (``flow/eco.tcl``) in its repeater placement, and the filler list and
  view writing of ``flow/final.tcl``. They go into shared procedures at
  the next change of those scripts, for the reason of the first item.
- The layout pictures in ``runs/`` are of top_final_21 and were not
  drawn again: the ECO adds two repeaters and routes 10 nets again.
- The top is not signed off: when this commit was made the whole run had judged 25 checks, 20 of them passed, and clocks, routing, sdc, constrained, exceptions, levels, goals, faults, record were still running. Its slack and electrical checks fail on one item alone: the pending rows of the setup and slew misses of top_final_21, which this run was started with and which it finds nothing under. Those rows are removed from ``signoff/pending``, and a run of slack, electrical, clocks and routing alone against the new file had not ended at this commit.
- Open design items, each with its figure in ``signoff/pending``: the
  top's drop at the slice pins, the clock-tree cell drop and the flat
  skew at SS. Release 1.0 is not made.
