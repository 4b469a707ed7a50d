..
   ------------------------------------------------------------------
   handoff.rst  Hand-off views of both levels and their read-back
   ------------------------------------------------------------------

#############################################
Hand-off of slice_final_4 and top_final_3
#############################################

``make handoff SLICE_RUN=slice_final_4 TOP_RUN=top_final_3`` was run on
copies of the final databases of both runs, with four threads and one
session at a time. It wrote the views below into ``build/handoff``, the
manifest ``build/handoff/MANIFEST.txt`` (27 files with size and sha256),
and ``readback.txt`` for each level. The target failed, because the
scan-shift read-back fails at both levels (section 4). The top's sessions
peaked at 4.4 GB.

1. Views
========

Each level's views come from its own final files as follows.

.. table:: Hand-off views

   ==============  ==============================  ==============================================
   View            gre_slice                       gre_top
   ==============  ==============================  ==============================================
   GDS             copy of 6_final.gds             copy of 6_final.gds
   LEF             copy of gre_slice.lef           write_abstract_lef, occupied layers closed,
                                                   metal and via layers only
   Liberty         copies of gre_slice_SS/TT/FF    write_timing_model, one corner a session,
                                                   without the input driving cell
   Netlist         copy of 6_final.v               copy of 6_final.v
   SPEF            6_final.spef, once per corner   6_final.spef, once per corner
   SDC             func, scan_shift, mbist         func, scan_shift, mbist
   ==============  ==============================  ==============================================

The kit has one set of extraction rules (``rcx_patterns.rules``), so the
three SPEF files of a level are the same extraction and the corners share
their RC. The top's SDC sets a driving cell in every mode, so
``flow/handoff.tcl`` holds that one command off while it reads the SDC
for the timing model. The top's LEF closes M1 to M9 over the whole
bounding box, which also covers the cut-out corner of the L outline.

The slice's LEF is the one in ``build/gre_slice``. Sign-off's ``macros``
check on top_final_3 found that the top's layout was made with an earlier
slice LEF that differs on M2 to M5 (``second_pass.rst`` section 9). That
earlier file is not in the build folder, so the hand-off carries the LEF
that sign-off read, not the one that the top was routed on.

2. Stand-alone SDC
==================

Each mode's SDC is written by ``write_sdc`` from a session with the final
database and the SPEF at SS, TT and FF. With all three corners loaded,
``at_mean_arrival`` picks one reference register for each clock that is
near the mean at every corner. The written file keeps that register's
clock pin as ``-reference_pin`` and every other value as a number:
``u_unfold/g_entry[4].data[80]$_DFF_P_/CLK`` for the slice, and
``u_ingress/u_pot_port/skid_word[18]$_DFF_P_/CLK`` (core_clk) and
``u_regs/snapshot_copy[13]$_DFF_P_/CLK`` (apb_clk) for the top. Sign-off
picks its reference register in each corner's own session, so its pin
can differ. Three changes are made to the output of ``write_sdc``:

- ``set_units -time ps -capacitance fF`` is added after
  ``current_design``, since ``write_sdc`` writes no units.
- The bank derate, repeated once for each corner's copy of the macro
  library, is written once.
