.. ============================================================================
.. README.rst : run log of the layout and sign-off runs
.. ============================================================================

########
Run log
########

1. Runs
=======

The table lists every run that decided something, in order. Slacks are the
worst at the slow corner (SS) for setup and at the fast corner (FF) for hold,
in ps, as the run's own reports give them. Commits name the state of the
inputs that the run read. A run whose record is linked has a page of its own.

=====  ==========  =====  ==============  ======  ========  =====  ========  =====  ==========  ===========================
Run    Commit      Level  Stage reached   WNS     TNS       Hold   Overflow  DRC    Area (um2)  Record
=====  ==========  =====  ==============  ======  ========  =====  ========  =====  ==========  ===========================
S1     c19635f     bank   synthesis       +3      0         n/a    n/a       n/a    7,100       first synthesis, below
S1     c19635f     top    synthesis       +6      0         n/a    n/a       n/a    3,454       first synthesis, below
P1     8832ae0     bank   placement       0       0         n/a    n/a       n/a    7,709       :doc:`p1_top_test_pins`
P1     8832ae0     top    placement       -252.4  -180,533  n/a    n/a       n/a    121,265     :doc:`p1_top_test_pins`
P2     1985771     top    placement       0       0         n/a    n/a       n/a    121,265     :doc:`p1_top_test_pins`
C1     1985771     top    scan shift      n/a     n/a       n/a    n/a       n/a    n/a         :doc:`c1_top_scan_enables`
R1     a718bd8     bank   sign-off        +15.2   0         +4.2   0         0      2,243       :doc:`r1_bank_signoff`
B1     211ac1c     top    testbench       n/a     n/a       n/a    n/a       n/a    n/a         :doc:`b1_bench_bridge`
F1     211ac1c     both   flat timing     -583.6  -7,238    -75.6  n/a       n/a    n/a         :doc:`f1_flat_timing`
R2     b0a32b5     bank   sign-off        +8.6    0         +7.3   0         0      2,264       SIGNOFF PASS, below
R3     effd0b2     top    routed          +2.1    0         +10.7  0         0      6,484       routed top, below
F2     effd0b2     both   flat timing     +4.2    0         +7.6   n/a       n/a    n/a         flat timing, below
R4     effd0b2     top    sign-off        met     0         met    0         n/a    6,484       top sign-off, below
R5     31103b2     top    timing, decks   +5.9    0         +10.2  0         0      6,315       second top layout, below
R6     7deec5d     bank   sign-off        +8.6    0         +7.3   0         0      2,264       SIGNOFF PASS, below
T1     5c0a5ee     top    clock trim      +10.2   0         +11.5  0         0      6,315       :doc:`t1_clock_trim`
F3     5c0a5ee     both   flat timing     +6.2    0         +7.6   n/a       n/a    n/a         :doc:`t1_clock_trim`
R7     5c0a5ee     top    sign-off        -3.9    -11.4     +10.2  0         0      6,315       SIGNOFF FAIL, below
T2     ad2e31d     top    clock trim      +19.9   0         +11.5  0         0      6,317       :doc:`t1_clock_trim`
F4     ad2e31d     both   flat timing     +14.6   0         +7.6   n/a       n/a    n/a         :doc:`t1_clock_trim`
R8     ad2e31d     top    sign-off        +4.8    0         +10.2  0         0      6,317       SIGNOFF PASS, below
E1     ad2e31d     top    equivalence     n/a     n/a       n/a    n/a       n/a    n/a         :doc:`e1_top_equivalence`
H1     ad2e31d     top    hand-off        +14.6   0         +11.5  n/a       n/a    n/a         :doc:`h1_handoff_package`
X1     ad2e31d     both   extraction      +4.7    0         +10.2  n/a       n/a    n/a         :doc:`x1_extraction_correlation`
R9     1f952a8     bank   sign-off        +10.2   0         +6.9   0         0      2,296       SIGNOFF FAIL, :doc:`c2_closure`
R10    55fc010     bank   sign-off        +20.9   0         +6.8   0         0      2,286       SIGNOFF PASS, :doc:`c2_closure`
F5     55fc010     both   flat timing     +9.5    0         +5.7   n/a       n/a    n/a         :doc:`c2_closure`
K1     55fc010     both   clock slew      n/a     n/a       n/a    n/a       n/a    n/a         :doc:`c2_closure`
R11    55fc010     top    sign-off        +9.7    0         +4.8   0         0      6,392       SIGNOFF PASS, :doc:`c2_closure`
H2     55fc010     top    hand-off        +9.8    0         +5.7   n/a       n/a    n/a         :doc:`h1_handoff_package`
REL1   a056646     both   release         +9.7    0         +4.8   0         0      6,392       SIGNOFF PASS, :doc:`rel1_release`
H3     55fc010     both   hand-off        +9.8    0         +4.7   n/a       n/a    n/a         :doc:`h3_standalone_sdc`
B2     a8e8f6a     top    testbench       n/a     n/a       n/a    n/a       n/a    n/a         :doc:`b2_bench_release_1_1`
E2     a8e8f6a     top    ECO, finish     +9.9    0         +5.8   0         0      6,393       :doc:`e2_eco_lane_stalled`
R12    a8e8f6a     top    sign-off        +9.8    0         +5.6   0         0      6,393       3 checks lacked input, :doc:`e2_eco_lane_stalled`
R12b   a8e8f6a     top    sign-off, 3     n/a     n/a       n/a    n/a       n/a    n/a         PASS, :doc:`e2_eco_lane_stalled`
F6     a8e8f6a     both   flat timing     +9.6    0         +4.7   n/a       n/a    n/a         :doc:`e2_eco_lane_stalled`
K2     a8e8f6a     both   clock slew      n/a     n/a       n/a    n/a       n/a    n/a         :doc:`e2_eco_lane_stalled`
H4     a8e8f6a     both   hand-off        +9.9    0         +4.7   n/a       n/a    n/a         package of release 1.1, below
REL2   511ea82     both   release         +9.8    0         +5.6   0         0      6,393       SIGNOFF PASS, :doc:`rel2_release`
D1     511ea82     top    DRC draws       n/a     n/a       n/a    n/a       n/a    n/a         seeds 3 to 5, :doc:`c2_closure`
HB1    511ea82     both   hold cells      n/a     n/a       n/a    n/a       n/a    n/a         :doc:`c1_hold_breakdown`
L1     080138a*    both   flat timing     n/a     n/a       n/a    0         n/a    n/a         skew 77.0 ps, :doc:`t3_clock_trunk`
L3     080138a*    both   routed          n/a     n/a       n/a    0         n/a    n/a         :doc:`t3_clock_trunk`
L6     080138a*    both   flat timing     +9.9    0         +4.8   0         n/a    n/a         skew 20.8 ps, :doc:`t3_clock_trunk`
L10    c7ad0ab*    both   flat timing     +9.5    0         +6.8   0         n/a    n/a         skew 15.4 ps, :doc:`t3_clock_trunk`
L11    c7ad0ab*    both   flat timing     +9.5    0         +7.7   0         n/a    n/a         reorder fault, :doc:`t3_clock_trunk`
L13    e9827ef*    bank   sign-off        +32.9   0         +5.1   0         0      2,160       SIGNOFF PASS, :doc:`t3_clock_trunk`
L16    8a86eb2     both   flat timing     +10.0   0         +9.5   0         n/a    n/a         skew 16.8 ps, :doc:`t3_clock_trunk`
R13    8a86eb2     top    sign-off        +10.2   0         +10.1  0         0      6,110       SIGNOFF PASS, :doc:`rel3_release`
REL3   df1a341     both   release         +10.2   0         +10.1  0         0      6,110       :doc:`rel3_release`
W1     8a86eb2     both   power, window   n/a     n/a       n/a    n/a       n/a    n/a         :doc:`p2_power_recovery`
L17    f044b98*    bank   views           n/a     n/a       n/a    0         n/a    n/a         SRAM gate, :doc:`p2_power_recovery`
L18    f044b98+    bank   leaf trim       +28.4   0         +4.9   0         n/a    n/a         one round, :doc:`p2_power_recovery`
L19    f044b98     bank   leaf trim       +28.4   0         +4.9   0         n/a    n/a         two rounds, :doc:`p2_power_recovery`
Q1     9fc47cd+    top    flat timing     +10.3   0         +4.0   0         n/a    n/a         skew 17.0 ps, :doc:`p2_power_recovery`
Q2     9fc47cd+    top    flat timing     +9.5    0         +3.8   0         n/a    n/a         skew 15.0 ps, :doc:`p2_power_recovery`
Q3     9fc47cd+    top    flat timing     -10.9   -11.1     +3.7   0         n/a    n/a         :doc:`p2_power_recovery`
Q4     719a33e+    top    flat timing     +14.2   0         +9.4   0         n/a    n/a         skew 25.4 ps, :doc:`p2_power_recovery`
Q5     719a33e+    top    flat timing     +22.5   0         +9.4   0         n/a    n/a         skew 16.0 ps, :doc:`p2_power_recovery`
Q6     719a33e+    top    flat timing     +10.7   0         +7.3   0         n/a    n/a         skew 15.2 ps, :doc:`p2_power_recovery`
Q7     719a33e     top    flat timing     +15.9   0         +9.4   0         n/a    n/a         skew 14.9 ps, shipped
V1     8a86eb2     top    timing view     n/a     n/a       n/a    n/a       n/a    n/a         :doc:`v1_fast_view`
R14    e894492     bank   sign-off        +33.1   0         +6.1   0         0      2,169       SIGNOFF PASS, :doc:`p2_power_recovery`
R15    719a33e     top    sign-off        +15.2   0         +10.9  0         0      6,058       FAIL on levels only, :doc:`rel4_release`
R16    daec583     bank   sign-off        +33.1   0         +6.1   0         0      2,169       SIGNOFF PASS, :doc:`rel4_release`
REL4   deb1b31     both   release         +15.2   0         +10.9  0         0      6,058       :doc:`rel4_release`
N1     60f18aa*    bank   views           n/a     n/a       n/a    0         n/a    n/a         146.7 / 99.1 ps, :doc:`n1_spare_cells`
N2     60f18aa*    bank   views           n/a     n/a       n/a    0         n/a    n/a         145.8 / 101.9 ps, :doc:`n1_spare_cells`
N3     60f18aa*    bank   views           +20.7   0         +4.8   0         n/a    n/a         147.2 / 102.0 ps, :doc:`n1_spare_cells`
N4     60f18aa*    bank   views           +23.6   0         +9.3   0         n/a    n/a         160.0 / 109.1 ps, :doc:`n1_spare_cells`
N5     60f18aa*    bank   clock tree      n/a     n/a       n/a    n/a       n/a    n/a         slew aim missed, :doc:`n1_spare_cells`
N6     60f18aa*    bank   views           n/a     n/a       n/a    0         n/a    n/a         147.2 / 99.3 ps, :doc:`n1_spare_cells`
N7     60f18aa*    bank   views           n/a     n/a       n/a    0         n/a    n/a         146.4 / 98.8 ps, :doc:`n1_spare_cells`
N8     60f18aa*    bank   views           n/a     n/a       n/a    0         n/a    n/a         144.1 / 99.2 ps, :doc:`n1_spare_cells`
N9     60f18aa     bank   views           +34.8   0         +9.3   0         n/a    n/a         143.4 / 96.8 ps, :doc:`n1_spare_cells`
N10    d7ccb8e     bank   sign-off        +39.1   0         +8.0   0         0      2,192       netlist reader refused a name
R17    92536f1     bank   sign-off        +39.1   0         +8.0   0         0      2,192       SIGNOFF PASS, :doc:`n1_spare_cells`
G1     5899c36+    top    flat timing     +10.6   0         +9.4   0         n/a    n/a         skew 20.3 ps, :doc:`g1_top_register_trees`
G2     5899c36+    top    flat timing     +11.8   0         +8.5   0         n/a    n/a         skew 27.4 ps, :doc:`g1_top_register_trees`
G3     5899c36+    top    flat timing     +7.9    0         +9.3   0         n/a    n/a         skew 16.7 ps, :doc:`g1_top_register_trees`
G4     5899c36+    top    flat timing     +11.2   0         +8.3   0         n/a    n/a         skew 23.9 ps, :doc:`g1_top_register_trees`
G5     5899c36+    top    flat timing     +9.7    0         +9.3   0         n/a    n/a         skew 19.4 ps, :doc:`g1_top_register_trees`
G6     b58faae*    top    flat timing     +36.8   0         +9.3   0         n/a    n/a         skew 13.2 ps, no spares
G7     b58faae*    top    flat timing     +10.0   0         +9.3   0         n/a    n/a         skew 19.4 ps, :doc:`g1_top_register_trees`
G8     5899c36+    top    clock trim      n/a     n/a       n/a    n/a       n/a    n/a         stopped, :doc:`g1_top_register_trees`
G9     5899c36+    top    flat timing     +17.9   0         +8.4   0         n/a    n/a         skew 20.6 ps, :doc:`g1_top_register_trees`
G10    b58faae     top    flat timing     +10.0   0         +9.3   0         n/a    n/a         skew 19.4 ps, :doc:`g1_top_register_trees`
G10s   4d05360     top    sign-off, 9     +10.2   0         +10.1  0         n/a    n/a         9 checks PASS, :doc:`g1_top_register_trees`
A1     0e8b2ee     both   flat timing     +10.0   0         +9.3   n/a       n/a    n/a         test pins +3,154.5 / +19.3 ps, :doc:`a1_test_pin_timing`
A1f    0e8b2ee     bank   test pins       n/a     n/a       n/a    n/a       n/a    n/a         fails on the func SDC, :doc:`a1_test_pin_timing`
R18    0e8b2ee     bank   sign-off        +39.1   0         +8.0   0         0      2,192       SIGNOFF PASS, :doc:`a1_test_pin_timing`
A2     deb1b31     both   test pins       +3069   0         +21.6  n/a       n/a    n/a         release 1.3, :doc:`a1_test_pin_timing`
R19    fb0b497     top    sign-off        +10.2   0         +10.1  0         0      6,683       SIGNOFF PASS, :doc:`a1_test_pin_timing`
A3     9b3629d     both   make signoff    +10.2   0         +8.0   0         0      n/a         both PASS, 13 / 5 pending, :doc:`a1_test_pin_timing`
=====  ==========  =====  ==============  ======  ========  =====  ========  =====  ==========  ===========================

