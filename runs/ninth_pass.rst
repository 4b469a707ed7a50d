..
   ------------------------------------------------------------------
   ninth_pass.rst  Repair on global-route wires, output buffers, clock
   relays, staging-channel strap trial
   ------------------------------------------------------------------

##########################################################################
Ninth pass: repair on global-route wires before detailed routing
##########################################################################

This record covers the runs after the eighth pass. Figures are at SS
with 5% OCV and the 27 ps setup uncertainty unless a line says
otherwise. Flow stages ran on four threads, detailed routing on eight.

1. Why the top's ECO lost setup on the new wires
================================================

The eighth pass's hold-only ECO trial on top_final_11 (eighth pass
section 7) read -50.8 ps of setup after its repair and -184.4 ps on the
extracted wires after the reroute. Its worst paths after the reroute
(``5_3_eco_timing.rpt`` of that trial) run through repeaters that
``repair_design`` had added in the round:

.. code-block:: text

   u_ingress/_5663_/Y (AO21x2)          1.65 fF
   u_ingress/wire34862/Y (BUFx2_L)      49.15 fF   slew 244.2 ps   59.1 ps
   u_ingress/place19597/A (BUFx6f_L)               slew 465.9 ps  148.3 ps wire
   ...
   u_ingress/g_write[3].data_q[150]/D   slack -184.44 ps

The round reads the extracted parasitics, and a net that the repair
makes has none (EST-0027): ``repair_design`` sized ``wire34862`` for a
net of pin loads only, and the router gave it 49 fF. The same happened
in top_final_9's ECO (seventh pass). The repair has to see wires on the
nets that it makes.

2. A round on global-route wires cannot run on the routed database
==================================================================

``flow/eco.tcl`` was given a mode that estimates every net from the
global route (commits 6139a49, 00560ef and b55cc46, taken back in 5193e62). On
top_final_11's routed database it ran three times, and each run stopped
before any repair:

- With the guides that the database keeps, the estimate read setup
  -82.5 ps, hold -19.1 ps and 123 slew pins over the limit, where the
  extraction reads -87.5 ps, -25.2 ps and 291. ``repair_design`` then
  stopped with RSZ-0074 on ``u_gather/net20230`` (a route to one pin of
  two): the kept guides are those of the global route, and nets changed
  after it reach only some of their pins (EST-0026 warnings on about a
  thousand pins, mostly scan-enable tree nets).
- ``global_route`` first, to route those nets anew, took 14 s and read
  the kept guides back; the same stop followed.
- With every net's guides cleared, ``global_route`` routed no net at
  all (``Routed nets: 0`` in a separate session, 12 s): it leaves out
  every net that has detailed wires, and the estimate then stopped with
  EST-0005.

So the repair moves ahead of detailed routing, where every net has its
global route and the incremental router routes each net that the repair
makes or changes. ``flow/eco.tcl`` keeps the extracted wires.

3. top_final_12: repair at global route
=======================================

``flow/grt_repair.tcl`` (commit 5193e62) runs at the end of the top's
global-route stage when ``GRT_REPAIR`` is 1 (``TOP_GRT_REPAIR``, on by
default for the top only). It opens an incremental global route and

- puts an output buffer (``BUFx4f_ASAP7_75t_R``) on each of the eight
  ``test_scan_out`` ports, which the flow's ``buffer_ports`` leaves out
  because the flow SDC's case analysis holds them constant;
- moves each clock buffer whose loads stand on average more than 60 um
  from it halfway towards them and drives the loads from their centroid
  with a second buffer of the same cell (the APB register leaves, whose
  driver ``u_regs/wire32086`` stood 129.5 um from its 14 clock pins);
- runs ``repair_design`` (slew margin 30%), setup repair (margin 15 ps)
  and hold repair (margin 15 ps), with the delay cells barred until the
  hold repair;
- legalizes only the new, resized and moved cells, and routes the
  changed nets globally.

The margins allow for the difference between the global-route estimate
and the extraction on top_final_11 (setup 5.9 ps, hold 6.1 ps, slew pins
123 against 291). ``insert_buffer`` stopped with SIGFPE in the detailed
placer until ``check_placement`` had run in the session, so the stage
calls it first.

