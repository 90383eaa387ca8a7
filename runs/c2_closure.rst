.. ============================================================================
.. c2_closure.rst : closure under the frozen outline's limits
.. ============================================================================

##########################################################
R9 to R11, F5, K1: closure at the frozen outline
##########################################################

Runs R9 to R11 close both levels again under the limits of the RTL freeze:
an outline goal on each level and a bank cell ceiling of 16,000, which is a
bound for the size check and no longer a planned size. The RTL is unchanged
since commit d5a3c86. The layout changes below were made one at a time and
judged on the flow's own reports before any sign-off run. Both levels were
then built from commit 55fc010's files by make's layout targets, and every later
commit changes only scripts that read the built layouts, and records.

1. Design rules
===============

Neither the kit's Liberty nor the SDC bounded fanout, and no SDC limited
transition, so the simple gates were held only to their own 4,000 ps. On the
bank of run R6, read at SS with sign-off's parasitics, 277 pins switched
slower than 227 ps and 68 slower than 320 ps. The worst was a NOR2x2 driving
one write-data bit into all four SRAMs, 51 fF, with 426 ps at its output and
390 ps at the SRAM pins, whose tables end at 227 ps. The top's worst data
slew was 149 ps. The largest fanouts were 50 (bank) and 47 (top).

Each mode's SDC now sets a data transition limit of 227 ps, a clock-path
limit of 90 ps and a fanout limit of 32, derived in the specification
(Budgets, Design rules), and the sign-off configurations hold the SDCs to
the data and fanout values. Repair in the flow meets them on both levels
(the final reports list no violator). Two further changes came out of the
first builds:

* On the top, setup repair on global routes had left a far load behind
  317 um of bare wire, 489 ps at SS. ``repair_design`` now runs again after
  each setup repair (routing stage, clock trim).
* With the SDC's clock-path limit as its aim, the tree builder shared one
  buffer between two bank clock pins and spread the banks' arrivals over
  26 ps; the clock trim, which needs a driver of its own at each bank, then
  could not reach them and predicted up to 36.6 ps of boundary skew. Built
  to a 45 ps target at SS (half the limit), every bank pin has its own
  driver, 11 ps apart.

``make check-clock-slew`` reads the slew at every pin of each level's clock
network (ports, both sides of tree buffers and clock gates, register, SRAM
and bank clock pins) on the final netlist and wires, at SS and FF in both
modes, and fails where one is over the SDC's limit (run K1, below).

2. Bank port registers
======================

Each bank's 3,003 port registers spread over 28.6 ps at SS, while the tree
builder alone balanced them to 10 ps. The SRAM clock buffers, hung on leaf
tree nets after the tree was built, caused it: their 100 um wires slowed
those nets, and the net that fed the event register's clock gate came 35 ps
late, so the 110 event registers were clocked last. Each SRAM buffer now
hangs from a tap buffer beside the chosen net's driver, with a repeater
halfway where the wire would pass the 72 ps slew aim, and each candidate net
is judged by its miss of the registers' mean arrival plus the delay that it
adds to the net's other loads. The four attempts are given in the table.

=====================================  =========================================
SRAM clock hook-up                     Result on the bank
=====================================  =========================================
buffer on the leaf net (before)        port registers over 28.6 ps; SRAM input
                                       slew 95 ps after routing, over 90
the same, nets over the aim left out   no net within 72 ps for way 3
BUFx4f tap, repeater where needed      two SRAMs 30 ps late, which moved the
                                       view's insertion delay, and the top's
                                       boundary skew rose to 31 to 46 ps
                                       before the trim
BUFx12f tap, repeater where needed     SRAMs within 4 ps of the mean, port
                                       registers over 11.9 ps (SS) and
                                       10.0 ps (FF)
=====================================  =========================================

The top's lag at the bank clock pins follows the bank: the bank's latest
register is now about 13 ps (SS) and 11 ps (FF) after the mean of its port
registers, so the lag is 12 ps in place of 22.

3. Reset bypass
===============

On the first top built with these changes, the shift mode's hold from
``core_rst_n`` through the test-mode bypass to the reset registers read
-1.0 ps at FF (-2.6 ps flat). The functional SDC's false paths on the pin
had kept the flow from repairing it. The flow's SDC now takes them back for
hold, leaving only the synchronizer untimed, and the repaired path meets.

4. Runs
=======

Run R9 was the bank's whole sign-off on an intermediate build: SIGNOFF FAIL,
because the SRAM tap's cell and net shared a name, which the sign-off
command's Verilog reader refuses (gatesim, equiv, rtl, structure,
crossings, power, ir and parasitics failed). The net was renamed; its record
row was taken back. Run R10 is the bank's whole sign-off with ``--record``
on the final bank: SIGNOFF PASS, 28 checks passed. Run R11 is the top's
whole sign-off with ``--record``: SIGNOFF PASS, 29 checks passed, with the
bank's run R10 for its levels check. It reads setup +9.7 ps at SS and hold
+4.8 ps at FF (both modes), 184.0 mW, a drop of 1.53% on VDD and 1.41% on
VSS against the top's 2.0%, and DRC (392 of 1,960 windows) and LVS pass.
Excerpts are in ``runs/signoff_soria_bank_r10.txt`` and
``runs/signoff_soria_fh_r11.txt``, and the figures in ``runs/signoff.csv``.

