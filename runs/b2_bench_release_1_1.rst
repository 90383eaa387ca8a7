.. ============================================================================
.. b2_bench_release_1_1.rst : run B2, the bench of release 1.1
.. ============================================================================

#################################
B2: the bench of release 1.1
#################################

1. Change
=========

Release 1.1 redefines ``LANE_STALLED`` (interface specification, Counters):
it counts the ``core_clk`` edges at which ``rxL_valid`` is high and
``rxL_ready`` is low while the core is out of reset, from the fourth edge
after ``core_rst_n`` rises. The release 1.0 bench checked the counter only
for zero, non-zero and an upper bound, so a counter one short per stall
passed it. The bench and model of release 1.1 are part of the ECO's patch
(``eco/lane_stalled.patch``), which ``make eco-source`` applies to a copy in
``build/eco1_source``.

The checks below were added. Every run reads all four counters at its end.

===============================================  ======================  ==========================================
Check                                            Runs                    Fails on
===============================================  ======================  ==========================================
LANE_STALLED equal to the bench's own count of   all 12                  any difference
held-off edges at each lane's port
LANE_STALLED after every core reset, one lane    bridge_reset            any difference after a reset
held off through the reset and table clear
Records held through the clears, so that         core_reset,             a clear-time edge not counted
clear-time edges count                           reset_random
``rxN_valid`` withdrawn at times while its       backpressure,           an edge counted with ``rxN_valid`` low
record is held off (10%)                         reset_random
Entries in sets 0 to 20 of every bank before a   core_reset,             a hit on a key written before the reset
long and a minimum-length core reset miss after  reset_random
``core_rst_n`` never changes at a rising edge    all                     a reset edge that the window cannot place
===============================================  ======================  ==========================================

The count lives in the model (``counters.stalled``, cleared by the model's
reset). The scoreboard already failed on an event that no record caused and
on ``evB_valid`` high inside a reset window.

2. Runs
=======

The ECO's sign-off configuration runs the bench as the release's does
(``signoff run signoff/soria_fh_eco1.toml --only lock,design,bench``, part
of ``make ci``). ``make eco-bench-on-release`` runs the same bench on a copy
with the release 1.0 RTL put back and passes only if the bench fails there;
it is part of ``make ci`` as well.

===============================  =====================================================
RTL                              Result
===============================  =====================================================
release 1.1 (patched copy)       bench PASS, 16 of 16 items, 12 runs in 2.1 s together
release 1.0                      bench FAIL, 8 of 12 runs fail
===============================  =====================================================

First failing lines on the release 1.0 RTL:

.. code-block:: text

   BENCH ERROR at 2930.370 ns: contention: lane 0 stalled counter 140, expected 242
   BENCH ERROR at 3182.370 ns: backpressure: lane 0 stalled counter 417, expected 450
   BENCH ERROR at 8994.370 ns: core_reset: lane 0 stalled counter 0, expected 259
   BENCH ERROR at 5482.370 ns: workload: lane 2 stalled counter 0, expected 1

The runs smoke, distinct, fab_reset and ways pass there, since no record is
held off in them. Three faults planted by hand in copies of the release 1.1
RTL were caught as well: a counter one edge short per stall (5 runs fail),
one that counts ``rxN_ready`` low without ``rxN_valid`` (11 runs fail) and a
window that opens one edge late (3 runs fail, "258, expected 259"). The
12 runs also pass in the team's simulator (see the tools README).

One fault of the bench itself was found and fixed on the way. A test that
releases the reset at half a period placed the pin change at the bench's
own sampling point, and the count then took one edge after the model had
been cleared (259 read against 260 expected). The count now also needs the
pin high when it is taken.

3. Mutant survivors of release 1.0
==================================

Two mutants of the release 1.0 draw survived. Neither can be killed at the
ports, for the reasons below. Neither was proved equivalent by a formal run,
so both stay listed in the README as known weaknesses of the bench.

Survivor 14 stops the reset of ``clear_set_q`` in bank 3's table clear. The
set counter then runs on through the reset, and bank 3's ``table_ready``
rises early. The table is still cleared whole, because the ways write zero
words at ``clear_set`` whenever ``clearing`` is high, which includes the
reset. ``core_ready`` is the AND of all eight banks' ``table_ready``, so
``rxN_ready`` and the bridge wait for the other seven banks as before. The
mutant applied by hand to every bank is caught by the release's own check
that ``rxN_ready`` rises at edge 262 or 263 after the reset ("rose at edge
242"). The new low-set check was seen to fail on a variant with bit 4 of the
clear address stuck at 1 (all eight banks report 16 hits after both resets).

Survivor 24 gives lane 3's launch register a reset value of 1 for bank 4.
A trace of the mutant shows why nothing reaches the ports. With the pin
rising between edges 16 and 17, the top is in reset at edges 17 to 19 and
``req3_valid`` to bank 4 is high. At edge 20 the top leaves reset, but the
bank's reset, one register further down the spine, is still asserted, so the
bank's queue stays empty and its credit count stays at 4. At edge 21 the
launch register takes the real request state (0), and the bank then runs
its table clear. The same one-edge offset holds when the reset asserts, so
the stray request always meets a bank in reset. A variant that duplicates
one event of bank 4 fails 5 runs on the scoreboard's unexpected-event check.

4. Not covered
==============

The workload run stalls little (expected counts 0, 0, 1 and 2), so its exact
check adds little; backpressure, contention, burst_write and the reset runs
carry the stall counts. The reset runs release the pin as close as 40 ps
after a rising edge, which is allowed; only a change at the edge itself is
refused by the bench.
