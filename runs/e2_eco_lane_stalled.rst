.. ============================================================================
.. e2_eco_lane_stalled.rst : run E2, the LANE_STALLED ECO on the released top
.. ============================================================================

##############################################
E2: LANE_STALLED ECO on the released top
##############################################

1. Change
=========

Release 1.1 counts, in ``LANE_STALLED``, the edges at which a lane's record
is held off at the port (interface specification, Counters and Revisions).
The RTL change (``eco/lane_stalled.patch``) adds a register ``held_off_q`` to
each ingress lane, loaded with ``rx_valid & ~rx_ready`` outside reset, which
drives the lane's counter, and removes the crossbar's ``stall_q``. The bank
does not change.

The change is made as an ECO on the release 1.0 top's final database
(``build/soria_fh/8_finish.odb``), in three stages of ``flow/eco1/``, each
saving its database in ``build/soria_fh_eco1``:

==========  ===================================================================
Stage       Action
==========  ===================================================================
edit        In each lane: the stall register and the AND gate of its input are
            removed, and with them a buffer that fed one of them alone. A new
            scan flop ``held_off_q``, an inverter on ``rxL_ready`` (before its
            port buffer), an AND3 with the lane's ``rxL_valid`` and a reset-tree
            net that is low in reset, and two delay cells (HB4, HB2) from the
            ``rxL_valid`` pin are placed beside the lane's ``ready_q``. The
            new register takes ``ready_q``'s clock leaf net and scan enable. The
            counter's enable net moves from the removed register to the new
            one. Only the new cells are legalized, in room made by taking out
            the fillers within 2 um; the touched nets are routed anew.
repair      Every released cell is held (dont_touch, locked). ``repair_design``
            buffers the four held-off nets, which run some 90 um to the
            counters. Setup and hold repair run only where the extracted wires
            show a miss, and none did.
finish      Fillers in the gaps (named ``ECO1_FILLER_*``), final database,
            DEF, netlist, extraction by OpenRCX, and the chains walked from
            every scan input to its scan output into ``scan_chains.txt``.
==========  ===================================================================

The chain of each new register is that of its lane's ``ready_q``, which in
every lane is also the chain of the removed stall register, so every chain
keeps its length (1,709, 1,710, 1,710 and 1,710 on ``core_clk``, 180 on
``fab_clk``): lane 3 joins chain 32, lane 2 chain 33, lanes 0 and 1 chain 34.

2. Trials
=========

The first trials used a plain buffer for ``rxL_valid`` and the repair's own
setup and hold runs. Loading the released input buffer of ``rxL_valid`` with
the new gate cost its setup path 43 ps (-33.6 ps at SS on ``rx1_valid``), so
the new gate got a cell of its own at the pin. Hold from the pin then missed
by 30 ps at SS and FF on the new registers (minimum input delay 0). A hold
repair on the whole layout padded a hundred released input paths that met
hold on extracted wires, because the timer estimates changed wires afresh
after ``repair_design``, and with released cells unlocked its legalizer moved
two released buffers by 0.3 um. The final script locks every released cell,
gives the path its hold with two delay cells beside the register (one HB4
alone left up to 2 ps at FF), and runs setup or hold repair only on a miss.

=========================  ==========  ==========  ============  ============
Trial                      Setup SS    Hold FF     Cells added   Cells moved
=========================  ==========  ==========  ============  ============
buffer, whole repair       +4.1 ps     +5.7 ps     54 (resized   2
                                                   30 more)
HB4 at the pin             +8.9 ps     +8.3 ps     111           0
two delay cells, final     +9.9 ps     +5.8 ps     24            0
=========================  ==========  ==========  ============  ============

The slacks are the flow's own, on OpenRCX wires, worst over the whole top.
The final stage's hold at FF is the released layout's own worst path (the
ingress head registers from the rx pins). On the final layout the new
registers' inputs have 18.9 ps or more of hold at FF and 73.6 ps or more of
setup at SS.

3. Results
==========

Figures of the ECO top beside release 1.0's. The ECO's frozen figures come
from the sign-off command's ``frozen`` check against the release's final
DEF.

=================================  =====================  =====================  ============
Figure                             Release 1.0            Release 1.1 (ECO)      Runs
=================================  =====================  =====================  ============
setup, worst, SS (sign-off)        +9.7 ps                +9.8 ps                R11, R12
hold, worst, FF (sign-off)         +4.8 ps                +5.6 ps                R11, R12
setup and hold, flat, SS / FF      +9.5 / +5.7 ps         +9.6 / +4.7 ps         F5, F6
boundary clock skew, SS / FF       18.6 / 22.0 ps         18.6 / 22.0 ps         F5, F6
clock-pin slew, top, SS / FF       76.1 / 64.2 ps         76.1 / 64.2 ps         K1, K2
power, workload at TT              184.0 mW               184.0 mW               R11, R12
static IR drop, VDD / VSS          1.53 / 1.41%           1.53 / 1.41%           R11, R12
cells of the top                   51,122                 51,137                 R11, E2
cells added / removed              n/a                    24 / 9 (at most 28 /   R12
                                                          12)
cells resized / moved              n/a                    0 / 0 (at most 0)      R12
nets rerouted                      n/a                    71 (at most 72)        R12
scan chains, bits wrong            0 of 30,832            0 of 30,832            scan runs
=================================  =====================  =====================  ============

The sign-off run R12 (``signoff run signoff/soria_fh_eco1.toml --record``)
passed 27 checks, among them frozen (outline, pins, pin order, ports,
placement and clock tree, with the removed and added registers listed under
``except``), goals, DRC on 392 of the 1,960 windows, LVS, slack, clocks and
IR drop. Its gatesim, size and equiv checks found no reference netlist,
because ``make equiv-top-eco`` was rebuilding the patched copy's synthesis as
the run started; run R12b ran those three alone on the same layout and all
passed. The verdict lines are in ``runs/signoff_soria_fh_eco1_r12.txt``.
The whole run of the release (REL2) repeats every check in one run.

The project's own checks on the ECO top all passed: ``make flat-timing``
(F6), ``make check-clock-slew`` (K2, 9,229 clock pins of the top), ``make
check-targets`` (5 of 5; SLVT 19.3% of 51,137 cells), ``make
equiv-top-eco`` (two proofs, 44 of 44 hash registers), ``make
scan-sim-top-eco`` (37 chains, 0 failed) and ``make xcheck-eco``. The
equivalence was seen to fail on a copy of the ECO netlist whose new AND3 of
lane 0 was made an OR3 (no proof, exit 2). The ECO's timing views give the
same clock insertion delays as the release's, to the 0.01 ps of the tables.

The scan row compares ``make scan-sim-top`` on the release's placed netlist
with ``make scan-sim-top-eco`` on the ECO's final netlist, both run on this
machine for this record.

The picture shows the changed area at the west end of the spine, with the
new cells in red (``make eco-picture``).

.. image:: soria_fh_eco1_change.png
   :width: 300px

4. Not covered
==============

The worst hold of the top (+5.6 ps at FF, the ingress head registers from
the rx pins) is the release's own path and was left as it was. Further DRC
draws of the ECO top (seeds 3, 4 and 5, on the layouts of the release run
REL2) passed with markers only in the stock rules and, with REL2's draw,
covered 808 of the 1,960 windows and 15 of the 16 windows that hold an added
or removed cell (fillers included); they are recorded in the closure record's DRC section.
The scan shift of the ECO top runs on its final netlist with the clock gates
of size x4 modelled as the x1 cell, which has the same function.
