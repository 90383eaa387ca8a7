.. ============================================================================
.. p2_power_recovery.rst : release 1.3 power runs W1, L17 to L19, Q1 to Q7
.. ============================================================================

##############################################
Release 1.3 power runs: window, SRAM gate, top
##############################################

1. Baseline in the workload window (run W1)
===========================================

Release 1.2's sign-off power was averaged over the whole workload run. Run W1
took the power of release 1.2's layouts (commit 8a86eb2, as rebuilt by REL3)
again over the workload's measuring window, 2,609.6 to 4,209.6 ns, with the
sign-off command's power group alone, and ``make power-breakdown`` broke both
levels down by group (``power_breakdown_1_2.txt``, written by that target from
``scripts/power_breakdown.py``). The bank's figure rises in the window, where
the lookups run at their sustained rate.

===================================  ===============  ===============
Figure, TT, mW                       whole run        window (W1)
===================================  ===============  ===============
bank                                 17.43            19.35
bank SRAMs (4)                       14.00            14.08
bank SRAM clocks                     n/a              13.45
top's own cells                      43.81            47.17
top clock network                    7.52             7.52
die (top's own cells and 8 banks)    183.25           201.93
SRAMs of the die                     112.0            112.6
===================================  ===============  ===============

The top's W1 run counted its banks at 17.43 mW, the bank's whole-run figure on
record, so its die figure is the top's own cells plus eight times the bank's
W1 figure. These window figures are the baseline of release 1.3's targets.

2. SRAM clock gate and the bank's insertion (runs L17 to L19)
=============================================================

The SRAM's clock is gated by its access inside ``soria_sram``, and the bank's
tree ends each SRAM branch in that gate. The first gated bank (L17) drew
12.76 mW in the window against 19.35 mW. Its SRAM clock pins toggled on 52.5%
of the window's cycles, bank 0's share of the lookups, and each SRAM drew
1.90 mW (1.92 mW for way 0). Its latest register came later than release
1.2's, through five queue and read-register leaves that the tree stage's
estimate had put on time.

=====  ==============================================  =====================  ===============
Run    Change                                          Bank insertion SS/FF   Result
=====  ==============================================  =====================  ===============
L17    SRAM gate as the SRAM branch's leaf             146.5 / 101.1 ps       later than 1.2
L18    leaf trim, one round, no margin                 146.9 / 98.3 ps        a resized leaf's
                                                                              new wires moved
                                                                              it 2 ps late
L19    leaf trim, two rounds, 1 ps margin              145.1 / 97.6 ps        kept (f044b98)
=====  ==============================================  =====================  ===============

Release 1.2 read 145.4 ps and 97.7 ps from the same views. L19's first round
resized four leaves, its second found one leaf 0.26 ps over the goal with no
better cell, still under release 1.2's arrival. The bank's sign-off (R14,
commit e894492) gave SIGNOFF PASS, setup +33.1 ps at SS and hold +6.1 ps at FF,
and the gate's enable met its gating check with +154.0 ps at SS.

3. Top clock network (runs Q1 to Q7)
====================================

The breakdown put 4.32 mW of the top's 7.52 mW clock network in the tree
builder's buffers below the taps. They drove 562 clock gates and 2,593 ungated
registers, of which 1,280 were the event counters, whose enable synthesis folds
into the adder, and 880 the egress data registers, which followed the banks
on every cycle. Each change below keeps the function and latency; the
patches are kept beside this record (``q5_top_gating.patch`` for Q1, Q2 and Q5
to Q6, ``q3_table_write_hold.patch`` for Q3). Runs Q1 to Q3 came before the
window was set, so their power is over the whole run; Q5 to Q7 are in the
window. Skew is the boundary skew of ``make flat-timing``, limit 15 ps.

=====  ===========================================  =====  ==========  =========  ===========  ================  ===================
Run    Change to the top                            Bank   Clock (mW)  Own (mW)   Skew SS/FF   Insertion SS/FF   Result
=====  ===========================================  =====  ==========  =========  ===========  ================  ===================
L16    release 1.2 (SLVT gates sized for load)      1.2    7.52 w      43.81 w    14.2 / 16.8  446.1 / 317.9     as released
Q1     counters gated by their event                1.2    6.65 w      41.25 w    15.4 / 17.0  418.0 / 298.5     skew missed
Q2     Q1, egress data taken with its valid         1.2    6.26 w      39.78 w    13.3 / 15.0  430.7 / 305.2     met on 1.2's bank
Q3     Q2, table-write word held between writes,    1.2    6.24 w      41.26 w    13.3 / 10.9  432.6 / 308.9     flat setup -10.9 ps
       builder without BUFx24
Q4     Q2 on release 1.3's bank                     1.3    n/a         n/a        22.6 / 25.4  487.6 / 346.0     east tree 6 levels
Q5     Q2, egress valid bits gated too              1.3    6.39        44.91      16.0 / 14.4  407.0 / 289.9     skew missed at SS
Q6     Q1 on release 1.3's bank                     1.3    6.78        45.00      15.2 / 15.1  427.5 / 302.3     skew missed
Q7     release 1.2's top RTL on 1.3's bank          1.3    7.23        46.36      13.8 / 14.9  418.2 / 296.6     shipped
=====  ===========================================  =====  ==========  =========  ===========  ================  ===================

(w: whole workload run; the others are in the window.)

Gating the counters and the egress data took the clock network to 6.26 mW over
the whole run, 17% below release 1.2, and the top's own cells to 39.78 mW, but
no build of it on release 1.3's bank held the boundary skew. The tree
builder's tree below the east tap, 56 egress gates and 8 valid registers along
the east edge, came out 4 to 6 levels deep from one placement to the next (Q2
and Q4 share their RTL), and the register branches and the bank branch were
balanced to whichever was latest, so the delay cells put in front of the
others scaled unlike it from SS to FF. In Q4 both the register branch and the
bank branch needed four delay stages. Q5 gated the valid bits too, so that no
ungated register needed a deeper level than the gates, which gave the
shallowest east tree and the lowest insertion, but its skew at SS was 16.0 ps
after a trim that had predicted 14.0 ps. Q3's two further measures saved 0.02
mW, raised the top's own cells by 1.5 mW and broke flat setup, and the
breakdown showed no other group whose gating pays: the crossbar carries a
request on every cycle of the window.

The top is shipped with release 1.2's RTL (Q7), whose clock network draws
7.23 mW in the window against the 6.02 mW target (80% of W1's 7.52 mW), and
the target stays open. A scripted tree below the east tap, as the trunk above
it already is, would take the builder's variation out of the east branch;
that was not tried.

4. What was not run
===================

Q1 to Q3 were measured with the whole-run activity, not the window, and Q4's
power was not measured. No sign-off command run was made of Q1 to Q6. The
IR drop of the gated bank at full load is in the release record.
