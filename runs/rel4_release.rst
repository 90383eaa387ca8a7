.. ============================================================================
.. rel4_release.rst : release 1.3 run in a clean clone
.. ============================================================================

##########################################
REL4: release 1.3
##########################################

Release 1.3 is commit deb1b31. Commit c20bb7a holds everything that ``make
signoff`` builds: the SRAM clock gate, the bank's leaf trim, the power window
and allowance, and the project's new checks. The commits after it up to
deb1b31 add the tools README, the figures of both levels recorded in
``runs/signoff.csv``, the open items, records and documents, and change
nothing that ``make signoff`` builds; the commits after deb1b31 add records
and documents only.

1. Record runs
==============

The record of both levels was written by sign-off runs of their own before
the release run. The bank's first run (R14, commit e894492) passed, but it
was made while a trial of the top's RTL (run Q4) stood in the working tree,
and the top's run R15 then failed its ``levels`` check alone, since the
bank's run had read top RTL that had changed since; all 28 other checks of
R15 passed and its 16 figures were recorded. The bank was signed off again
(R16, SIGNOFF PASS, the same 15 figures as R14) on the final sources, and the
top's ``levels`` check then passed in a run of its own (``--only levels``).
While R16 ran, a forced rebuild of the two small layout pictures also
rewrote both levels' layout files in the same build folder; the rewritten
DEFs, netlists and views were equal to the earlier ones line for line, and
the release run below repeats every check on layouts of its own.

2. Release run
==============

A clean clone of commit c20bb7a, beside the locked limits, with an empty build
folder, ran ``make layout``: both levels from the RTL to GDS and timing views.
Its final DEFs, netlists and views were equal line for line to layout run Q7
(Liberty, LEF and DEF compared with ``cmp``). The clone was then brought to
deb1b31, which left nothing to rebuild, and ran ``make signoff
SIGNOFF_FLAGS=--release`` whole (68 minutes), then ``make handoff
handoff-timing``.

3. Verdicts
===========

The verdict lines of the release runs are below, and the summary with the
project's checks is in ``runs/release_1.3_verdicts.txt``.

.. code-block:: text

   SIGNOFF PASS soria_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS soria_fh: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with the record and passed it (the top's
18 figures). The project's checks gave ``checks: 13 passed, 3 failed``: the
clock insertion (296.6 ps at FF against 270 ps; 418.2 ps at SS and the bank's
145.1 ps pass), the clock power check (7.23 mW against 6.0 mW) and the power
check (the SRAMs of the die at 60.95 mW against 60 mW, and the top's clock
network at 7.23 mW against 6.02 mW; the bank, the top's own cells, the die
and every SRAM's load in the IR analysis pass). The three stand in
``tb/pending`` with their causes. The flat timing, with the boundary skew,
passed, as did the window check, the SRAM gate bench with its held-open
wrapper, the hold cells, the equivalence of the top's final netlist, the scan
shift through both final netlists and the four-state run.

4. Figures
==========

The table gives the figures of the release run beside release 1.2's run
REL3. Power is at TT in the workload window, and release 1.2's power is its
layouts measured in the same window (run W1). Flat timing, insertion, power
checks and hold cells are the project's checks in the clone; the rest come
from the sign-off command's runs.

==========================================  =====================  =====================
Figure                                      Release 1.2            Release 1.3 (REL4)
==========================================  =====================  =====================
bank setup SS / hold FF                     +32.9 / +5.1 ps        +33.1 / +6.1 ps
top setup SS / hold FF                      +10.2 / +10.1 ps       +15.2 / +10.9 ps
bank IR drop, VDD / VSS                     0.63 / 0.58%           0.48 / 0.45%
top IR drop, VDD / VSS                      1.49 / 1.44%           1.46 / 1.36%
SRAM in the IR analysis, least              3.49 mW (whole run)    3.51 mW
bank power, workload / full load            19.35 / n/a mW         12.76 / 19.20 mW
die power, workload / full load             201.93 / n/a mW        148.43 / 199.95 mW
SRAMs of the die, workload                  112.6 mW               60.95 mW
top's own cells                             47.17 mW               46.36 mW
top clock network                           7.52 mW                7.23 mW
flat setup SS / hold FF                     +10.0 / +9.5 ps        +15.9 / +9.4 ps
boundary skew, SS / FF                      14.2 / 16.8 ps         13.8 / 14.9 ps
top insertion, SS / FF                      446.1 / 317.9 ps       418.2 / 296.6 ps
bank insertion, SS / FF                     145.4 / 97.7 ps        145.1 / 97.6 ps
hold-repair cells, die (SRAM inputs)        9,296 (440)            9,800 (248)
clock-pin slew, bank / top at SS            43.0 / 77.8 ps         45.0 / 77.4 ps
hand-off package, top setup / hold          +10.3 / +10.1 ps       +15.1 / +9.9 ps
hand-off package, bank setup / hold         +27.2 / +5.2 ps        +28.4 / +5.9 ps
LEF pins against release 1.2, bank / top    n/a                    933 / 1,747, 0 differ
==========================================  =====================  =====================

The worst flat setup and hold paths of the release are in
``flat_timing_excerpt_1_3.txt`` (release 1.2's in
``flat_timing_excerpt_1_2.txt``). The worst setup path now runs from bank 0's
event register to the egress data registers; release 1.2's ran through the
west branch's first cell, which the trim had made an RVT buffer.

5. Not run
==========

No other DRC draw than the sign-off command's own was made. The sign-off
command's power, IR drop and activity are at TT only. The SRAM gate bench
ran in the simulator alone, and the power of the top builds Q1 to Q3 was
taken over the whole run rather than the window (``p2_power_recovery.rst``).