The table gives the figures before (runs R6, R8 and F4 on commit ad2e31d)
and after (runs R10, R11 and F5 on the layout built from commit 55fc010).

===============================================  ================  ================
Figure                                           Before            After
===============================================  ================  ================
bank setup at SS, sign-off                       +8.6 ps (R6)      +20.9 ps (R10)
bank hold at FF, sign-off                        +7.3 ps (R6)      +6.8 ps (R10)
bank cells, routed                               12,293            12,894
bank SLVT share                                  1.5%              5.6%
bank power, workload                             17.37 mW          17.34 mW
top setup at SS, sign-off                        +4.8 ps (R8)      +9.7 ps (R11)
top hold at FF, sign-off                         +10.2 ps (R8)     +4.8 ps (R11)
top cells, routed                                49,936            51,122
top power, workload                              185.1 mW          184.0 mW
top IR drop, VDD / VSS (limit 2.0%)              1.44 / 1.34%      1.53 / 1.41%
top SLVT share                                   20.1%             19.3%
flat setup at SS                                 +14.6 ps (F4)     +9.5 ps (F5)
flat hold at FF, top / inside a bank             +7.6 ps (F4)      +5.7 / +7.8 ps
bank port registers' spread, SS / FF             28.6 / 12.5 ps    11.9 / 10.0 ps
boundary clock skew, SS / FF (limit 30 ps)       27.3 / 19.9 ps    18.6 / 22.0 ps
worst clock-network slew, bank SS / FF           75.9 ps / n.m.    61.6 / 41.9 ps
worst clock-network slew, top SS / FF            61.5 ps / n.m.    76.1 / 64.2 ps
===============================================  ================  ================

The slews before were read at SS only, on the flow's own wires of that
layout (n.m.: not measured). The worst flat setup path at SS and hold path at FF are in
``runs/flat_timing_excerpt.txt``. The clock trim found no driver to change
on this layout: it predicted 14.7 to 22.1 ps of boundary skew with the
builder's cells, which the flat timing reads as 14.7 to 22.0 ps.

5. Clock-slew check (K1)
========================

``make check-clock-slew`` on the final layouts passes in all eight sessions:

.. code-block:: text

   soria_bank func  SS    4511 clock pins  worst   61.6 ps  limit  90.0 ps     0 over  clkbuf_3_5_0_core_clk/A   PASS
   soria_bank func  FF    4511 clock pins  worst   41.9 ps  limit  90.0 ps     0 over  clkbuf_3_5_0_core_clk/A   PASS
   soria_fh   func  SS    9229 clock pins  worst   76.1 ps  limit  90.0 ps     0 over  clkbuf_4_1__f_core_clk/A  PASS
   soria_fh   func  FF    9229 clock pins  worst   64.2 ps  limit  90.0 ps     0 over  clkbuf_4_1__f_core_clk/A  PASS

The shift sessions read the same figures. With the limit set below the
measured worst (``SLEW_LIMIT=60``), it failed as it should, exit 2:

.. code-block:: text

   soria_bank func  SS    4511 clock pins  worst   61.6 ps  limit  60.0 ps     5 over  clkbuf_3_5_0_core_clk/A   FAIL
   soria_fh   func  SS    9229 clock pins  worst   76.1 ps  limit  60.0 ps    11 over  clkbuf_4_1__f_core_clk/A  FAIL

6. Not run or left open
=======================

The sign-off command's DRC samples windows. On the bank, four further draws
(``make drc-seeds-soria_bank``, seeds 1 to 4) passed with markers only in the
stock blocks' rule classes, and with R10's draw they covered 72 of the 156
windows (``runs/drc_coverage_soria_bank.txt``). On the top, seeds 1 and 2
(``DRC_SEEDS="1 2"``) passed with markers only in the stock classes (15
rules), and with R11's draw they covered 721 of the 1,960 windows
(``runs/drc_coverage_soria_fh.txt``). Seeds 3 and 4 of the release 1.0 top
did not finish, and were run instead on the top as shipped in release 1.1
(the ECO top, the layouts of the release run REL2): in run D1, ``make
drc-seeds-soria_fh_eco1`` with seeds 3, 4 and 5 passed, each with markers
only in the same 15 stock rules (283,803, 282,337 and 274,228 markers, not
judged), and with REL2's own draw (280,973 markers in those rules) they
covered 808 of the 1,960 windows (``make drc-coverage-soria_fh_eco1
DRC_SEEDS="3 4 5"``, ``runs/drc_coverage_soria_fh_eco1.txt``). No marker lies
outside the stock blocks' classes, so there was nothing to fix. Of the 16
windows that hold the origin of a cell that the ECO added or removed,
fillers included, 15 were drawn (``make drc-eco-windows``,
``runs/drc_eco_windows_soria_fh_eco1.txt``); the one left, column 14, row
16, holds only a removed AND gate of lane 2 and three fillers in its place. The draws of seeds 3 and 4 took 108 and 106 minutes on
three cores each; seed 5 took 39 minutes on ten.

The top's hold at FF, +4.8 ps, is the thinnest margin, on the ingress lanes'
head registers, whose inputs may change at the mean clock edge. The routing
stage repairs hold on extracted wires to -1 ps only, to keep the repair off
the bank request pins.

The sign-off command's RTL comparison of the top still notes 44 compare
points on random cycles; ``make equiv-top-final`` proves them on the final
netlist (record E1).
