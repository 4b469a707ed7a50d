..
   ------------------------------------------------------------------
   design_review.rst  Review findings against the plan and their tests
   ------------------------------------------------------------------

##############################################
Grid Redistribution Engine: Design Review
##############################################

The plan was reviewed by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the hierarchy and the
corners, the clock and power plans, and the engine's own hazards. Only
faults shown by a failing case are listed. R1 to R12 come from the first
review of the plan and S1 to S6 from a second reading of the plan against
the requirements. Each row names the test or run that covers it. A run
named ``+test=...`` is a run of the top-level testbench
(``doc/verification.rst``).

1. Findings
===========

The findings are listed below with their severity and outcome.

.. table:: Review findings

   ====  ==========================================  ========  ==========================================  ==============================
   ID    Failing case                                Severity  Fix, or reason for none                     Covered by
   ====  ==========================================  ========  ==========================================  ==============================
   R1    Drain only reads and the fill overwrites    Serious   Zeros are written behind the last unfold    ``+test=fold`` (two steps in
         every word, so the next fold into the set             read of each word, and both sets are        one set); gate-level runs
         starts from the old potential. After a                cleared for 128 cycles after every core     from random and all-ones
         reset the banks hold power-up values.                 reset with the inputs not ready.            starts (sign-off gatesim)
   R2    A one-word slice halo port cannot carry a   Serious   The slice sends a group of four words per   ``+test=halo`` at the built
         boundary plane, so unfold would take about            cycle against credits. x and y faces are    depth, and
         1,000 cycles and depend on queue depth.               copied during the unfold reads, z faces in  ``tests/run_halo_depth.sh``
                                                               a second read of the outer plane.           at depths 8 and 24
   R3    A clock buffer in a slice sees the top's    Serious   The clock-tree cell limit is checked flat,  ``make own-clock-drop``
         drop at the slice pins plus its own, which            top drop at the slice pins added to the     (``scripts/clock_cell_drop.py``),
         exceeds 2% at 1.25 times virus power.                 slice drop, with 1.1% and 0.5% targets.     last run on slice_final_4 and
                                                               Open: that run failed (top clock cells      top_final_3
                                                               1.597%, slice clock cells 0.589%).          (``second_pass.rst`` 11); not
                                                                                                           run since, because no later
                                                                                                           top has a sign-off ``ir``
   R4    A staged ghost beat has no room for its     Serious   Ghosts arrive as whole bricks in brick      ``+test=staging``,
         index in a 256-bit word.                              order, staging is a 512-beat FIFO, only     ``+test=virus``
                                                               next-step bricks are staged, and a brick
                                                               for any other step is dropped and counted.
   R5    Slice signal pins on M6 break the slice's   Serious   Slice signal pins are on M5, and M6 holds   ``scripts/check_floorplan.tcl``
         top routing layer and run the wrong way.              only the grid and the supply pins.          on the placed slice
   R6    Requests accepted on credits alone share    Serious   A request is accepted only when its first   ``+test=pencil`` (assertion on
         the banks, and the second first beat                  beat can leave on time and at most seven    every accepted request)
         leaves at edge 11.                                    earlier beats wait.
   R7    Local and ghost beats into one slice        Serious,  None to the datapath. One set folds one     ``+test=fold`` (rates of both
         share its single fold port.                 kept      beat per cycle whatever the channels, and   streams measured)
                                                               a second write channel costs 256 wires per
                                                               far slice. The outcome is specified.
   R8    A registered ready still accepts a beat     Moderate  Reset synchronizers assert asynchronously,  ``+test=core_reset``,
         three cycles into reset, and a gated                  every ready and valid is gated by the       ``+test=apb_reset`` (bench
         register misses a synchronous reset.                  synchronized reset, and the reset opens     assertion on every port)
                                                               every clock gate.
   R9    Eight banks in one row leave 6 um           Serious   Two rows of four banks, each row two        Slice placement and global
         channels for about 220 wires per lane.                mirrored pairs facing a 25 um channel.      route congestion map
   R10   A 111 um elbow holds the staging macros     Serious   Elbow and arm widths of 130 um, the pencil  Top placement, utilization
         and about 7,400 flip-flops at 73% before              output and credit buffer in the south       per region
         repair.                                               strip; synthesis sets the final size.
   R11   A stock M8 and M9 mesh cannot hold the      Moderate  The mesh is sized for the virus power, and  First virus IR at both levels
         top's share at about 25 mA per bump.                  the slice straps for the slice's share.     (not built yet)
   R12   The cell ceilings are twice the planned     Moderate  None to the limits, which are kept. The     Cell counts per level in
         sizes, so an oversized slice passes.                  planned counts stand in the specification   ``runs/`` from every synthesis
                                                               and every synthesis is reported against
                                                               them.
   S1    A next-step brick fills staging, a second   Serious   Bricks of the current step bypass staged    ``+test=staging`` (slow
         one waits at the port, and the missing                beats, and a next-step brick is sent only   neighbour case)
         current-step brick behind it never                    against a credit that is granted when
         arrives, so the fold hangs.                           staging holds no next-step beat.
   S2    An APB reset alone returns the ghost count  Serious   The count crosses by handshake into a core  ``+test=apb_reset``
         to its reset value under a running fold,              copy, each fold captures it at its start,
         and its bits cross separately.                        and an APB reset transfers nothing.
   S3    Potential pencils carry no position, so     Serious   ``fft_pot_axis`` and ``fft_pot_pair`` are   ``+test=mapping`` (fill along
         an FFT engine that returns another axis or            held for the four beats of a pair and       each axis)
         order fills a permuted potential.                     address the writes.
   S4    The virus window averages one slice's       Moderate  The virus run requests the x pairs of the   ``+test=virus`` (each slice's
         128-cycle fold over 512 cycles and                    draining set slice by slice, one edge       window must hold 128 fold
         understates its sustained power.                      behind the local brick, so every slice      and 128 pencil beats), and
                                                               folds and serves pencils at once for 128    the power run of each window,
                                                               cycles. The slice's power is taken over     test plan section 3
                                                               slice 0's window (plan 10.2).
   S5    Staging positions 0 to 255 in one memory    Serious   Even positions in one memory and odd in     ``+test=virus``
         make read and write collide, so ghosts                the other, with a one-beat holding
         move at 4 points per cycle.                           register that separates the pointers.
   S6    The first pencil beat transfers at edge 8   Serious   The request is decoded at the port          ``+test=pencil``
         after the request, against 7.                         straight into the per-slice read commands.
   ====  ==========================================  ========  ==========================================  ==============================