Areas are cell area without SRAMs at synthesis and at the bank's sign-off, and
the placer's design area (cells, taps and macros) at placement. A commit
marked with an asterisk was made after the run, from the working state that
the run read, as the layout runs of release 1.2 tried each change before it
was committed. A commit marked with a plus is the base of a trial whose RTL
was never committed; its change is kept as a patch beside its record. DRC counts the
router's markers; the kit's KLayout deck found no marker beyond the stock
blocks' in R1.

2. First synthesis
==================

The first synthesis of the trial netlist (run S1) counted 7,782 cells in the
bank, 3,922 of them flops and 4 SRAMs, and 22,057 at the top, 7,047 of them
flops and 8 bank instances. The plan estimated 22,000 and 18,000. ``WAYS`` is
at its largest accepted value, 4, and a lower value would move the bank
further from its estimate, so it stays at 4 and the planned size is corrected
in the specification. Synthesis estimated +3 ps (bank) and +6 ps (top) of
setup slack at 800 ps with estimated wires.

3. Bank sign-off
================

Run R2 is the bank's whole sign-off run, recorded in ``runs/signoff.csv``. It
gave SIGNOFF PASS with 27 checks passed and six not applicable (frozen,
antenna, rebuilt, levels, goals and record, the last because the run wrote
the figures). Its figures are setup +8.6 ps at SS, hold +7.3 ps at FF, 17.4 mW
on the workload, and a static drop of 0.42% against the bank's share of 1.0%.
An excerpt of its report is in ``runs/signoff_soria_bank.txt``.