top_final_12 is top_final_11's clock-tree database (RTL of bc77922)
taken on from its global route in a checkout of 5193e62, with no ECO
round (``TOP_ECO_ROUNDS=0``). The stage read:

.. code-block:: text

   5_1_grt: WNS -81.6 ps, TNS -9776.6 ps
   8 output buffers inserted
   3 clock relays inserted (u_regs/u_apb_reset_sync/wire32084 85.5 um from 2 loads,
     u_regs/max_length32085 126.0 um from 8, u_regs/wire32086 129.5 um from 14)
   repair_design: 514 slew violations, 156 resized, 525 buffers in 420 nets
   setup repair: 630 endpoints under the margin; WNS -81.6 -> +15.0 ps,
     285 resized (45 up, 240 Vt swaps), 5 pin swaps, no buffer
   hold repair: 1,055 endpoints under the margin; -19.1 -> +15.0 ps, 1,049 hold buffers
   legalization: 1,585 cells added, 397 resized, max displacement 56.9 um
   5_1_grt_repaired: WNS 7.6 ps, TNS 0.0 ps (global-route wires, after the changed nets' reroute)

Setup was repaired by Vt swaps and sizing on the paths of the eighth
pass's classes (write data behind the ingress grants, the slot read
pointer, the pencil output), with no new net on them.

4. Trial top_place_13: an M7 strap pair in the staging channel
==============================================================

The staging channel between the two memories had no M7 strap: a
temporary M7 obstruction kept the core grid's straps out of it for the
gather buses. Without M7 its M6 straps reach M8 only at the channel's
edges, and top_final_11 read its worst drop outside the slices'
terminals there (VDD 1.910% at (141.0, 143.4) um and VSS 2.560% at
(126.3, 128.5) um in sign-off's voltage files, against the top's 1.6%),
with the clock root buffer ``clkbuf_1_1_0_core_clk`` at 1.910% against
1.1% for a clock-tree cell. The channel's north face had 303 M7 tracks
for 227 wires (doc/plan.rst section 8).

On branch f9 (not on main), ``flow/pdn_top.tcl`` splits the obstruction
around the one strap pair of the core's 21.6 um pitch that falls in the
channel, at x 132.68 um, so that pair now runs from y 1.4 to 346.7 um
through the channel. The branch also carries the slot read-pointer
copies of the eighth pass's trial (40fb549), and its global-route stage
has no repair (it was cut before commit 5193e62). top_place_13 ran from
the power grid to global route on four threads, beside top_final_12's
route:

.. code-block:: text

   3_place: WNS +11.8 ps                       (top_final_11: +10.0)
   4_cts:   WNS -24.0 ps, hold +2.5 ps         (+2.1, +3.5)
   5_1_grt: WNS -75.2 ps, TNS -6,141.7 ps, 0 overflow, M7 at 6.35%
            hold -88.7 ps at FF                (-81.6 ps, -19.1 ps, 0 overflow)

The strap costs no overflow. Setup classes at global route (worst path of
each start and end group, ``classes_grt.tcl`` in a session of its own):
``fft_pencil_ready`` into the pencil output entries -72.5 ps (222
endpoints), ``net_ghost_data`` into the net port's main word -71.9 ps
(242), ``halo_select_q`` into the halo output entries -69.4 ps, slice 3's
``result_valid`` into ``beat_high_q`` -69.0 ps, and the ingress grants into
the write registers -53.1 ps; the brick read pointer class is at
-24.0 ps (top_final_11: -81.6 ps). These are the classes that
top_final_12's repair at global route took to +15.0 ps by sizing and Vt
swaps.