2. Findings of the trial netlist
================================

The synthesis, placement and global route of both levels, and the
mutant step of sign-off, showed the faults below. Each row names the run
record in ``runs/`` that gives the figures.

.. table:: Findings of the trial netlist

   ====  ==========================================  ========  ==========================================  ==============================
   ID    Failing case                                Severity  Fix, or reason for none                     Covered by
   ====  ==========================================  ========  ==========================================  ==============================
   T1    The banks close both horizontal signal      Serious   Closed. The banks stand in columns beside   ``second_pass.rst`` 3 and 6
         layers, so nets between the lane channels             their lane channels, three in each outer    (slice_final_4: no overflow,
         and the strips cannot cross them (12,047              column and one in each inner one, with the  no router violation);
         overflows at global route).                           rows beside them cut.                       ``fifth_pass.rst`` 3
                                                                                                           (slice_final_8: no overflow,
                                                                                                           sign-off routing, LVS and
                                                                                                           DRC pass)
   T2    A late ready input chose the data of the    Serious   The data select depends on registers only,  ``top_first_pass.rst``,
         halo and pencil output selects (-383 ps).             and the ready input enables the load.       bench at both levels
   T3    Handshake outputs were gated through the    Serious   Each pin edge has its own reset             ``top_first_pass.rst``,
         whole core reset tree (-243 ps).                      synchronizer for its gates.                 ``+test=core_reset``
   T4    Each register bit cost four cells (flip-    Moderate  Scan muxes and flip-flops merge into        ``sizes.rst``
         flop, inverter and a scan mux of gates).              SDFHx1 (slice 37,379 to 31,649 cells).
   T5    The scan enable stayed unbuffered under     Serious   Its case analysis is lifted while           ``slice_congestion.rst``
         case analysis, and its slew reached                   ``repair_design`` runs. The result is a
         functional gates (-688 ps).                           buffer chain about 40 deep, not a tree.
   T6    The cell counts exceed the plan at both     Moderate  Open. The function needs every register,    ``sizes.rst``
         levels and the top's ceiling.                         and no depth of the halo queue reaches the
                                                               plan.
   T7    The top missed placed timing by 104 ps on   Serious   Engine qualifiers, the staging read valid,  ``top_first_pass.rst``
         the write channel data select, the staging            and the halo and pencil selects are         (``top_place_5``, +8.1 ps),
         replay loop and the halo output register.             registered from the next state.             bench at both levels
   T8    Registers seen only through scan were not   Moderate  The bench reads and sets them by scan       ``doc/verification.rst``,
         checked, so eight mutants survived.                   rotation. Its scan map follows the chain    mutant step at both levels
                                                               order, so a change of the chains needs a
                                                               new map.
   T9    The top's global route stops at the inner   Serious   The slice's abstract closed M7 above each   ``top_floorplan.rst``,
         corner (GRT-0229), and the far slices'                M6 strap pair (8,434 of 8,514 overflows     ``third_pass.rst``;
         buses crowd M6 and M7 over near slices.               over slice 1). The abstract leaves those    ``fourth_pass.rst`` 3 and 6
                                                               obstructions out, and slice 0 stands at     (top_final_4: 237 overflows,
                                                               the notch with its buses in the notch       324 detailed-route
                                                               strip. Open: the overflow left is at the    violations at the inner
                                                               inner corner, east of the staging           corner); ``fifth_pass.rst``
                                                               memories (see F2, F8).                      (top_place_8: 196)
   ====  ==========================================  ========  ==========================================  ==============================