4. Routed top and flat timing
=============================

Run R3 (commit effd0b2) routed the top on the routed bank's views, with the
tree reaching each bank's clock pin early by its insertion delay less 30 ps.
The flow's own report gives setup +2.1 ps at SS and hold +10.7 ps at FF, no
overflow at global routing and no router violation, 51,305 cells of which
15.7% are SLVT, after repair gave slack back for power (23.0% before).

Run F2 (commit effd0b2) timed R3 flat with all eight banks, after the
functional false paths of run F1. Every path meets in both modes at SS and FF:

.. code-block:: text

   func  SS  setup     4.2 ps  hold   31.0 ps  skew  38.7 ps u_bank0  FAIL
   func  FF  setup   219.8 ps  hold    7.6 ps  skew  19.9 ps u_bank0  PASS
   shift SS  setup  6670.8 ps  hold   31.0 ps  skew  38.7 ps u_bank0  FAIL
   shift FF  setup  7321.9 ps  hold    7.6 ps  skew  19.9 ps u_bank0  PASS

The boundary skew still misses at SS: the widest gap between a bank's port
register and a top boundary register is 38.7 ps against 30 ps, down from 43.7
ps in F1. Most of it is the spread of the bank's own port registers (28.6 ps
at SS). The bank's tree is built to a skew bound of 20 ps, and the bank's
sign-off reads 29 ps of skew over all its registers (run R1). Closing the gap
needs a bank tree that balances the port registers more tightly, and the
bank's sign-off again. It stays in ``signoff/pending``.