The hold miss is new. At FF the path from
``u_gather/result_data_q[967]`` to ``u_gather/u_z_hold/entry[199]`` has
its capture clock at 432.8 ps against a launch at 297.2 ps, where
top_final_11 has 314.2 ps and 310.1 ps. The gated clock's net
``clkbuf_1_0__f_u_gather/u_z_hold/entry_clock`` loads its driver with
49.4 fF on global-route wires (27.4 fF in top_final_11), and the leaf
buffer behind it arrives 134.5 ps after it. At the clock tree the
estimate read +2.5 ps of hold, so the global route lays that clock net
much longer than its Steiner tree. Whether the new strap turns it
aside has not been looked at; that, and the drop that the strap gives,
are for the run that routes the branch.

5. Release bars on the slice
============================

``signoff run signoff/gre_slice.toml --release -j 3`` ran in a checkout
of commit 5193e62 on slice_final_8's layout (the slice's database has not
changed since the eighth pass), beside top_final_12's detailed route, in
26 minutes:

.. code-block:: text

   SIGNOFF PASS gre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.008528 hold_slack_ns=0.007383 power_mw=82.023 synth_cells=30765

Every check passed under the release bars, ``drc`` on 36 of the 144
windows that its sample drew. The top's release run waits for its
sign-off.

6. top_final_12: detailed route and extraction
==============================================

Detailed route took 71 minutes on eight threads (18,157, 1,767, 816, 27
and 9 violations after its five iterations; top_final_11: 2 at its end)
and peaked at 15.9 GB. With no ECO round, the extracted wires read:

.. code-block:: text

   5_3_eco: setup WNS -18.2 ps, TNS -77.5 ps, 13 endpoints, hold WNS -7.2 ps, 8 endpoints
   5_3_eco: 20 max slew violations, worst slack -701.4 ps
            (top_final_11: -87.5 ps, 534 endpoints; -25.2 ps, 217; 291 slew pins)

The worst setup path is the write data behind the ingress grants again
(``u_ingress/g_write[1].data_q[148]``, -18.2 ps), now with the launch on
``u_ingress/u_net_port/main_valid``. Between the repaired global-route
estimate and the extraction, setup moved by 25.8 ps and hold by 15.7 ps,
more than the 5.9 and 6.1 ps that top_final_11 showed before any repair:
the margins of 15 ps did not cover it.

Eight of the 20 slew pins are the new output buffers' inputs (461 to
1,021 ps). The ``test_scan_out`` drivers, the AND gates with
``test_mode``, stand at y 61 to 100 um, 360 to 400 um from their ports at
the north-west corner, and an AND2x2 drives that wire alone. The repair
after the insertion saw no miss, because the flow SDC's case analysis
holds those nets constant. The other twelve are long nets of the gather
(worst 355.9 ps at ``place23847/Y``). Branch f9 puts repeaters at most
100 um apart between such a driver and its output buffer (commit
373a47b).

7. Own checks and netlist simulations of top_final_12
=====================================================

``make own-flat-timing own-skew own-utilization own-channels own-vt`` and
``make sim-checks`` ran on the final netlists and SPEF of top_final_12
and slice_final_8, beside the top's sign-off.

.. table:: Own checks and simulations, top_final_12 with slice_final_8

   =======================  ==========================================  ==========================
   Check                    top_final_12                                top_final_11
   =======================  ==========================================  ==========================
   Flat setup, SS           -94.3 ps, 14 endpoints                      -121.9 ps, 421 endpoints
   Flat hold, FF            -15.5 ps, 50 endpoints                      -29.8 ps, 369 endpoints
   Flat skew, SS and FF     117.8 ps and 100.0 ps over 35,079           117.4 ps and 100.1 ps
                            registers (limit 100 ps)
   Slice utilization        56.7% (target 54%, -2/+6 points), pass      pass
   Channels                 2, each at most 12.0 um, pass               pass
   SLVT share               top 1.26%, slice 0.66%, all 0.88%, pass     top 0.94%, all 0.76%
   Scan shift simulation    8 chains of each level, slice 5,239 and     pass
                            top 35,122 scan registers, pass
   Memory BIST simulation   March C- on 34 macros, a stuck cell flagged pass
                            in each, pass
   Reset simulation         15 control outputs known after reset, pass  pass
   =======================  ==========================================  ==========================

