.. ============================================================================
.. rel3_release.rst : release 1.2 run in a clean clone
.. ============================================================================

##########################################
REL3: release 1.2
##########################################

Release 1.2 is commit df1a341. Commit 8a86eb2 holds everything that ``make
signoff`` builds: release 1.1's change rolled into the RTL, the designed
clock trees of both levels, the bank's re-derived hold budgets and the
project's new checks. Commit df1a341 adds the top's recorded figures
(``runs/signoff.csv``) and the open items, and the commits after it add
records and documents only.

1. Run
======

A clean clone of commit 8a86eb2, beside the locked limits, with an empty
build folder, ran ``make signoff`` with ``SIGNOFF_FLAGS="--release
--record"``. It rebuilt both levels from the RTL to GDS and timing views and
ran the project's checks in 19 minutes, but the sign-off command refused
both of its runs at once (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), since a release run must
compare its figures with the record and cannot write it. The record was
therefore written by runs of their own: the bank's by run L13, on the same
bank layout, in commit 8a86eb2, and the top's by run R13 (``signoff run
signoff/soria_fh.toml --record``) on the top of run L16, whose final DEFs
and netlist are equal line for line to the clone's. With the top's figures
committed (df1a341), the clone was brought to that commit, which changes
nothing that it had built, and ran the sign-off command under the release
bars on each level in turn, on the layouts it had built (``signoff run
signoff/soria_bank.toml --release`` and ``signoff run signoff/soria_fh.toml
--release``). The bank's ran on 8a86eb2's record, which already held its
figures.

2. Verdicts
===========

The verdict lines of the release runs are below, and the summary with the
project's checks is in ``runs/release_1.2_verdicts.txt``.

.. code-block:: text

   SIGNOFF PASS soria_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS soria_fh: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with the record and passed it (the top's
18 figures, the bank's 17). The project's checks gave ``checks: 8 passed, 5
failed`` in the clone: the
two sign-off lines that the command refused (passed since, above), the clock
power check, which had no power run to read then (7.52 mW against 6.0 mW on
the top's run, a miss), the flat timing (boundary skew 16.8 ps at FF against
15 ps, a miss; 14.2 ps at SS, and setup and hold met in every placement) and
the clock insertion (317.9 ps at FF against 270 ps, a miss; 446.1 ps at SS
and the bank's 145.4 ps pass). The misses stand in ``tb/pending`` with their
causes.

3. Figures
==========

The table gives the figures of the release run beside release 1.1's run
REL2. Flat timing, insertion and hold cells are the project's checks in the
clone; the rest come from the sign-off command's runs.

==========================================  =====================  =====================
Figure                                      Release 1.1 (REL2)     Release 1.2 (REL3)
==========================================  =====================  =====================
bank setup SS / hold FF                     +20.9 / +6.8 ps        +32.9 / +5.1 ps
top setup SS / hold FF                      +9.8 / +5.6 ps         +10.2 / +10.1 ps
bank IR drop, VDD / VSS                     0.45 / 0.40%           0.63 / 0.58%
top IR drop, VDD / VSS                      1.53 / 1.41%           1.49 / 1.44%
power, bank / top (workload, TT)            17.34 / 183.97 mW      17.43 / 183.25 mW
top clock network power                     8.34 mW                7.52 mW
flat setup SS / hold FF                     +9.6 / +4.7 ps         +10.0 / +9.5 ps
boundary skew, SS / FF                      18.6 / 22.0 ps         14.2 / 16.8 ps
top insertion, SS / FF                      624.5 / 373.8 ps       446.1 / 317.9 ps
bank insertion, SS / FF                     238.0 / 130.7 ps       145.4 / 97.7 ps
hold-repair cells, die                      26,570                 9,296
clock-pin slew, bank / top at SS            61.6 / 76.1 ps         43.0 / 77.8 ps
SLVT, bank / top                            5.6% / 19.3%           3.0% / 18.8%
scan, top chains / bits wrong               37 / 0 of 30,832       37 / 0 of 30,832
equivalence, top                            proved, 44 of 44       proved, 44 of 44
                                            hash registers         hash registers
==========================================  =====================  =====================

The worst paths moved as below (``runs/flat_timing_excerpt.txt`` for run F5
on release 1.0's top, which release 1.1 kept, and
``runs/flat_timing_excerpt_1_2.txt`` for this run). The worst setup path is
still a crossbar launch register to a column 3 bank's queue entry, now lane 3
(``u_crossbar.g_lane[3].data_q[133]`` to ``u_bank3`` ``request_q[133]``,
+10.0 ps, was +9.5 ps on lane 2). The worst hold path is no longer an ``rx``
input (``rx0_data[70]`` to ``head_q[70]``, +5.7 ps) but a scan link between
two queue entries inside ``u_bank0`` (+9.5 ps).

4. Hand-off
===========

``make handoff handoff-timing`` in the clone packaged both levels and timed
each from the package alone, with its stand-alone SDCs: the top reads
+10.3 ps of setup at SS and +10.1 ps of hold at FF, the bank +27.2 and
+5.2 ps, in both modes.

``make compare-lef-pins`` compared the PIN sections of both LEF views of the
package with release 1.1's hand-off LEFs (the package of run REL2): 933 bank
pins and 1,747 top pins, each with the same name, direction, layer and
shapes, ``0 differ``. The views now mark ``core_clk`` (and at the top
``fab_clk``) ``USE CLOCK``, which the comparison leaves aside.

5. Not run
==========

The sign-off command's DRC ran its own sample of windows, and no further
draws were made. Dynamic IR drop, electromigration and antennas were not
analysed. The top's view of the release clock arrival at TT has no mean
measured by flat timing. The release runs of the sign-off command ran on
the clone's layouts after ``make signoff`` had finished, not inside it.