5. Top sign-off
===============

Run R4 is the top's first whole sign-off run, on the routed top of run R3 and
the bank of run R2. An excerpt is in ``runs/signoff_soria_fh.txt``. Setup
and hold met in both modes at SS, TT and FF with the banks timed by their
views, and the clocks, electrical, constraint, power, grid, placement and
macro checks passed, as did levels (the bank's passing run on the same GDS and
RTL) and goals. The run took 90 minutes and ended in SIGNOFF FAIL, with 24
checks passed and six failed.

* ``structure`` and ``crossings``: the reserved event bits, the inputs that
  the interface specification leaves unread, and the bridge's crossings had no
  entries in the configuration. They are listed now, and a run of these two
  checks on the same layout passed.
* ``lvs``: the four mirrored north banks stood a bank height low in the GDS.
  The merge had passed the bank's LEF by a relative path, which the reader
  takes from the DEF's folder, so it made an empty macro without a size. Every
  LEF path is now absolute, and the merged GDS places all eight banks where
  the database has them.
* ``drc``: the deck found front-end markers (ACTIVE, LIG, LISD and M1
  rules) where the misplaced north banks overlapped the spine's cells. The
  deck on the merged GDS after the fix had not finished when the session
  ended. LVS on that GDS passed, 7 of 7 items.
