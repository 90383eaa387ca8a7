.. ============================================================================
.. n1_spare_cells.rst : release 1.4 spare cells, runs N1 to N9
.. ============================================================================

####################################
Release 1.4 spare cells: runs N1 to N9
####################################

1. Spare grid and reach
=======================

The spare script (``flow/spares.tcl``) placed 14 groups in the bank on a
28 um grid and 26 at the top on a 56 um grid, with no site dropped. Its own
report, written before port buffering and repair, gave the worst reach below;
``make check-spares`` read the placed and final DEFs.

=====================  =====================  =====================
Figure                 Bank                   Top
=====================  =====================  =====================
groups, complete       14, 14                 26, 26
spare cells            182                    338
spare area             21.84 um2, 1.11%       40.56 um2, 0.77%
worst reach, script    26.54 um               53.87 um
worst reach, placed    27.11 um (input1845)   see section 3
=====================  =====================  =====================

The worst reach on the placed bank is a port buffer that repair added after
the script ran. ``make check-spares-faults`` failed the check on each of ten
faulted copies of the placed bank, each on its own kind (group, input,
output, reach), while the clean DEF passed.

2. Bank clock of the spare flops (runs N1 to N9)
================================================

The bank's latest register must stay no later than release 1.2's, 145.4 ps at
SS and 97.7 ps at FF from the views. All nine runs share one placement
(commit of the spare script, 5_place), so the differences are the tree's and
the trim's.

=====  ===============================================  ================  ==============================
Run    Spare flops' clock, trim                          Insertion SS/FF   Result
=====  ===============================================  ================  ==============================
N1     stand-ins on the nearest register tap, sized     146.7 / 99.1      two channel leaves 1.0 and 1.6
       like the registers                                                 ps late, no leaf cell helps
N2     as N1, aimed 5 ps early at SS                     145.8 / 101.9     later at FF
N3     as N1, sized at SS and FF                         147.2 / 102.0     BUFx16f stand-ins loaded the
                                                                          register taps
N4     band groups on register taps, channel groups      160.0 / 109.1     way 0's read gate 15 ps late:
       on taps of their own                                               its tap carried two stand-ins
                                                                          in the channel
N5     a tap of their own for each region                stopped           SRAM way 3's branch missed the
                                                                          slew aim on the loaded root
N6     one spare tap on the root, a stand-in for each    147.2 / 99.3      way 0's read leaves 2.2 ps
       region                                                             late, no better leaf
N7     N6, the trim also tries the gates' input pads     146.4 / 98.8      a resized leaf moved 3.5 ps
                                                                          from its prediction
N8     N7, third trim round                              144.1 / 99.2      every leaf of one queue entry
                                                                          late at FF
N9     N8, the trim also tries the gates                 143.4 / 96.8      kept (60f18aa)
=====  ===============================================  ================  ==============================

Two causes stood out. A spare leaf drives two flops, too light a load for
any leaf cell to pull it back once routing has made it late, and a long drop
down a compare channel scales less from SS to FF than the register branches,
so the spare branch is sized at both corners to come at least 4 ps early.
And any spare cell on a register tap's net put wire on that net: in N4 the
tap that feeds way 0's read gate carried two stand-ins 20 to 30 um down the
channel, and the gate's pad and leaves came 15 ps late once routed. The spare
flops therefore hang on a branch of their own from the root, with one tap.

Where every leaf below one gate comes late, no leaf cell brings them back
(way 0's read gate in N6, a queue entry's gate in N8), so the trim measures
the gates and their input pads as well. N9's trim resized way 0's read pad
(BUFx3 to BUFx6f) and one queue entry's gate (ICGx6p67DC to ICGx8DC) with
three leaves, and its third round found nothing to change.

N9, from its own reports: setup +34.8 ps at SS, hold +9.3 ps at FF, 11,244
cells, 1,368 hold-buffer cells by the stage's count (release 1.3: 1,364),
SLVT 3.3% (release 1.3: 2.7%; the spare branch adds about 20 SLVT clock
cells).

3. Bank sign-off (runs N10 and R17)
===================================

The first sign-off of the bank with spares (N10) failed in every check that
reads the final netlist: the tie nets were named as their tie cells
(``spare_0_tie_high``), and the sign-off command's netlist reader refused a
cell whose name a net already had. The nets are now ``spare_K_low`` and
``spare_K_high``, which left the layout as it was. The record run R17 gave
SIGNOFF PASS with 28 checks. Its figures, beside release 1.3's record R16:

==============================  ===========  ===========
Figure                          R16 (1.3)    R17 (1.4)
==============================  ===========  ===========
setup at SS                     +33.1 ps     +39.1 ps
hold at FF                      +6.1 ps      +8.0 ps
power with the IR allowance     19.20 mW     19.51 mW
workload power                  12.76 mW     13.07 mW
cell area                       2,169 um2    2,192 um2
==============================  ===========  ===========

``make check-clock-slew`` finds the bank's worst clock pin at the inputs of
the spare branch's stand-ins, 76.7 ps at SS against the 90 ps limit (release
1.3: 45.0 ps). The spare tap, a BUFx16f in the band, drives eight BUFx16f
stand-ins up to 90 um down the compare channels, and no tap size met the
tree's 45 ps aim, so the largest was kept. A tap nearer each channel, or
smaller stand-ins, remains to be tried.

The power breakdown puts 0.043 mW in the 182 spare cells (mostly the spare
flops' clock pins) and 0.238 mW in the 20 clock cells of the spare branch, so
the spares account for 0.28 of the bank's 0.31 mW rise.
