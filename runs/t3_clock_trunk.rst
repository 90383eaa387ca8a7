.. ============================================================================
.. t3_clock_trunk.rst : layout runs L1 to L16 of the designed clock trees
.. ============================================================================

##################################################
Runs L1 to L16: designed clock trees, release 1.2
##################################################

Release 1.1's core clock trees were the tree builder's own: 624.5 ps from the
top's pin to its latest register at SS and 373.8 ps at FF, 238 ps inside the
bank, and 26,570 hold-repair cells on the die. Release 1.2 builds both trees
by script (specification, Clocks), re-derives the bank's hold budgets from a
15 ps boundary skew, and pads hold with delay cells sized to the need. The
runs below were full layouts of both levels in ``build/``, each judged at the
clock stage and again after routing, with ``make flat-timing`` where the
finished layout was reached. They decided the structure that the release
run REL3 then signed off. Figures at the clock stage are placement estimates and
carry the 5% late derate. Routed figures are flat, the mean of early and late
arrival, from the clock trim's measurement (``clock_trim_SS.txt`` and
``clock_trim_FF.txt``) or from ``make flat-timing``.

1. Runs
=======

The table gives each run's change and what it showed. Skew is the boundary
skew of ``make flat-timing`` (widest gap between a bank's port registers and
the top's registers on the same paths), or the trim's prediction where the
run stopped before it.

=====  ==================================================  ===================================================
Run    Change                                              Result
=====  ==================================================  ===================================================
L1     top trunk, H-tree and register branches of          gated top registers 70 ps later than ungated ones,
       BUFx12f and BUFx16f (RVT); builder on the tap       skew 77.0 ps at SS and 46.0 ps at FF; bank hold
       nets and every gated net; bank hold budget +4 ps    cells 3,143 (more than release 1.1's 2,581)
L2     gates as the builder's sinks, each sized for its    gated and ungated registers within 20 ps; skew
       load; trunk in SLVT                                 about 38 ps at SS and 25 ps at FF
L3     scan chains reordered by clock arrival before       bank hold cells 1,520, top 3,296, die 15,456;
       hold repair; branches aimed 20 ps late; skew        scan links went from 10,952 cells to 1,080 in the
       bound 10 ps below the taps                          banks; skew 20 ps at SS (trim's prediction)
L4     bank tree built by script (four SLVT levels)        bank insertion 144 ps at SS, bank hold cells 938
L6     trim also sizes the register branches' first       skew 20.8 ps at SS and 21.3 ps at FF; top
       cells; builder from SLVT buffers                    insertion 410.0 ps at SS and 290.8 ps at FF;
                                                           die hold cells 9,846
L7     trunk wires of double width and spacing, 145 um     the router tapered every segment of the rule's
       pitch; east branch split north and south            nets to the default width, so the stages were
                                                           slower than derived, and the east registers came
                                                           60 ps after the banks; undone
L8     east branch turned north and south by a buffer      the builder built four levels below each east
                                                           tap; east still 60 ps late; undone
L9     one east tap in the middle of the east strip,       east within 5 ps of the banks at SS, 15 ps late
       builder limited to BUFx12f, BUFx16f and BUFx24      at FF
L10    bank tree sized on global routes, leaves sized      bank port-register spread 11.4 / 9.2 ps (was 14.7
       for their own registers                             / 12.7); skew 15.4 ps at SS and 11.8 ps at FF;
                                                           top insertion 422.8 ps at SS; die hold cells
                                                           9,373
L11    the trim chooses the branches' cells for the        skew 13.4 ps at SS and 12.5 ps at FF; but the
       least worst skew over all banks                     bank's final netlist failed equivalence on 2
                                                           registers (next section)
L13    scan reorder moves the path to ``scan_out`` only    bank equivalence, RTL and gate-level checks pass;
       through buffers that serve it alone; the bank's     bank SIGNOFF PASS (28 checks), 815 hold cells,
       clock nets named apart from their cells             17.43 mW
L14    the same, top rebuilt                               the trim predicted 20.1 ps: the east branch came
                                                           12 ps late at FF and 4 ps early at SS
L16    delay cells of the branches SLVT as the clock       skew 14.2 ps at SS and 16.8 ps at FF; top
       stage places them; the trim takes each bank's best  insertion 446.1 / 315.4 ps as first read (317.9
       driver into the choice of the branches' cells, and  ps from the finished views, below); die hold
                                                           cells 9,296
       chose among SLVT, LVT and RVT cells (it took an
       RVT BUFx24 for ``west_branch_delay0_buffer`` and
       an LVT BUFx12f for bank 0's driver)
=====  ==================================================  ===================================================

2. Trunk against its derivation
===============================

The specification derives a 100 um pitch and about 36 ps a stage at SS for a
BUFx24 (SLVT) on M6, 105 ps from the pin to the root. The routed path of run
L16 from the pin to the clock pin of a column 3 bank reads, at SS with the 5%
late derate and a falling edge, as below. Each stage's delay holds the cell
and the wire to the next cell.

==================================  ========  ============================
Stage                               SS (ps)   Wire to the next cell (um)
==================================  ========  ============================
pin, ``trunk_0_buffer``             33.2      96
``trunk_1_buffer``                  42.8      96
``trunk_2_buffer``                  45.2      96, to the root
``root_buffer``                     45.0      beside it, to the delay cells
two delay cells ahead of the        50.7      124, to the half buffer
H-tree (BUFx8, BUFx16f)
``bank_east_half_buffer``           65.9      62, to the column tap
``bank_column3_buffer``             41.7      41, to the bank driver
``u_bank3_clock_driver``            27.4      6, to the bank's pin
==================================  ========  ============================

The repeated stages read 43 to 45 ps, or 41 to 43 ps without the derate,
against 36 ps derived. The derivation took a 20 ps input edge and the next
buffer's 2.3 fF alone, while the routed stages see 17 to 19 ps edges but
their wires detour to reach the cells' pins (16 fF of load against 20 fF
derived for the wire and pin together, and more resistance through the vias).
The root was reached in 166 ps. The H-tree's half stage is the slowest, since
its buffer drives 124 um with two delay cells ahead of it, which the balance
to the top's registers asked for.

Run L7 tried the wider wires that a longer pitch would need. The router took
the non-default rule on every net but drew every segment at the default width
(the DEF marks each ``TAPER``), so the rule bought nothing and the pitch stayed
at 100 um.

3. Fault found in run L11 and its fix
=====================================

The bank's sign-off run on the layout of L11 failed ``rtl`` and ``equiv`` on
two registers (``u_pipeline.issue_key_q[37]``, ``u_pipeline.issue_price_q[29]``)
and the gate-level runs. The equivalence checker, run on the netlists of the
clock stage's steps, passed after the bank's tree and failed after the scan
reorder. The reorder had moved the input of ``load_slew2265``, a repair buffer
that drove both the old last flop's path to ``scan_out`` and logic, to the new
last flop. It now moves the path to the port only through buffers that serve
it alone. The same run found the bank's new clock cells and nets under one
name, which stopped the sign-off command's netlist reader, and the nets were
renamed. Run L13 passed both.

4. Results of run L16
=====================

The table gives the figures of the layout that the release was built from,
from ``make flat-timing``, ``make check-clock-insertion`` and ``make
hold-breakdown``.

==========================================  ====================  ====================
Figure                                      Release 1.1           Release 1.2, REL3
==========================================  ====================  ====================
top insertion, latest sink, SS / FF         624.5 / 373.8 ps      446.1 / 317.9 ps
bank insertion, latest sink, SS / FF        238.0 / 130.7 ps      145.4 / 97.7 ps
boundary skew, SS / FF                      18.6 / 22.0 ps        14.2 / 16.8 ps
bank port-register spread, SS / FF          12 / 10 ps            11.3 / 9.1 ps
hold-repair cells, bank / top / die         2,581 / 5,922 /       815 / 2,776 / 9,296
                                            26,570
flat setup at SS, hold at FF                +9.6 / +4.7 ps        +10.0 / +9.5 ps
==========================================  ====================  ====================

The release run REL3 rebuilt the same layout from commit 8a86eb2 (its final
DEFs and the top's netlist equal to run L16's line for line), and its figures
are in the table. Its own fast view of the top read 317.9 ps at FF, where run
L16's record had read 315.4 ps; the other figures are equal. Run V1
(``v1_fast_view.rst``) found the view to repeat exactly, and L16's reading to
have been taken while its views were still being written. This record gave
the branches' cells as SLVT only; that holds for the cells that the clock
stage places, not for those that the trim resizes.

Two targets are missed. The top's insertion at FF is 317.9 ps against
270 ps, because the SLVT clock cells lose only 0.71 of their delay from SS to
FF where the plan's estimate took 0.6, and the east branch sets the latest
top register. The boundary skew at FF is 16.8 ps against 15 ps, because the
east branch, long wires and its own tree, scales from SS to FF unlike the
banks' branch, and one cell on each branch and each bank driver cannot match
both corners. Both stand in ``tb/pending``.

5. What was not run
===================

Only the trim's two corners were measured for each run before L10. Clock-pin
slew, the power table and the top's sign-off ran on the release's layout
alone (run REL3), which rebuilt run L16's layout from its commit.