The flat setup miss is a scan link between slices, which the top's own
timing does not see at that size:

.. code-block:: text

   u_slice_2/u_unfold/present[0]/QN -> u_slice_2/output2863 (BUFx2)
   place26704/Y (BUFx3)      51.66 fF   slew 223.7 ps
   u_slice_1/hold4674/A                 slew 529.9 ps  (wire 171.4 ps)
   u_slice_1/hold4674/Y (HB4xp67)                      236.8 ps
   u_slice_1/write_data_q[191]/SI                      slack -94.33 ps

A ``BUFx3`` drives slice 2's scan output across to slice 1, and the
530 ps of slew at slice 1's pin makes the hold cell behind it slow. The
flow's timing of the top, on the slice's Liberty view, did not list this
path among its misses; why the view reads it shorter has not been looked
at. The remaining flat setup misses are the write data of section 6.

8. Sign-off of top_final_12
===========================

``signoff run signoff/gre_top.toml -j 10 --record`` ran in a checkout of
commit 357901b (the flow of 5193e62 with later records), with every
check, ``drc`` among them, while the own checks, the netlist
simulations and the hand-off ran beside it:

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, equiv, rtl, bench (16 of 16), coverage,
         gatesim (24 of 24), mutants, placement, crossings (10 of 10), grid, lvs (7 of 7),
         power, macros (11 of 11), drc, parasitics, corners, exceptions, constrained, sdc
   OPEN  slack 55 of 63: setup func and mbist SS -18.2 ps (u_ingress/u_spr_port/main_valid
         to u_ingress/g_write[1].data_q[148]/D, 13 endpoints), hold FF -15.0 ps and
         TT -2.8 ps in every mode (fft_req_pair[2] to u_gather/read_index_q[16], 14 endpoints)
   OPEN  electrical 10 of 19: 20 slew pins at SS, 8 at TT, 7 at FF (worst 1.021 ns at
         eco_output_buffer_034861/A); port_buffers passes
   OPEN  ir 0 of 2: VDD 5.80%, VSS 6.16% at u_slice_3's terminal
   FAIL  clocks 24 of 25: only the pending row gre_top:clocks, with nothing failing
         under it (clock slew and port skew pass); the row is removed
   OPEN  routing 5 of 11: 7 router markers from the 9 left after five iterations, one each in
         V5 cut spacing, M3 end-of-line keep-out, M2, M3 and M4 spacing (the M4 one the
         clock net clknet_1_1__leaf_u_gather/u_pencil_out/entry_clock at the notch edge, as
         in top_final_11), two M5 spacing markers at the edges of u_slice_2 and u_slice_3
   PASS  levels, goals
   SIGNOFF FAIL gre_top (not signed off): 25 passed; failed: clocks; open: routing, ir,
         slack, electrical

The clock relays closed the APB registers' clock slew (129.8 ps at TT
in top_final_11), and the output buffers closed ``port_buffers``. The
hold miss at FF is an input path (``fft_req_pair[2]``), which the flow's
repair at global route read with 15 ps of margin. ``runs/timing_gre_top.rst``
gives every mode and corner, and ``runs/gre_top_ir.png`` the drop map of
this run (VDD left, VSS right, 0 to 6.156% of 0.63 V).

9. top_final_13 on branch f9, stopped at global route
=====================================================

Branch f9 (commit 373a47b: the strap pair of section 4, the slot
read-pointer copies, repair at global route with margins of 40 ps for
setup and 25 ps for hold, repeaters to the scan output buffers) was taken
on from top_place_13's clock tree beside top_final_12's sign-off. Its
setup repair on global-route wires took -60.4 ps to -1.4 ps (1,267 cells
resized, 976 of them by Vt, 11 buffers, 4 clones). Hold repair then
found 11,148 endpoints under its 25 ps margin, the worst the
``u_z_hold`` path of section 4 at -88.7 ps, and had not finished its
first iteration after 90 minutes. The run was stopped there. The late
gated clock of ``u_z_hold`` on global-route wires has to be found and
fixed before this branch is routed; the hold margin alone turns it into
thousands of delay cells.
