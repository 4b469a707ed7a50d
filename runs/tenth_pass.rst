..
   ------------------------------------------------------------------
   tenth_pass.rst  Slice-input slew, sizing-only ECO, clock gates at
   their registers, top_final_14
   ------------------------------------------------------------------

##########################################################################
Tenth pass: slew at the slice inputs, a sizing-only ECO and gated trees
##########################################################################

This record covers the runs after the ninth pass. Figures are at SS
with 5% OCV and the 27 ps setup uncertainty unless a line says
otherwise. Flow stages ran on four threads, detailed routing and the
ECO's route on eight.

1. Slew at the slice inputs
===========================

Flat timing of top_final_12 missed setup by 94.3 ps on a scan link from
slice 2 into slice 1 (``u_slice_1/test_scan_in[5]``, 530 ps of slew at
the slice pin), which the top's sign-off read as met. The slice's timing
views give each input a scalar setup and hold time and no slew limit:

.. code-block:: text

   pin("test_scan_in[7]") {
     direction : input;
     capacitance : 1.0419;
     timing() { related_pin : "core_clk"; timing_type : setup_rising;
       rise_constraint(scalar) { values("-67.09872"); } ...

So the top neither times a slow edge into a slice nor limits it. On
top_final_12's extracted wires at SS, 163 slice inputs were over 320 ps
(worst ``u_slice_3/test_mbist_en`` at 809.5 ps, then
``u_slice_2/test_mbist_en`` at 695.2 ps and ``u_slice_1/config_slice[0]``
at 630.0 ps). OpenSTA refuses ``set_max_transition`` on pins (STA-0100),
so ``constraints/gre_top_common.sdc`` sets the kit's 320 ps on the
design, which holds at every pin, the slice pins included (commit
ca8209a). With it the flow reads 191 pins over the limit on the same
database, 163 of them slice inputs. The repair at global route and
sign-off's electrical check now see them.

2. A sizing-only ECO round
==========================

The ninth pass showed that a round on extracted wires loses setup on
the nets that it makes. ``flow/eco.tcl`` now has two restricted modes
(commits ca8209a and 32d0397):

- ``ECO_SETUP_REPAIR=size`` runs setup repair with
  ``-skip_buffering -skip_gate_cloning -skip_buffer_removal``, so that
  only sizing and Vt swaps remain;
- ``ECO_DESIGN_REPAIR=size`` steps up the drivers of nets over their
  slew limit one drive strength a pass (three passes), since
  ``repair_design`` with every buffer barred stops with RSZ-0022 (no
  buffers found); ``none`` leaves design repair out.

Hold repair is unchanged: its delay cells sit at the endpoints on short
new nets.

A trial on a copy of top_final_12's routed database (``top_final_12_eco_size``,
setup sizing, no design repair, one round, four threads) read:

.. code-block:: text

   5_3_eco_round1_before:   setup WNS -18.2 ps, TNS -77.5 ps, 13 endpoints, hold WNS -7.2 ps, 8 endpoints
   5_3_eco_round1_repaired: setup WNS 11.0 ps, TNS 0.0 ps, 0 endpoints, hold WNS 10.2 ps, 0 endpoints
   round 1: 67 cells added, 59 resized, 0 removed
   round 1: 126 cells placed anew, 611 nets changed, 338 wires destroyed
   detailed route: 1,388 -> 36 -> 25 -> 7 -> 7 violations, 2,962 s, 19.7 GB
   5_3_eco: setup WNS -8.9 ps, TNS -10.2 ps, 2 endpoints, hold WNS 8.3 ps, 0 endpoints

The two endpoints left are ``u_ingress/g_write[3].data_q[149]`` and
``[115]`` behind ``u_net_port/main_valid``, whose launch clock arrives
568.2 ps and capture clock 474.4 ps after the edge. The estimate after
repair was 19.9 ps better than the extraction after the reroute. The
detailed route of the round took 49 minutes, against 71 for the whole
top, so a round costs about an hour at the top. The upsizing alone,
tried on the same extracted wires in a session of its own, took the
pins over the limit from 191 to 86 in 355 steps with the worst slack
unchanged. The 86 left are long wires that need repeaters.

3. Clock gates at their registers
=================================

top_place_13 (ninth pass section 4) missed hold at global route by
88.7 ps at FF on 200 endpoints of ``u_gather/u_z_hold``. The gate of that
queue stood east of the even staging memory and its 256 registers west
of it, so the tree builder started the gated tree at the memory's east
face. The first branch ``clknet_1_0__leaf_u_gather/u_z_hold/entry_clock``
ran from (125.8, 120.7) um south round the memory to leaves at x 62 to
76 um (49.4 fF on global-route wires), and its leaf
``clkbuf_leaf_7_u_gather/u_z_hold/entry_clock`` arrived 134.5 ps after
its driver. The placer leaves every gate beside its enable logic: in
top_place_13's placement the gather's entry gates stood 84 to 92 um from
the middle of their registers and the ingress write gates 169 and
192 um.

``flow/cts.tcl`` now moves a clock gate that stands further than
``CTS_GATE_MOVE_UM`` from the middle of its registers there before the
tree is built (commit ca1cfc8). It was set to 40 um for top_final_14
and is off by default since that run's sign-off (section 7).
On top_place_13's placement it moved 37 gates. Both trials ran the same
clock tree stage and a global route without repair:

.. table:: Clock gates moved, top_place_13's placement, global-route wires

   ==========================  =====================  =====================
   Figure                      Gates where placed     Gates moved (40 um)
   ==========================  =====================  =====================
   Tree stage, setup           -24.0 ps               -22.2 ps
   Global route, setup         -75.2 ps               -81.0 ps
   Global route, TNS           -6,141.7 ps            -9,993.3 ps
   Hold at FF                  -88.7 ps               -47.8 ps
   Hold endpoints              1,045                  378
   ==========================  =====================  =====================

The worst hold class with the gates moved is one ingress write register
(-47.8 ps), and the z_hold queue reads -27.7 ps. The worst setup classes
moved to ``beat_high_q`` into the pencil output (-81.0 ps) and the
clock-gate enable of ``u_pot_port/u_main_gate`` behind
``u_net_port/main_valid`` (-62.1 ps, -58.9 ps with the gates where
placed).

4. top_final_14
===============

top_final_14 is branch f9 (RTL of commit 40fb549 with the slot read
pointer's low bits in four copies, the M7 strap pair in the staging
channel of the ninth pass section 4, and the slice-input slew limit)
built from top_place_13's placement, with the clock gates moved
(section 3) and the repair at global route at margins of 40 ps for
setup and 15 ps for hold (commit 7c4cd6e). The hold margin of 25 ps of
top_final_13 had put 11,148 endpoints under it. It has no ECO round
(``TOP_ECO_ROUNDS=0``).

.. code-block:: text

   4_cts:   WNS -22.2 ps, 37 clock gates moved
   5_1_grt: WNS -81.0 ps, TNS -9,993.3 ps, 0 overflow
            2 clock relays (APB register leaves 93.6 and 145.9 um from their drivers)
            0 output buffers (placement's repair had put a buffer on each test_scan_out)
            repair_design: 479 slew violations, 107 resized, 643 buffers in 396 nets
            setup repair: -81.0 -> -32.8 ps (1,028 resized, 798 of them Vt swaps, 12 buffers, 7 clones)
            hold repair: 1,745 endpoints under the margin, -47.8 -> +15.0 ps, 1,880 hold buffers
   5_1_grt_repaired: WNS -2.7 ps, TNS -2.7 ps, hold +12.8 ps (after the changed nets' reroute)
   5_2_route: 19,388 -> 2,108 -> 979 -> 20 -> 5 violations, 3,707 s, 16.8 GB
   5_3_eco (extraction only): setup WNS -0.3 ps, 1 endpoint, hold WNS -19.4 ps, 106 endpoints,
            17 pins over the slew limit (worst test_scan_out[5], 758.2 ps)

The global-route stage took 40 minutes, its hold repair 20 of them. The
hold misses on the extracted wires are the ingress write registers of
``g_write[2]``, whose clock arrives 386.5 ps after the edge at FF against
251.3 ps at the launching ``u_spr_port/main_word`` registers. That gate
was moved 169 um to its registers. The estimate after repair was
34.4 ps better than the extraction for hold (+15.0 against -19.4 ps) and
2.4 ps worse for setup.

5. An ECO round on top_final_14
===============================

The default round of section 2 ran on a copy of top_final_14's routed
database, on four threads, beside top_final_14's sign-off:

.. code-block:: text

   5_3_eco_round1_before:   setup WNS -0.3 ps, 1 endpoint, hold WNS -19.4 ps, 106 endpoints
   5_3_eco_round1_repaired: setup WNS 3.5 ps, 0 endpoints, hold WNS 10.1 ps, 0 endpoints
   round 1: 289 cells added, 104 resized, 0 removed
   round 1: 393 cells placed anew, 1,720 nets changed, 1,050 wires destroyed

Its detailed route held 18.7 GB and had 1,971 violations after its
first pass when it was stopped, 34 minutes in, because the sign-off
beside it needed the memory. It ran again with the short's two nets
rerouted as well (section 7, 1,721 nets changed) and was stopped by a
watch on the free memory at 08:29, with 4 GB left, after its first
pass (1,970 violations). A third run, after the sign-off, ended:

.. code-block:: text

   detailed route: 1,970 -> 134 -> 84 -> 4 -> 4 violations, 3,559 s for the stage, 21.5 GB
   5_3_eco: setup WNS 3.6 ps, TNS 0.0 ps, 0 endpoints, hold WNS 9.1 ps, 0 endpoints
   5_3_eco: 17 max slew violations, worst slack -437.7 ps

The short is gone, and the four violations left are the two spacing
markers at the notch edge, each counted twice. Setup and hold are met
on the extracted wires in the flow's view, and the slew pins are those
of section 7, which this round does not repair. The round was not taken
to a final stage or through sign-off.

6. Net names in the netlist
===========================

The first sign-off run of top_final_14 stopped in ``rtl``,
``structure``, ``crossings`` and ``equiv``:

.. code-block:: text

   final.v:89345: ERROR: Cannot add cell `\test_scan_en_tree_0_10030342' because a
   signal with the same name was already created at final.v:63909.7-63909.35!

``insert_buffer`` appends its own counter to the cell name and to the
net name that it is given, and the scan-enable tree of
``flow/place.tcl`` gives both the same stem, so a buffer and its output
net can end with one name. Verilog keeps cells and nets in one name
space. ``flow/final.tcl`` now renames such a net with a ``_net0``
suffix before the views are written (commit 1e31def). In top_final_14 it
renamed 1,172 nets, all of them scan-enable tree nets.

7. Sign-off of top_final_14
===========================

``signoff run signoff/gre_top.toml -j 10 --record`` ran on top_final_14
with every check (108 minutes). It ended SIGNOFF FAIL with
23 checks passed:

.. code-block:: text

   SIGNOFF FAIL gre_top (not signed off): 23 passed; failed: lvs, clocks, levels;
                open: routing, ir, slack, electrical
   FAIL  lvs       1 shorts: u_ingress/_2692_ to u_ingress/spr_data[61]
   FAIL  clocks    port_skew/func/SS/core_clk: 64.4 ps (at most 45.5); slew/func/TT: 196.6 ps (at most 60)
   FAIL  levels    gre_slice: build/signoff/gre_slice/report.json says PASS, but changed since: rtl/gre_gather.sv
   OPEN  routing   Metal_Spacing/M4 1, Metal_Spacing/M7 1, Short/M2 1
   OPEN  ir        drop/VDD 5.80%, drop/VSS 6.16% at u_slice_3
   OPEN  slack     setup/func/SS -0.3 ps (1 endpoint); hold/func/FF -19.4 ps (159 endpoints)
   OPEN  electrical slew/func/SS: 17 pins over, worst test_scan_out[5] 758.2 ps

Against top_final_12's sign-off (ninth pass section 8):

.. table:: Top sign-off figures, top_final_12 and top_final_14

   ==========================  =========================  ===========================
   Figure                      top_final_12               top_final_14
   ==========================  =========================  ===========================
   Setup at SS                 -18.2 ps, 13 endpoints     -0.3 ps, 1 endpoint
   Hold at FF                  -15.0 ps, 14 endpoints     -19.4 ps, 159 endpoints
   Slew pins at SS             20                         17 (slice inputs counted)
   Router markers              7                          2 and 1 short
   LVS                         clean                      1 short
   ir (one node a slice)       5.80%, 6.16%               5.80%, 6.16%
   Split-pin drop (own)        1.951%, 2.595%             1.497%, 1.501%
   ==========================  =========================  ===========================

The setup miss is the clock-gate enable of ``g_slot[7]`` behind
``u_gather/result_valid_q[3]``. The hold misses are the data registers
of ``u_ingress/g_write[2]`` (section 4). Seventeen pins are over the
slew limit at SS: the eight ``test_scan_out`` ports themselves (worst
758.2 ps), which the design-wide limit now covers, slice inputs
(``u_slice_1/config_slice[0]`` 503.3 ps, ``u_slice_3/test_mode``
450.9 ps) and the test enables of the two moved ingress write gates.
Placement's repair had already put a buffer on each ``test_scan_out``
net, so the repair at global route added no output buffer there. The
short is the one that top_final_14's detailed route left, M2 at
(83.87, 88.47) um between ``u_ingress/_2692_`` and
``u_ingress/spr_data[61]``. The ECO round now reroutes the nets of such
a short (commit c9457ed).

``clocks``, which passed on top_final_12, fails: port-register skew is
64.4 ps at SS against 45.5 ps (796 of 3,028 port registers over, the
earliest ``u_ingress/u_spr_port/skid_word[62]`` at 421.1 ps against a
mean of 485.5 ps), 58.8 ps at TT and 55.8 ps at FF, and four APB pins
have 196.6 ps of clock slew at TT (worst
``u_regs/u_apb_reset_sync/stage_second``), where the repair at global
route put two clock relays instead of top_final_12's three. The port
registers behind the moved ingress gates are the ones that left the
window. With the hold at the end no better than top_final_12's and port
and flat skew worse, the gate move is off by default again
(``TOP_CTS_GATE_MOVE_UM``), and stays for trials.

``levels`` fails because the slice's sign-off record (slice_final_8,
run at commit 5193e62) predates the change of ``rtl/gre_gather.sv`` on
this branch (the slot read-pointer copies). The slice's bench runs in
the top's testbench, so its file list (``designs/gre_slice.json``)
holds the gather. The slice's sign-off ran again at commit 25cf69b on
slice_final_8 (``-j 12``, 15 minutes) and ended SIGNOFF PASS with 28
checks passed, so the next top sign-off has a current slice record.

8. The ir check and a hardened block
====================================

The top's ``ir`` reads the same VDD 5.80% and VSS 6.16% in top_final_11,
top_final_12 and top_final_14, although top_final_14 has a new M7 strap
pair in the staging channel and a different placement. Its script
(``ir/VDD.tcl`` in the sign-off folder) sets each instance's power with
``psm::set_inst_power`` and solves the grid with ``analyze_power_grid``.
The voltage file has one row for each slice, on M1 at the slice's
centre, where the slice's abstract has no M1 shape (its supply pins are
22 M6 rectangles for each net):

.. code-block:: text

   Instance,Terminal,Layer,X location,Y location,Voltage
   u_slice_3,VDD,M1,384.7200,57.4230,0.593453
   u_slice_2,VDD,M1,260.4000,57.4230,0.595530
   u_slice_1,VDD,M1,57.2640,279.5370,0.606238
   u_slice_0,VDD,M1,135.0240,403.7370,0.597397

So each slice's whole current enters the grid at one point, and the
figure is the drop of that point's own connection. That model is wrong
for a hardened block, which draws its current through its supply pins
over its whole area. The pending row ``gre_top:ir`` now starts with
'tool:'. ``make own-ir-split`` stands in: it gives each slice pin
rectangle its share of the slice's current and solves the same grid.
On top_final_14 it reads VDD 1.497% and VSS 1.501% against the top's
1.6%, both at ``clkbuf_1_1_0_core_clk`` (126.3, 124.7) um in the staging
channel (``runs/gre_top_ir_split.png``), against 1.951% and 2.595% in
top_final_12 without the strap. ``runs/gre_top_ir.png`` is the ir
check's own map.

9. Own checks and netlist simulations
=====================================

On top_final_14 and slice_final_8:

.. code-block:: text

   FAIL flat timing SS: setup WNS -0.3 ps, TNS -0.3 ps, 1 failing endpoints
   FAIL flat timing FF: hold WNS -19.4 ps, TNS -237.7 ps, 67 failing endpoints
   FAIL clock skew SS: core_clk skew 155.1 ps over 35088 registers, limit 100 ps
   FAIL clock skew FF: core_clk skew 141.1 ps over 35088 registers, limit 100 ps
   PASS slice utilization: 56.7% (6877.2 of 12135.2 um2), target 54% within -2/+6 points
   PASS slice channels: 2 channels, each at most 12.0 um
   PASS SLVT share: gre_top 2.18%, gre_slice 0.66%, top and 4 slices 1.21%, each at most 28.0%
   FAIL clock-tree cell drop: 5 over the limit
        VDD top cells, top run: 9.21 mV, 1.462% at clkbuf_1_1_0_core_clk, limit 1.1%
        VSS top cells, top run: 9.27 mV, 1.471% at clkbuf_1_1_0_core_clk, limit 1.1%
   PASS top drop, split pins: VDD 9.43 mV 1.497%, VSS 9.46 mV 1.501%, each at most 1.6% of 0.63 V
   PASS scan_shift_sim: 8 chains of each level, slice 5239 registers, top 35131 registers
   PASS mbist_sim: March C- passes on 34 macros, and a stuck cell in each is flagged at its memory
   PASS reset_sim: 15 control outputs known after reset in zero_data and unknown_data runs

Flat timing now reads the top's own worst paths: the scan link into
slice 1 of top_final_12 (-94.3 ps) is gone with the slice-input slew
limit. Flat skew rose from 117.8 ps to 155.1 ps: the earliest register
is ``u_ingress/u_spr_port/skid_word[62]`` (452.4 ps late arrival at
SS) and the latest ``u_ingress/g_write[2].data_q[223]`` (607.5 ps),
behind the write gate that moved 169 um. The gated branches are not
balanced against each other, so moving a gate far lengthens its
branch. The top's clock cells gained from the strap (1.921% and 2.563%
in top_final_12). The slice's clock cell reads 0.519% against 0.5%
in its own run, and the flat figures (6.320% and 6.607%) add the ir
check's one-node drop at the slice (section 8).

.. _process-note:

Process note
============

A ``make`` of one stamp of the top, run without the ``-o`` options that
keep the slice's stages, rebuilt the slice's clock tree, global route
and ECO in the shared slice folder (``flow/cts.tcl``, ``grt.tcl`` and
``eco.tcl`` had changed) and then the top's floorplan, before it was
stopped in the top's placement. The slice's routed and final databases,
its GDS and its LEF and Liberty views kept their dates of
slice_final_8, and every top of this pass was built on those views.
The slice's ECO database was rewritten from the same routed database by
the current ``flow/eco.tcl``, whose default round is unchanged, and the
top's floorplan was rewritten by the same script.
