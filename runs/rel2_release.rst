.. ============================================================================
.. rel2_release.rst : release 1.1 run in a clean clone
.. ============================================================================

##########################################
REL2: release 1.1
##########################################

Release 1.1 is commit 511ea82, the commit whose records give the ECO runs
E2, R12 and R12b. The later commits change records and documents, and add
a report on the DRC draws (``make drc-eco-windows``); nothing that ``make
signoff`` builds or checks.

1. Run
======

A clean clone of commit 511ea82, beside the locked limits so that the lock
check applies, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release``: both levels of release 1.0 from
the RTL to GDS and timing views, the patched copy of the RTL, model and
bench (``make eco-source``) and its synthesis, the ECO's edit, repair and
finish stages on the release 1.0 top's final database with its GDS and
views, the sign-off command with its release bars on the bank
(``signoff/soria_bank.toml``) and then on the top as shipped
(``signoff/soria_fh_eco1.toml``), each in its own folder, and the project's
own checks on the shipped layouts. The layouts took 18 minutes, the whole
run 99 minutes.

2. Verdicts
===========

The run ended ``checks: 10 passed, 0 failed``. The summary and the verdict
lines are in ``runs/release_1.1_verdicts.txt``, and the check lines of the
top's run in ``runs/signoff_soria_fh_eco1_rel2.txt``:

.. code-block:: text

   SIGNOFF PASS soria_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS soria_fh_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Both reports mark the run as a release run with no check left out. The lock
check passed (no locked file missing or changed). The record check compared
every figure with ``runs/signoff.csv`` (18 of the top's, 17 of the bank's)
and passed, so the figures of the clean rebuild equal those of runs
R10 and R12, and the release run wrote nothing back. Unlike run R12, the
top's whole run found the patched copy's synthesized netlist in place and
passed gatesim, size and equiv in the same run, so it stands in for the pair
R12 and R12b. Its frozen check found no change outside the ECO's ``except``
lists (outline, pins, pin order, ports, placement and clock tree), and its
goals read 24 cells added (at most 28), 9 removed (at most 12), 0 resized,
0 moved and 71 nets rerouted (at most 72).

3. Figures
==========

Each figure of the README's table that these checks measure, from the
release run beside the closure runs and release 1.0's run.

==========================================  =====================  =====================  =====================
Figure                                      Release 1.0 (REL1)     Closure of 1.1         Release run (REL2)
==========================================  =====================  =====================  =====================
bank setup SS / hold FF                     +20.9 / +6.8 ps        +20.9 / +6.8 ps (R10)  +20.9 / +6.8 ps
top setup SS / hold FF                      +9.7 / +4.8 ps         +9.8 / +5.6 ps (R12)   +9.8 / +5.6 ps
bank IR drop, VDD / VSS                     0.45% / n/a            0.45 / 0.40% (R10)     0.45 / 0.40%
top IR drop, VDD / VSS                      1.53% / n/a            1.53 / 1.41% (R12)     1.53 / 1.41%
power, bank / top (workload, TT)            17.34 / 183.97 mW      17.34 / 183.97 mW      17.34 / 183.97 mW
flat setup SS / hold FF                     +9.5 / +5.7 ps         +9.6 / +4.7 ps (F6)    +9.6 / +4.7 ps
boundary skew, SS / FF                      18.6 / 22.0 ps         18.6 / 22.0 ps (F6)    18.6 / 22.0 ps
clock-pin slew, bank / top at SS            61.6 / 76.1 ps         61.6 / 76.1 ps (K2)    61.6 / 76.1 ps
SLVT, bank / top                            5.6% / 19.3%           5.6% / 19.3%           5.6% / 19.3%
                                                                                          (9,878 of 51,137)
utilization, bank routed                    55.4%                  55.4%                  55.4%
ECO cells added / removed / nets rerouted   n/a                    24 / 9 / 71 (R12)      24 / 9 / 71
scan, top chains / bits wrong               37 / 0 of 30,832       37 / 0 of 30,832       37 / 0 of 30,832
equivalence, top                            proved (E1)            proved, 44 of 44       proved, 44 of 44
                                                                   hash registers (E2)    hash registers
==========================================  =====================  =====================  =====================

The flat timing is ``make flat-timing`` on the bank's and the ECO top's
final netlists and parasitics; the release 1.0 column's flat hold (+5.7 ps)
and the ECO's (+4.7 ps) take the port budgets from different reference pins,
as run F6 explains.

4. Hand-off
===========

In the same clone, after the run, ``make handoff handoff-timing`` collected
the package of the shipped layouts into ``build/handoff/`` (64 files and a
manifest with sizes and SHA-256 sums: the bank, the ECO top, the flat timing
reports and the integration notes) and timed both levels in both modes from
that package alone, with its stand-alone SDCs:

.. code-block:: text

   soria_fh   func  SS  setup     9.9 ps  hold   24.3 ps  PASS
   soria_fh   func  FF  setup   205.6 ps  hold    4.7 ps  PASS
   soria_fh   shift SS  setup  6710.4 ps  hold   24.3 ps  PASS
   soria_fh   shift FF  setup  7350.4 ps  hold    4.7 ps  PASS
   soria_bank func  SS  setup    20.8 ps  hold   11.1 ps  PASS
   soria_bank func  FF  setup   137.6 ps  hold    6.7 ps  PASS
   soria_bank shift SS  setup  3240.8 ps  hold   11.1 ps  PASS
   soria_bank shift FF  setup  3357.6 ps  hold    6.7 ps  PASS

These equal run H4's.

5. Not run
==========

The sign-off command's DRC sampled 36 of the bank's 156 windows and 392 of
the top's 1,960 in this run, as in R10 and R12. Three further draws of the
ECO top (seeds 3, 4 and 5, run D1) ran on the same layouts, copied from this
clone's build folder into the working build, and passed with markers only in
the stock blocks' rules; with this run's draw they cover 808 of the 1,960
windows (``runs/drc_coverage_soria_fh_eco1.txt``, closure record's DRC
section). ``make ci`` ran in a separate clean clone of the
same commit (13 passed, 0 failed). The two mutant survivors of the top's
draw (14 and 24) survive here too; they stay in the README's known
weaknesses. Dynamic IR drop, electromigration and antennas (the kit has no
antenna rules) were not analysed.
