.. ============================================================================
.. a1_test_pin_timing.rst : timing of test_mode and scan_en, run A1
.. ============================================================================

#################################################
A1: test_mode and scan_en timed in the shift mode
#################################################

1. What was untimed
===================

Both functional SDCs held ``test_mode`` and ``scan_en`` at 0 and both shift
SDCs held them at 1, by case analysis, so no sign-off mode, no flat timing
session and no hand-off SDC timed a path from either pin. The flow SDCs
released them and timed their hold, but set a false path on their setup with
the reason that the shift mode at 10 ns judges it, which it did not. In the
top's flow SDC their input delays counted from ``core_clk`` only, so the hold
of ``scan_en`` at the fabric chain's flops fell under the crossing's false
hold path and was not repaired either. ``scan_en`` drives the scan enable of
every flop, the test enable of every clock gate and the gates that hold the
SRAMs' enables low; releases up to 1.3 were signed off so.

2. Change (commit 0e8b2ee)
==========================

* ``constraints/soria_bank.shift.sdc`` and ``constraints/soria_fh.shift.sdc``
  no longer set case analysis. Both pins are inputs with the scan pins'
  budget: bank ``-max 6000 -min 4`` against ``core_clk``; top ``-max 2000
  -min 0`` against ``core_clk``, and ``scan_en`` also against ``fab_clk``
  (``-add_delay``). The shift mode so times the shift, the capture at 100 MHz
  and the switch between them.
* ``constraints/soria_fh.flow.sdc`` gives ``scan_en`` the same minimum delay
  against ``fab_clk``, so hold repair covers the fabric chain, and its reason
  now names the shift mode as the mode that times the test pins' setup, which
  is now true. The bank's flow SDC needed no change.
* The shift SDC's false path from ``core_rst_n`` to the reset synchronizer
  now gives its reason without relying on case analysis: the synchronizer
  takes the pin asynchronously, its output is not selected while
  ``test_mode`` is high, and the functional mode bounds the pin to it.

Every other exception and case value of the six SDCs and of the sign-off
configurations was read against the mode or check that its reason names:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Exception and reason
     - Where the named timing or proof is
   * - func, case 0 on ``test_mode`` and ``scan_en``
     - functional operation holds them low (integration notes, Outline and
       pins)
   * - func top, false path from ``core_rst_n`` to the reset registers:
       "equivalence with test_mode held low", "the shift mode times it"
     - equivalence holds ``test_mode`` at 0 (``tools/equiv/soria_fh.yaml.in``);
       the shift mode times the bypass (5 registers, section 3)
   * - func top, false path from ``scan_in``: "equivalence with scan_en held
       low", "the shift mode times these paths"
     - equivalence holds ``scan_en`` at 0; the shift mode times ``scan_in``
       (unchanged)
   * - flow, false setup path from the test pins and ``scan_in``: "judged at
       sign-off in the shift mode"
     - now true: the shift mode times both (section 3)
   * - flow top, reset bypass: "sign-off times its setup in the shift mode",
       "its hold is timed here as the shift mode times it"
     - true: the shift mode times ``core_rst_n`` to the reset registers with
       ``-min 0``
   * - crossings of the top's sign-off configuration, reset bypass and
       ``scan_in``, ``modes = ["func"]``
     - their reasons name the equivalence with the pins low and the shift
       mode, as above

3. Runs
=======

A1 rebuilt both levels from commit 0e8b2ee on a new machine (``make layout``).
The bank's figures equal runs N9 and R17 (setup +39.1 ps, hold +8.0 ps,
19.507 mW) and the top's flat figures equal G10's (setup +10.0 ps at SS,
hold +9.3 ps at FF, skew 18.4 / 19.4 ps), so the top's flow SDC change moved
nothing: its hold repair had already padded ``scan_en`` ahead of the late
flops from the ``core_clk`` budget. The test pins were then timed with the
new shift SDCs:

* ``make test-pin-timing`` (``scripts/test_pin_timing.tcl``) on each level's
  final netlist and SPEF, the bank's views at the top;
* ``make flat-timing``, whose shift sessions now report the test pins' paths
  (``test_pins.rpt``) across both levels flat.

Worst slacks in ps:

=============  ==================  =============  ============  ==========================================
Pin            Timed               Setup, SS      Hold, FF      Endpoints
=============  ==================  =============  ============  ==========================================
``scan_en``    bank                +3,154.5       +21.0         3,950 SE, 32 clock gates, 8 SRAM pins
``scan_en``    top, bank views     +5,343.6       +19.3         7,071 SE, 666 clock gates, 8 bank pins
``scan_en``    flat                +5,016.6       +19.3         39,625 cells
``test_mode``  top                 +7,530.4       +51.5         5 reset registers, 8 bank pins (not read)
``test_mode``  flat                +7,530.4       +51.5         9 cells
=============  ==================  =============  ============  ==========================================

No endpoint that a pin reaches was left without a timed path. The summaries
are in ``runs/test_pins_a1.txt``. The worst hold
from ``scan_en`` ends at a spare flop of the west register tree, whose leaf
is among the latest (excerpt from ``build/flat_timing/shift_FF/test_pins.rpt``):

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: spare_20_flop_1 (rising edge-triggered flip-flop clocked by core_clk)
                          0.0  282.1 v input external delay
        1    0.5    6.5    0.4  282.6 v scan_en (in)
        1    0.6   11.4   30.4  313.0 v hold18056/Y (HB3xp67_ASAP7_75t_R)
        2    5.9   20.2   18.7  331.7 v input15084/Y (BUFx2_ASAP7_75t_R)
        4    8.3   18.5   21.2  357.0 v load_slew16118/Y (BUFx3_ASAP7_75t_R)
                  18.6    0.4  357.5 v spare_20_flop_1/SE (SDFHx1_ASAP7_75t_L)
                               357.5   data arrival time
                  10.0    1.9  327.0 ^ spare_20_flop_1/CLK (SDFHx1_ASAP7_75t_L)
                          8.0  335.0   clock uncertainty
                          3.2  338.1   library hold time
                               19.3   slack (MET)