- A header lists each exception and case analysis that the mode applied,
  with the comment above it in the source SDC as its reason (12 entries
  in the top's func and mbist, 7 in scan shift).

A grep after each session finds no ``source`` and no ``/opt`` path in any
of the six files.

3. Read-back
============

``flow/handoff_check.tcl`` reads each SDC in ``sta`` on the hand-off
netlist and SPEF with the kit's Liberty of the corner, the macros'
typical views and, at the top, the slice's hand-off Liberty. It runs each
SDC command on its own, and fails on a missing or empty file, a command
outside the SDC set, a line that does not parse or errs, any warning
while linking or reading, a loaded net without parasitics, an
unconstrained endpoint or any other check_setup finding. The setup WNS
covers every max check. The worst of the clocks' own path groups is
given in parentheses, since the top's worst max path is the recovery of
``core_rst_n`` under its ``set_max_delay``.

The read-back figures are set beside sign-off's in the following table.
The slice's sign-off figures are from the slice_final_4 sign-off run
(``second_pass.rst`` section 6). The top's are from the top_final_3
sign-off run (``second_pass.rst`` section 9 and ``signoff.csv``), which
gives the worst over the modes and names no mode.

.. table:: Read-back against sign-off, ps

   =========  ==========  ======  =========================  ===========================
   Level      Mode        Corner  Read-back                  Sign-off
   =========  ==========  ======  =========================  ===========================
   gre_slice  func        SS      setup -67.6, hold +25.8    setup -67.6, hold +25.8
   gre_slice  func        TT      setup +82.6, hold +16.9    hold +16.9
   gre_slice  func        FF      setup +138.5, hold +9.9    hold +9.9
   gre_slice  mbist       SS      setup -290.8, hold +25.8   setup -290.8
   gre_slice  mbist       TT      setup -13.1, hold +10.4    setup -13.1
   gre_slice  mbist       FF      setup +138.5, hold -23.0   hold -23.0
   gre_top    func        SS      setup -274.7 (clock        setup -274.7, recovery
                                  groups), -467.2 (all),     -467.1
                                  hold -181.0
   gre_top    func        FF      setup -42.1 (clock         hold -204.5
                                  groups), hold -204.5
   gre_top    scan_shift  SS      hold -260.3 (FAIL)         hold -260.3 (signoff.csv)
   =========  ==========  ======  =========================  ===========================

Every figure that sign-off gives is met to 0.1 ps. The flow's own report
in ``build/gre_top/6_final.log`` (WNS -385.8 ps, TNS -106.1 ns, SS and FF
in one session) was not used for the comparison. The full lines are in
each level's ``readback.txt``.

``tests/cases/handoff_check_bad.sh`` runs the check on the slice's func
SDC at SS. It passed the clean copy and failed each of nine damaged
ones with its own line: a missing SPEF, an empty SPEF, a ``source`` line,
an unknown command, an open brace, a bad option, a port that does not
exist, the output delays removed (543 unconstrained endpoints) and every
tenth SPEF net removed (3,561 loaded nets without parasitics). The first
top read-back stopped on a Tcl error in the check itself, and the make
rule reported each of its nine sessions as FAIL with no verdict.

4. Failures and what was not checked
====================================

The scan-shift read-back fails at both levels, with 6,490 unconstrained
endpoints at the slice and 13,876 at the top. The original SDC, read in
OpenROAD on the final database, gives the same 6,490 at the slice. In
scan shift ``test_scan_en`` holds every ICG's SE at 1, and OpenSTA then
disables the ICG's rising clock arc by constant, so the registers behind
the gates are unclocked. Sign-off times them by its own means. The
hand-off SDC for scan shift is written, but OpenSTA alone does not time
that mode fully.

Not checked:

- The copied GDS, LEF and Liberty are checked only by their hashes in
  the manifest. The top's LEF was not compared with its GDS, and the
  top's Liberty was not compared with flat timing of the top.
- The SDC relies on ``-reference_pin``. Per-corner numeric offsets for a
  tool without that option are not written.
- TT setup of the slice's func and the top's TT figures have no sign-off
  figure to compare with.
- The check's handling of a crashing ``sta`` was seen only through a Tcl
  error, not a signal.

5. Hand-off of slice_final_8 and top_final_12
=============================================

``make handoff SLICE_RUN=slice_final_8 TOP_RUN=top_final_12`` was run at
commit df60165 on the final databases of both runs, beside nothing heavy
(top_final_12's sign-off had ended). It first stopped twice in the top's
SDC writer, and ``flow/handoff.tcl`` was corrected each time:

- The reason of an exception is now the comment above the block of
  commands that holds it. The bound on ``core_rst_n`` sits under the
  comment of its input delays (commit 2c470e8).
- A command whose arguments span lines inside brackets (the scan-shift
  hold false path of commit db5e328) has no file in its frame. Its first
  line is now looked up in the mode's SDC (commit df60165).

The third run wrote every view and manifest entry. The read-backs on the
hand-off netlists and SPEF give, for the top:

.. code-block:: text

   PASS gre_top  func        SS  setup WNS -18.2 ps  TNS -77.5 ps  hold WNS  18.1 ps
   PASS gre_top  func        FF  setup WNS 153.7 ps                hold WNS -15.1 ps
   FAIL gre_top  scan_shift  SS  setup WNS 173.1 ps                hold WNS  36.7 ps; 13876 unconstrained endpoints
   FAIL gre_top  scan_shift  FF  setup WNS 514.5 ps                hold WNS  -6.6 ps; 13876 unconstrained endpoints
   PASS gre_top  mbist       SS  setup WNS -18.2 ps  TNS -77.5 ps  hold WNS  18.1 ps
   PASS gre_top  mbist       FF  setup WNS 153.7 ps                hold WNS -15.1 ps

Func and mbist read back sign-off's setup (-18.2 ps) and hold within
0.1 ps (-15.1 ps against -15.0 ps). Scan shift still fails at both levels
for the reason of section 4: OpenSTA passes no edge through a clock gate
whose test enable is held at 1, so the gated registers are unconstrained
there, and its hold figure (-6.6 ps at FF) is not sign-off's (-15.0 ps).
The target therefore fails, and scan shift stays a listed miss.

6. Hand-off of slice_final_8 and top_final_14
=============================================

``make handoff SLICE_RUN=slice_final_8 TOP_RUN=top_final_14`` ran at
commit c9457ed on the final databases of both runs, beside
top_final_14's sign-off. It wrote every view and manifest entry. The
read-backs give, for the top:

.. code-block:: text

   PASS gre_top  func        SS  setup WNS  -0.3 ps  TNS -0.3 ps  hold WNS   7.0 ps
   PASS gre_top  func        TT  setup WNS 124.3 ps               hold WNS  -0.7 ps
   PASS gre_top  func        FF  setup WNS 175.1 ps               hold WNS -19.4 ps
   FAIL gre_top  scan_shift  SS  setup WNS 176.5 ps               hold WNS  36.1 ps; 13876 unconstrained endpoints
   FAIL gre_top  scan_shift  FF  setup WNS 499.7 ps               hold WNS   8.3 ps; 13876 unconstrained endpoints
   PASS gre_top  mbist       SS  setup WNS  -0.3 ps  TNS -0.3 ps  hold WNS   7.0 ps
   PASS gre_top  mbist       FF  setup WNS 175.1 ps               hold WNS -19.4 ps

Func and mbist read back sign-off's setup (-0.3 ps at SS) and hold at FF
(-19.4 ps). The func hold at TT reads -0.7 ps, which sign-off's slack
check did not list at TT. Scan shift fails as before at both levels
(section 4), and the make target ends with an error on it.

7. Hand-off of slice_final_8 and top_final_17
=============================================

``make handoff SLICE_RUN=slice_final_8 TOP_RUN=top_final_17`` ran in the
worktree at commit 6d3a87c on the final databases of both runs, after
top_final_17's sign-off. It wrote every view and manifest entry, and the
slice's LEF in the set is the one that the top was built and signed off
on (same SHA-256). The read-backs give, for the top:

.. code-block:: text

   PASS gre_top  func        SS  setup WNS   2.6 ps  TNS 0.0 ps  hold WNS  16.6 ps
   PASS gre_top  func        TT  setup WNS  96.2 ps              hold WNS  14.1 ps
   PASS gre_top  func        FF  setup WNS 145.4 ps              hold WNS   4.3 ps
   FAIL gre_top  scan_shift  SS  setup WNS 182.7 ps              hold WNS  29.2 ps; 13876 unconstrained endpoints
   FAIL gre_top  scan_shift  FF  setup WNS 505.9 ps              hold WNS   7.7 ps; 13876 unconstrained endpoints
   PASS gre_top  mbist       SS  setup WNS   7.0 ps  TNS 0.0 ps  hold WNS  16.6 ps
   PASS gre_top  mbist       FF  setup WNS 145.4 ps              hold WNS   4.3 ps

Func and mbist read back sign-off's hold at every corner (+4.3 ps at FF)
and its setup within 0.5 ps (+2.6 ps at SS in func against +2.1 ps).
The slice's read-backs are those of its own set (setup +8.8 ps at SS,
hold +7.8 ps at FF). Scan shift fails as before at both levels
(section 4), and the make target ends with an error on it.
