.. ============================================================================
.. rel1_release.rst : release 1.0 run in a clean clone
.. ============================================================================

##########################################
REL1: release 1.0
##########################################

Release 1.0 is commit a056646, the commit whose records give the closure
runs R10 and R11. The later commits change only the placement gate (run by
``make ci``, not by ``make signoff``), documents and records.

1. Run
======

A clean clone of commit a056646, beside the locked limits so that the lock
check applies, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release``: both levels from the RTL to GDS and
timing views, the sign-off command with its release bars on the bank and
then on the top (each in its own folder, ``build/signoff/soria_bank`` and
``build/signoff/soria_fh`` of the clone), and the project's own checks. The
layouts that it built are those of runs R10 and R11: the final DEF files and
netlists of both levels have the same SHA-256 sums, and the GDS files differ
only in their time stamps (KLayout's ``strmcmp`` finds no difference).

2. Verdicts
===========

The run took 107 minutes and ended ``checks: 10 passed, 0 failed``. The
verdict lines are in ``runs/release_1.0_verdicts.txt``:

.. code-block:: text

   SIGNOFF PASS soria_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS soria_fh: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the run as a release run with nothing left out. With the
locked limits beside the clone, the lock check passed (no locked file missing
or changed), and the record check compared every figure with
``runs/signoff.csv`` and passed, so the release run wrote nothing back.

3. Figures
==========

Every figure of the README's table that these checks measure came out as in
the closure runs, as the table shows.

==========================================  =====================  =====================
Figure                                      Closure runs           Release run
==========================================  =====================  =====================
bank setup SS / hold FF                     +20.9 / +6.8 ps (R10)  +20.9 / +6.8 ps
top setup SS / hold FF                      +9.7 / +4.8 ps (R11)   +9.7 / +4.8 ps
bank IR drop                                0.45% (R10)            0.45%
top IR drop, VDD                            1.53% (R11)            1.53%
power, bank / top                           17.34 / 183.97 mW      17.34 / 183.97 mW
flat setup SS / hold FF / skew SS, FF       +9.5 / +5.7 / 18.6,    +9.5 / +5.7 / 18.6,
                                            22.0 ps (F5)           22.0 ps
clock-network slew, bank / top at SS        61.6 / 76.1 ps (K1)    61.6 / 76.1 ps
SLVT, bank / top                            5.6% / 19.3%           5.6% / 19.3%
utilization, bank routed                    55.4%                  55.4%
==========================================  =====================  =====================

4. Hand-off
===========

``make handoff`` collects the package into ``build/handoff/`` (66 files and
a manifest with sizes and SHA-256 sums, run H2 on the same layouts), and
``make handoff-timing`` times the top from it alone (+9.8 ps setup at SS,
+5.7 ps hold at FF).

5. Not run
==========

The sign-off command's DRC sampled 36 of the bank's 156 windows and 392 of
the top's 1,960 in this run, as in R10 and R11. The further draws cover 72
of the bank's windows (seeds 1 to 4) and 721 of the top's (seeds 1 and 2);
seeds 3 and 4 of the top were not completed. ``make ci`` ran in a clean clone
of commit 04b60b0, not of a056646, since the placement gate that it runs was
fixed there (11 passed, 0 failed). ``make handoff`` and ``make
handoff-timing`` were not run in the release clone; they ran on the same
layouts in the working build (H2).