* ``record``: the top's figures are not in ``runs/signoff.csv`` yet.
* ``ir``: VDD drops 8.59% (60.1 mV) against the top's share of 2.0%, while
  VSS passes on the same bumps.

.. code-block:: text

   fail drop/VDD: 8.5896 % (at most 2), 60.1 mV at clkbuf_leaf_54_core_clk (68.094, 143.91)

Even the rail at the die's corner reads about 50 mV of drop, so the fault lies
in the VDD path from the M9 bumps down to the top's rails and not in the local
rails. The grid script's VDD connections between M9, M8 and M7 are the first
thing to check. It stays open in ``signoff/pending``.

6. Second top layout
====================

Run R5 rebuilt the top with three changes and ran the sign-off command's
timing, layout and deck groups on it. An excerpt is in
``runs/signoff_soria_fh_r5.txt``.

* Grid. The feed points moved to where each bump's own M9 and M8 straps
  cross. A point that touches the M8 vias from one side only was found not to
  join them in the drop analysis, so current ran 40 um along M9 first. With
  the crossing the drop fell to 1.96%, and straps widened to 2.0 um with M7 at
  a pitch of 5.4 um gave 1.44% on VDD and 1.34% on VSS, against 2.0%.
* Setup repair on the extracted wires ahead of the hold repair, with a 20 ps
  margin at the top, because the router's own figure read 14 ps better than
  sign-off's. The clock lag at the bank pins went from 30 to 22 ps.