The worst setup at SS in the flat shift session, +5,016.6 ps, is the whole
die's worst in that mode and runs from ``scan_en`` to a request register of
bank 3.

Hand-off. ``make handoff handoff-timing`` on A1 wrote stand-alone shift SDCs
with both budgets of ``scan_en`` resolved to reference pins, and timed each
level from the package alone in both modes at SS and FF without a miss: the
top +5,343.5 ps of setup at SS and +10.4 ps of hold at FF in the shift mode
(+10.3 / +10.4 ps functional), the bank +3,154.9 / +8.1 ps (+36.8 / +8.1 ps).

Fault. ``make test-pin-timing TEST_PIN_MODE=func`` reads the functional SDC,
which holds the pins at 0; on the bank it failed with "scan_en has no timed
path" (run A1f), so the check fails where a mode holds the pins.

4. Sign-off
===========

The bank's sign-off run on A1 with the new SDCs (before ``--record``) passed
every check but the record, which failed on the counts that the change moves:
exceptions 1 against 2 recorded (the shift mode's case analysis is gone) and
timed endpoints 20,978 against 16,988 (the capture paths and the test pins).
The record run R18 then wrote them: SIGNOFF PASS, 28 checks, setup +39.1 ps,
hold +8.0 ps.

The top's first two record runs failed the crossings check in the shift mode,
where ``test_mode`` is no longer held, so that both the synchronizer and the
bypass of ``core_rst_n`` are live. The first, on the configuration as it was,
found the pin's path to the synchronizer unlisted, since its entry named the
functional mode only; with the entry in both modes (c967566) the second took
the bypass to the reset registers as the synchronizer's first stage. The
configuration now lists the bypass in the shift mode as an entry of its own,
ahead of the synchronizer (fb0b497), as the sign-off command's help advises
for a test mode that bypasses resets. Every other check passed in the first
run. The third run is R19 (section 4.1).

The record's excepted endpoints of the top rise from 733 to about 16,200.
The shift mode's crossing bounds (``set_max_delay -ignore_clock_latency`` and
the hold false path between the clocks) now also take ``scan_en``'s launch
against the other clock: 7,670 ``core_clk`` endpoints from its ``fab_clk``
budget and 236 ``fab_clk`` endpoints from its ``core_clk`` budget, at each
corner (``build/signoff/soria_fh/timing/shift/SS/audit.tsv``). Each of these
endpoints is also timed, setup and hold, from the budget of its own clock,
which no exception covers.

4.1 Run R19
-----------

R19 ran the whole sign-off command on the top of A1 with the configuration of
fb0b497 and ``--record``: SIGNOFF PASS, 29 checks, setup +10.2 ps at SS and
hold +10.1 ps at FF (as run G10s), 206.28 mW with the IR analysis' allowance.
The record now holds 52,002 timed endpoints (43,953 in release 1.3's record,
with its own netlist and the shift mode's case analysis), 14 exceptions (15)
and 16,207 excepted endpoints (733), the last for the reason above.

4.2 Clean clone (run A3)
------------------------

``make signoff`` in a clean clone of commit 9b3629d, beside the locked
files, rebuilt both levels identical to A1 (netlists and DEFs equal byte for
byte) and gave SIGNOFF PASS on the bank (29 checks, record compared) and on
the top (30 checks, record compared), ``test-pins`` passed, and the project's
checks ended ``13 passed, 5 failed``, the five being the rows of
``tb/pending`` (flat-timing on the boundary skew alone, check-targets,
insertion, clock power and power). Verdicts in ``runs/signoff_a3_verdicts.txt``.
``make ci`` (``.ci/run``, empty ``HOME``) passed 14 of 14 in clean clones of
83ea606 and 9b3629d.

5. Release 1.3 (run A2)
=======================

A clean clone of deb1b31 rebuilt release 1.3 with ``make layout``; its flat
shift sessions gave the released figures (hold +9.4 ps at FF, skew 14.9 /
13.8 ps at FF / SS, as run REL4). ``scripts/test_pin_timing.tcl`` and
``scripts/flat_timing.tcl`` of commit 5c21839, with the shift SDCs of commit
0e8b2ee, then timed its test pins. Worst slacks in ps:

=============  ==================  =============  ============  ==========================================
Pin            Timed               Setup, SS      Hold, FF      Endpoints
=============  ==================  =============  ============  ==========================================
``scan_en``    bank                +3,069.0       +37.9         3,922 SE, 32 clock gates, 8 SRAM pins
``scan_en``    top, bank views     +5,794.4       +21.6         7,019 SE, 562 clock gates, 8 bank pins
``scan_en``    flat                +5,369.4       +21.6         39,245 cells
``test_mode``  top and flat        +7,557.4       +39.4         5 reset registers, 8 bank pins (not read)
=============  ==================  =============  ============  ==========================================

So the released design meets the test pins' timing as the shift mode now
states it, although its own sign-off did not time them.

6. What was not run
===================

The test pins were not timed at TT. Releases 1.0 to 1.2 were not timed again
with the new SDCs.