3. Findings of the floorplan change
===================================

Slice 0 was moved from the far end of the west arm to its north-east
corner against the notch, slice 1 took M7 straps at 10.8 um, the slice's
abstract lost its M6 obstructions over the supply strap pairs, and a
balancing step was added after the top's clock tree. The changed plan
(sections 7.6, 8 and 9) was reviewed against the requirements, with
positions computed from ``flow/floorplan_top.tcl`` and
``flow/floorplan_slice.tcl`` and figures read from
``runs/top_floorplan.rst``, ``signoff/pending`` and the commit of the
balancing step. No flow stage was run for this review.

The cases worked were the seven-cycle pencil bound and the slice-to-gather
hop on slice 0's route, track demand against supply in the strip along the
notch, the 31 um channel, the channel between the elbow and slice 1, the
staging channel and the inner corner, the pin edges and port budgets, the
drop over slice 1, the strip and the staging channel, the clock insertion
and skew between a far slice and the gather, and the frozen outline. The
faults found are listed below.

.. table:: Findings of the floorplan change

   ====  ==========================================  ========  ==========================================  ==============================
   ID    Failing case                                Severity  Fix, or reason for none                     Covered by
   ====  ==========================================  ========  ==========================================  ==============================
   F1    Slice 0 (from y 347.76 um) and slice 1 (to  Serious   Open. Raising slice 1 by 19.44 um (to y     ``make top-check`` with the 12
         y 316.44 um) overlap by 34.56 um in x                 223.56 um) gives 11.88 um between the       um limit restored (not run
         across a 31.32 um channel, against the                slices and 31.32 um above the elbow (F3).   yet)
         specification's limit of 12 um between                Slice 0's former place is the other choice
         slices. Section 10.4 still derives the arm            (F4).
         from 12 um channels and a 20 um north
         strip, and the floorplan check's limit for
         this channel went from 12 to 32 um with
         the move.
   F2    The inner-corner cut of section 8.4 (M3     Serious   Open. The budget needs a cut at y 146 um    Top global route of the new
         46%, M5 53%, M7 55%) lies in the 3.48 um              across the whole strip (x 113.4 to 191.16   floorplan, gcell use over the
         band above the staging memories, whose M3             um), and the strip's buses need a path      memories (not run yet).
         obstruction closes 55.5 um of the 77.76 um            past the memories.                          ``top_floorplan_2`` left 259
         strip just below it. There M3 keeps about                                                         overflows at the corner.
         406 tracks (the 20 um channel, 243 of them
         used at y 146 um, and a 2.2 um margin) for
         the strip's 660 M3 wires. With M5 halved
         over the memories, M3, M5 and M7 give
         about 2,350 tracks for 1,915 wires (81%),
         before the staging logic's own wires.
   F3    The 11.88 um channel between the elbow and  Moderate  Open. At 31.32 um (F1) the same demand      ``make top-global-route``
         slice 1 carries 114, 177 and 136 wires on             would use about 35% of each layer.          (``top_floorplan_2``, 93 to
         M2, M4 and M6 at its east end, 93 to 95%                                                          95%)
         of supply against the 80% target of
         section 8.4. The change keeps its height,
         and the floorplan check holds it at 12 um
         at most.
   F4    Section 8.4 and its figures rest on the M6  Moderate  Open. Sections 8.1, 8.4 and 9 need figures  not run yet
         obstruction over each of the slice's 21               from a global route with the current
         strap pairs, which ``flow/abstract.tcl``              abstract, with both places of slice 0
         no longer writes, so the reason to keep               taken to the same stage.
         buses off the slices has gone. The table
         still shows 196 wires across slice 1,
         where section 9 says that no slice carries
         another's buses. The new floorplan was
         never routed with the new abstract, and
         the old one gave 749 overflows with the
         obstruction taken out
         (``runs/top_floorplan.rst``).
   F5    From ``u_slice_0/result_clear_done`` to     Moderate  Open. No stage fits under the seven-cycle   ``make own-flat-timing`` after
         ``u_gather/classify_enable_q``                        bound, so the capture registers of slice    the top's clock tree on the
         (``top_floorplan_2``, global route, ideal             0's buses must move toward the strip or be  new floorplan (not run yet)
         clocks) the top takes 531.1 ps and 23.9 ps            clocked no earlier than the slice mean.
         of setup, 555.0 ps against its 545 ps
         share of the one-cycle hop of section 4.2.
         Section 7.6 also lets a top register clock
         67 ps ahead of a slice mean (435 against
         502 ps at SS). The +116.1 ps of slack lies
         on the slice's side, which the slice's
         sign-off lets grow to its whole share.
   F6    After the balancing step the clock gates'   Serious   Partly closed. The gates' early CLK pins    Top clock-tree stage,
         CLK pins arrive at 260 to 389 ps and the              come from their own trees under them        ``top_cts_balance_2``, which
         top's registers at 435 to 549 ps (section             (177.4 ps from CLK to the registers in      has no record in ``runs/``;
         7.6, SS), so an enable launched at 549 ps             top_final_7), not from padding; gates       ``fifth_pass.rst`` section 8
         into a gate clocked at 260 ps loses 289 ps            split by location to 32 registers gained    (enables -205.3 ps);
         of the 909 ps cycle. The commit of the                only 39.5 ps (sixth pass). Commit 9be284c   ``sixth_pass.rst`` section 2
         step (4d44cae) records setup WNS falling              takes the ports out of the gate enables     (split-gate experiment);
         from -235 to -574 ps, with the worst at               (input skid entries' gates follow the       ``seventh_pass.rst`` sections
         clock-gate enables, and hold from +6.6 to             registered ready; output registers hold     3 and 5 (top_final_9,
         -16.2 ps. Section 7.6 budgets neither the             through their data input), and 0c04e39      top_place_10)
         gates nor these misses.                               makes the brick and halo outputs two-entry
                                                               queues whose read pointer alone follows
                                                               the ready. At global route no path from a
                                                               ready input fails any more (top_place_10,
                                                               against -152.8 ps from net_halo_ready in
                                                               top_final_9). Open: the slice write gates,
                                                               enabled by the ingress arbitration about
                                                               ten gates deep, lost 310 ps to their early
                                                               clock pins in top_place_10 (-150.9 ps at
                                                               global route); the read pointers' fanout
                                                               to the output multiplexers (-51.9 ps); the
                                                               chain ends at the gather (-76.3 ps at
                                                               test_scan_out).
   F7    The balancing step pads only a branch that  Moderate  Open. The slice feeds need a finer step     ``make own-skew`` on the new
         is at least one 35 ps stage early, so                 than 35 ps, or section 7.6 a budget that    floorplan (not run yet)
         slice means may stay up to 35 ps apart,               the step can meet.
         against the 20 ps budgets of section 7.6
         for their spread and for slice mean
         against top mean. The 18 ps (SS) and 20 ps
         (FF) as built are from the placement of
         ``top_final_3``, with slice 0's clock pin
         301 um (Manhattan) from the clock port. It
         is now 399 um away, near slice 3's 414 um,
         against slice 1's 177 um.
   F8    Section 9 leaves the staging channel        Serious   Open.                                       ``make own-ir-split`` and
         without M7 straps. With the slice pins                                                            sign-off ``ir`` on the new
         split, ``top_final_3`` peaked at VDD                                                              floorplan (not run yet)
         1.631% at a clock buffer in that channel,
         against the top's 1.6% per rail and 1.1%
         at clock-tree cells (section 10.2). A
         strap pair there (about 26 M7 tracks)
         would take the channel's M7 from 76% (223
         of 293) to 84%, and the change brings
         slice 0's buses onto this corner (F2).
   ====  ==========================================  ========  ==========================================  ==============================