* SLVT share 20.0%, after repair gave slack back for power.

Setup met at +5.9 ps at SS (bank 0 to an egress register) and hold at
+10.2 ps at FF. IR, DRC (no rule beyond the stock ones, on 392 of 1,960
windows) and LVS (7 of 7) passed; ir and drc printed FAIL only because their
pending rows still stood, which are now removed. Flat timing on this layout
meets every path, with setup +16.2 ps at SS and hold +7.6 ps at FF, and the
boundary skew reads 35.6 ps at SS and 22.6 ps at FF. Clock lags of 15, 22 and
30 ps gave 32, 36 and 39 ps, so the top's tree alone cannot close it. A new
whole run of the top, with --record, is the next step.

7. Bank clock trim
==================

Run R6 is the bank's whole sign-off run again, on the bank rebuilt from the
committed files at the start of a session: SIGNOFF PASS, 28 checks passed,
with the figures of R2 (its record check compares them with
``runs/signoff.csv``). The top's sign-off reads this run for its levels check.

Run T1 added a stage between routing and the finish of the top, which sizes
the buffer that drives each bank's clock pin from a flat measurement of both
levels at SS and FF, and run F3 timed the result flat. The boundary skew fell
from 35.6 ps to 27.3 ps at SS and is 19.9 ps at FF, against 30 ps, and every
path still meets. The record is in :doc:`t1_clock_trim`.

Run R7, the top's whole sign-off on T1, ended in SIGNOFF FAIL: setup missed
by 3.9 ps at SS on 7 paths from bank 0's event outputs to the egress
registers (11.4 ps in all), where the router's own figure had read +10.2 ps,
and the record row was stale. Bank 0 is clocked about 10 ps later after the
trim, and the routing stage had repaired setup on the old arrivals. Run T2
repairs setup to the level's 20 ps margin and hold again inside the trim
stage, after the resize (+19.9 ps by the router). Flat timing on it (F4)
meets every path, setup +14.6 ps at SS and hold +7.6 ps at FF, with the
boundary skew still 27.3 ps at SS and 19.9 ps at FF; the summary is in
``runs/flat_timing_summary.txt``.

Run R8 is the top's whole sign-off on T2, with ``--record``: SIGNOFF PASS,
29 checks passed, and not applicable frozen, antenna, rebuilt, faults and
record (the run wrote the figures). Setup is +4.8 ps at SS (bank 0's event
outputs to the egress registers), hold +10.2 ps at FF, 185.1 mW, VDD drop
1.44% and VSS 1.34% against 2.0%, and DRC, LVS and levels pass (the bank's
run R6 on the same GDS). An excerpt is in ``runs/signoff_soria_fh_r8.txt``,
and the figures are in ``runs/signoff.csv``.

8. Release run
==============

