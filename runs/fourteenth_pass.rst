..
   ------------------------------------------------------------------
   fourteenth_pass.rst  Credit, APB reset, virus and BIST enable;
   slice_final_9 and slice_final_10
   ------------------------------------------------------------------

##########################################################################
Fourteenth pass: credit, APB reset, virus, BIST enable, slice_final_10
##########################################################################

This record covers the RTL, bench and constraint changes after the
thirteenth pass and the slice built on them. The machine had been
replaced, so every build started empty. Figures are at SS with 5% OCV
and the 27 ps setup uncertainty unless a line says otherwise. Flow
stages ran on four threads and the slice's detailed route on eight.

1. Design changes
=================

Four faults were mended in one change, each with a bench test that
fails on the design before it and passes after it. The lines below are
the first failures of the bench on the old design
(``signoff run --only design,bench``).

.. table:: Faults and their tests

   =====================  ==========================================  ====================================================
   Fault                  Mend                                        Bench on the old design
   =====================  ==========================================  ====================================================
   A credited brick       Every fold start grants one credit, which   ``+test=staging``: timed out waiting for credit
   judged after a fold    admits one brick of the next step, staged   pulse 1; every run: the ready of the local port
   start kept its credit  or added, and lapses at the next fold       rose for a new fold without a credit pulse
   outstanding for good   start (``rtl/gre_ingress.sv``, interface
                          3.3 and 4.2)
   STATUS read 0x200 and  The core-reset synchronizer and the         ``+test=apb_reset``: read 1 of 0x008 after an APB
   the counters 0 after   snapshot copy are kept through an APB       reset of 2 cycles gives 0x200, expected 0x004;
   an APB reset alone     reset (``rtl/gre_regs.sv``, interface 5.2)  ``+test=mbist``: 0x200, expected 0xC04
   No clock gate open in  CONFIG.GATES_OPEN holds every gate open     ``+test=virus``: CONFIG with GATES_OPEN reads
   the virus, staging     while traffic runs (interface 6); the       0x01, expected 0x21
   idle for 137 of its    virus replays a staged brick through the
   512 cycles             window while the next is written
   ``test_mbist_en``      Registered once at the top and once in      ``+test=mbist``: 0 local beats transferred at the
   untimed                each slice, and timed as data in the        first edge with the enable at 1, expected 1;
                          ``mbist`` mode and in the flow              ``+test=scan``: chain lengths
   =====================  ==========================================  ====================================================

The bench passes every run at both levels (16 and 15 items). The top's
mutants were all caught (30 of 30, and 20 of 20 in control logic), and
so were the slice's (2 of 2 items). Coverage passes at both levels.
The virus run now reads 8.000 ghost and 7.922 pencil points per cycle
over the 512 cycles after credit pulse 1 (the first pencil beat comes
six edges into the window), against 7.9. The bench sees from the ports
that a staged beat is transferred at every edge of the window and
every staged beat before its replay; it cannot see the memories' chip
selects. A probe outside the bench saw both staging memories selected
in all 512 cycles of the window. The BIST takes 2,564 cycles, one more
than before.

A review of the changes found the four faults G1 to G4 of
``doc/design_review.rst`` section 5. Two are stated limits of
GATES_OPEN in interface 6 (a beat's fields are taken from the pins
while the gates are open, and CONFIG must be written with GATES_OPEN 0
before the core reset that returns to operation). The scan-shift hold
exception now covers ``config_gates_open``.

The top's test_mode port still drives port gating and scan-out
masking, and ``test_mode`` OR the core's GATES_OPEN drives every clock
gate's test enable, in the top and through each slice's ``test_mode``
pin. The slice's constraints therefore leave ``test_mode`` free
outside scan shift, so that its path to the gates is timed.

2. slice_final_9
================

The slice was built at commit 85c71d5 and its ECO at b3f202c. Synthesis
gave 30,767 cells. Detailed route took 1,427 s.

The ECO's first round repaired setup to +10.5 ps on its estimate, and
the routed result was -68.0 ps on ``write_index[1]`` to
``u_transpose/read_address[29]``: a hold cell (HB4xp67) that the round
had put on the input path, behind a BUFx2 with 128 ps of slew, took
184.9 ps. The round sizes its hold cells on nets that have no
parasitics yet (EST-0027). A second round with the full repair stopped
with RSZ-0074 on the first round's stale guides, so a later round now
repairs by sizing alone. That round took -68.0 ps to +10.0 ps on its
estimate and +2.0 ps routed (hold +8.4 ps, flow extraction).

Sign-off (``--record``, 27 checks passed) failed ``slack`` alone, by
1.0 ps on two endpoints at SS in func and mbist (``read_axis[1]`` to
``u_transpose/read_address[47]``), with hold +9.3 ps. Its power and
drop are the first at the new virus:

.. table:: Slice power and drop at the virus

   =================  ==========================  ==========================
   Figure             slice_final_8, old virus    slice_final_9, new virus
   =================  ==========================  ==========================
   Power              82.0 mW                     93.1 mW (clock 6.0 mW)
   Drop, VDD          0.519%                      0.551% (3.47 mV)
   Drop, VSS          0.551%                      0.551% (3.47 mV)
   At 1.25 times      0.689%                      0.689%
   =================  ==========================  ==========================