4. Findings of the staging-memory move
======================================

The staging memories were moved from 3.24 um to about 15.3 um from the
inner corner (plan section 8.1) after the top's global route overflowed
east of the odd memory. The requirements and the changed plan were read
again for this move, with cases worked on fit, pipelines, clocks, the
power grid and the track budget. Fit, the staging channel, the pipelines,
the clock plan and the grid showed no fault. Two older faults came up
again, the 31 um channel between slices 0 and 1 and the arm sizes of
section 10.4, which F1 already lists. The new faults are listed below.

.. table:: Findings of the staging-memory move

   ====  ==========================================  ========  ==========================================  ==============================
   ID    Failing case                                Severity  Fix, or reason for none                     Covered by
   ====  ==========================================  ========  ==========================================  ==============================
   C1    The track budget of section 8.4 has no      Serious   Measured, open against the target. The      Plan section 8.4, second
         row for the memories' east and north                  cuts at the faces and in both channels      table (``top_final_7``, global
         faces, and its inner-corner rows are from             (plan section 8.4) have no overflow. The    route after the tree,
         the old positions. The north channel                  north channel runs at 87% on M4 and 86%     ``scripts/track_budget.tcl``);
         (15.36 um) offers about 156 M2 and 238 M4             on M6, the staging channel's mouth and the  detailed route of
         tracks against the 537 M2 and M4 wires                east channel's north end at 86 to 93% on    ``top_final_7``
         that the south strip brings to the corner.            M3 and M5, against 80%. Detailed route of   (``sixth_pass.rst``)
                                                               ``top_final_7`` left no violation there.
   C2    The west memory now lies under 21.87 um     Moderate  Measured. Under slice 1's port edge over    Plan section 8.4, second
         of slice 1's port edge (x 90.45 to 112.32             the even memory (x 90.45 to 102.45 um) M5   table
         um) instead of 9.87 um, which takes about             runs at 79% and M7 at 11%, within the
         396 M3 and M5 tracks from wires that come             target.
         down from slice 1.
   C3    The plan gave one distance (15.24 um) and   Moderate  Fixed. The plan gives 15.24 um west,        Plan section 8.1
         a 20 um channel, while the positions are              15.36 um south and a channel of 20.05 um.
         15.24 um west, 15.36 um south and 20.05
         um apart.
   ====  ==========================================  ========  ==========================================  ==============================