``make signoff`` in a clean clone of commit 219fffb (layout built there from
commit ad2e31d's files, identical DEF and netlists) ran both whole sign-offs
and the project's checks: ``checks: 8 passed, 0 failed``. The bank gave
SIGNOFF PASS (27 passed) and the top SIGNOFF PASS (29 passed, record within
2% of ``runs/signoff.csv``); lock is not applicable outside the workspace.

9. RTL freeze
=============

The RTL is frozen at commit d5a3c86, the last change to ``rtl/``. Later
changes to the RTL need a reason from a report, a review or a failing test.

10. Layout picture
==================

The picture at the head of the README, ``runs/soria_fh_final_small.png``, is
written by ``make picture`` from the top's final DEF, 1,200 pixels wide, and
the bank's, ``runs/soria_bank_final_small.png``, 600 pixels wide. The
committed pictures show the layouts built from commit 55fc010, which runs R10
and R11 signed off.

11. Closure at the frozen outline
=================================

The locked limits of the RTL freeze add an outline goal to each level and
make the cell values ceilings for the size check. Each SDC now states its
design rules, the flow's extraction is OpenROAD's, as sign-off's is (record
X1), the bank's SRAM clocks hang from taps so that its port registers stay
within 12 ps, and the trees are built to a 45 ps slew target. Run R9, the
bank's whole sign-off on an intermediate build, failed on a cell and a net
of one name; runs R10 (bank) and R11 (top), whole and with ``--record``, gave
SIGNOFF PASS on the layout built from commit 55fc010. The flat timing (F5)
meets every path with the boundary clocks within 18.6 ps at SS and 22.0 ps
at FF, and the clock-slew check (K1) passes on both levels. The record is in
:doc:`c2_closure`.

12. Stand-alone SDCs in the hand-off package
============================================

The package's SDCs sourced the sign-off command's helper, which the package
does not hold. ``make handoff`` now generates them from the layouts it
packages, with each port budget's reference pin written out, and ``make
handoff-timing`` reads only them, both levels in both modes. On the layouts
of R10 and R11 (run H3) the top reads +9.8 ps of setup at SS and +4.7 ps of
hold at FF, against +9.7 and +4.8 ps at sign-off. The record is in
:doc:`h3_standalone_sdc`.

13. Release 1.1 ECO
===================

Release 1.1 changes ``LANE_STALLED`` by an ECO on the release 1.0 top's
final database (run E2): four held-off registers with their gates and delay
cells are added beside the ingress ready registers, and the crossbar's four
stall registers are removed. The bench of the patched copy checks the
counter exactly and fails on the release 1.0 RTL in 8 of 12 runs (B2). The
ECO top's sign-off (R12, with R12b for the three checks that lacked their
reference netlist) passed every check: setup +9.8 ps at SS and hold +5.6 ps
at FF, 24 cells added and 9 removed, none moved or resized, 71 nets
rerouted. Flat timing (F6) and clock slew (K2) read as on release 1.0. The
hand-off package built from the shipped layouts (H4) reads +9.9 ps of setup
at SS and +4.7 ps of hold at FF for the top, and +20.8 and +6.7 ps for the
bank, from its own stand-alone SDCs.

The release run REL2 rebuilt both levels and the ECO in a clean clone of
commit 511ea82 and gave SIGNOFF PASS under the release bars on the bank (29
checks) and on the ECO top (31 checks, gatesim, size and equiv among them),
with the project's checks ``10 passed, 0 failed`` and every recorded figure
unchanged. The record is in :doc:`rel2_release`. Three further DRC draws
of the shipped top (run D1, seeds 3 to 5) passed with markers only in the
stock blocks' rules; with REL2's draw they cover 808 of the 1,960 windows.

Release 1.2 rebuilds the core clock of both levels. Run HB1 broke release
1.1's 26,570 hold-repair cells down by endpoint group and found the scan
links the largest group (:doc:`c1_hold_breakdown`). Layout runs L1 to L16
built the top's trunk, the bank's tree, the scan reorder and the trim of the
register branches, and found and fixed a fault of the first scan reorder
(:doc:`t3_clock_trunk`). Run L13 signed off the bank and run R13 the top of
run L16, each recording its figures, and the release run REL3 rebuilt both
levels in a clean clone and signed them off under the release bars
(:doc:`rel3_release`).

.. toctree::
   :hidden:

   p1_top_test_pins
   a1_test_pin_timing
   c1_top_scan_enables
   r1_bank_signoff
   b1_bench_bridge
   f1_flat_timing
   t1_clock_trim
   e1_top_equivalence
   h1_handoff_package
   x1_extraction_correlation
   c2_closure
   rel1_release
   h3_standalone_sdc
   b2_bench_release_1_1
   e2_eco_lane_stalled
   rel2_release
   c1_hold_breakdown
   t3_clock_trunk
   rel3_release