The slice's limit is 0.8%.

3. slice_final_10
=================

The slice's ECO now repairs setup to 20 ps. Its first round again read
-64.8 ps routed after +19.2 ps estimated, and its second +20.3 ps
estimated and +1.8 ps routed. Each reroute takes more than the margin
on the input paths from ``read_index`` and ``read_axis`` to
``u_transpose/read_address``, which are short of setup and of hold at
once (input delay 545 ps against the mean clock arrival, and 0 for
hold against a capture clock about 80 ps later).

The final stage therefore swaps threshold flavours on the ECO's
extraction, since the three flavours of a cell have the same pins, and
routes the swapped cells' nets again. Three attempts led there. The
first stopped with a segmentation fault in the global router's
callback on swapMaster, until the incremental global route was started.
The second swapped cells on the input paths and left hold at -30.2 ps
(``write_index[5]``), so cells within 25 ps of a hold miss keep their
flavour (8,711 cells). The third left 65 nets without wires, which
sign-off found as opens, because the resizer takes the wires off the
nets of a swapped cell. Those nets are now routed again.

.. table:: slice_final_10 on the flow's extraction

   ========================  ==========  ========
   Stage                     Setup       Hold
   ========================  ==========  ========
   ECO, routed               +1.8 ps     +7.6 ps
   Threshold swaps (22)      +6.6 ps     +7.5 ps
   ========================  ==========  ========

4. The top's drop at the new virus
==================================

The top was placed on this RTL and slice_final_10 (``3_place``). Its
supply wires and pins were removed and the grid was built again by
``flow/pdn_top.tcl`` twice on the same cells: as committed, and with
the bump nets swapped (VDD where the column and row numbers add up to
an odd number). The committed build wrote exactly the committed feed
points. The split check (``scripts/ir_split.tcl``, 20 pieces a strap)
then ran with each slice at its sign-off power of 93.1 mW, the staging
memories at 8 mW each, and the top's cells at an assumed 60 mW shared
by cell area, since the top has no power run at this RTL (top_final_17e
drew about 35 mW in its cells at the old virus). The total was
448.4 mW.

.. table:: Split check at the new virus, placed top (mV, worst piece)

   ==========  ===================================  ===================================
   Net         Bump nets as committed               Bump nets swapped
   ==========  ===================================  ===================================
   VDD         14.57 (2.313%), u_slice_0 at         12.89 (2.045%), u_slice_3 at
               (187.35, 457.74) um                  (431.54, 3.42) um
   VSS         13.54 (2.149%), u_slice_3 at         13.30 (2.112%), u_slice_3 at
               (431.54, 3.81) um                    (381.97, 3.81) um
   Top cells   VSS 12.49 (1.983%) at the die's      VDD 11.67 (1.852%) at the die's
               south-east corner                    south-east corner
   ==========  ===================================  ===================================

Two more grids set the M8 and M9 straps at their 2.0 um maximum width
on a 5.0 um pitch with 0.5 um between a pair (6.0 and 6.25 um pitches
with 1.0 um before), which moves the bump columns to x = 25.13 + 50i.
pdngen refuses wider straps (PDN-0107), and the narrower spacing has
not been through the DRC deck.

.. table:: Split check with denser M8 and M9 straps (worst rail)

   ==========================  =================  =================
   Grid                        VDD                VSS
   ==========================  =================  =================
   Committed                   2.313%             2.149%
   Bump nets swapped           2.045%             2.112%
   Denser straps               2.028%             1.747%
   Denser straps, nets swapped 2.047%             1.950%
   ==========================  =================  =================

Along slice 0's east edge the drop falls to 1.1 mV next to a VDD bump
and rises about 0.25 mV per um from it to 14.6 mV at the corner, so
the drop is the lateral spread from the nearest bump of the net.
The worst pieces of all grids lie at the die's north and south edges,
27 um beyond the outer bump rows (y = 30.58 and 430.58 um), which a
50 um array on this die height cannot move closer. Swapping the bump
nets puts a pad of each net next to one of the two worst corners and
takes the worst rail from 2.313% to 2.112%, and the denser straps
alone take it to 2.028%, still above the top's 1.6%. Neither is in the
flow. The top build that this pass started uses the committed grid,
and a grid that meets 1.6% at this power needs more than either.

5. Not run
==========

The top's build on this RTL and slice_final_10 (``make top-final``,
started in this pass) had reached detailed routing when this record was
written. Its global route had no overflow, and the repair at global
route read setup +0.1 ps and hold +14.2 ps on its estimate (from
-141.4 ps and -53.9 ps after the clock balance; the worst setup
endpoint before repair was slice 3's ``test_mbist_en`` pin, now timed,
at -98.9 ps), with 2,212 cells added (stage 3,661 s). No top
sign-off, own check or netlist simulation has run on this RTL. The
top's power at the new virus is not measured; the figure of 60 mW
above is an assumption.