5. Findings of the credit, reset and test changes
=================================================

The credit rule of interface 3.3, the APB reset of interface 5.2, the
CONFIG.GATES_OPEN control of interface 6 and the registered BIST enable
were read against the RTL and the constraints, with cases worked cycle by
cycle and some simulated on the bench. The credit rule held with its
brick from six edges before to four after a fold start, with
GHOST_BRICKS 0, 1 and more, two next-step bricks, a brick across a fold
start and a core reset. The APB reset held at power-up in either order,
alone, and during a core reset. The faults found are listed below.

.. table:: Findings of the credit, reset and test changes

   ====  ==========================================  ========  ==========================================  ==============================
   ID    Failing case                                Severity  Fix, or reason for none                     Covered by
   ====  ==========================================  ========  ==========================================  ==============================
   G1    With GATES_OPEN at 1 the port registers     Moderate  Stated in interface 6: with the gates open  ``+test=virus`` (every beat
         load from the pins in every cycle. A                  a beat's fields are taken from the pins     carries its fields, all
         sender that drives ``net_ghost_step`` on              when the engine takes it, and a brick       ready high)
         the first beat alone had its credited                 whose beats do not all carry them has no
         brick judged on a later beat's step,                  defined outcome. GATES_OPEN serves power
         discarded, and fold 11 waited for good.               measurement only.
   G2    A core reset sends CONFIG to the core       Moderate  Stated in interface 6: CONFIG is written    ``+test=virus`` (writes 0x01,
         again, so GATES_OPEN came back after the              with GATES_OPEN 0 and taken before the      waits for CONFIG_PENDING 0,
         reset that was to end the measurement.                core reset that returns to operation.       resets the core and checks
                                                                                                           a full step)
   G3    The scan_shift mode left hold timed from    Moderate  Fixed. The hold exception of the other      Sign-off ``slack`` in
         ``config_transfer`` into the new                      transfer registers covers                   scan_shift
         ``config_gates_open``, the path that                  ``config_gates_open`` too.
         failed by 237.6 ps for GHOST_BRICKS in
         top_final_9.
   G4    Chain 0 gained three places and chains 6    Minor     Fixed in the bench's scan map.              ``+test=scan``
         and 7 one each, which the bench's scan
         map did not show.
   ====  ==========================================  ========  ==========================================  ==============================
