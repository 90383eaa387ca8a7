.. ============================================================================
.. g1_top_register_trees.rst : release 1.4 top register trees, runs G1 to G10
.. ============================================================================

##############################################
Release 1.4 top register trees: runs G1 to G10
##############################################

1. Structure
============

Below the west and east register branches the top's clock gates and ungated
registers are reached by a scripted tree (``flow/soria_fh/clock_tree.tcl``).
Sinks are clustered by place, leaves take at most 16 clock pins or 20 fF and
each stage above at most 16 inputs or 45 fF, and every cluster of a branch is
reached through the same number of stages. A clock gate is the leaf of its own
registers. Ungated boundary registers, other registers and spare flops have
leaves of their own. With the gated RTL the west branch holds 580 gates and
42 leaves (70, 10, 3 and 1 cells above them, four stages and the gate) and
the east branch 64 gates over 350 um (12, 2 and 1 cells). The tree builder
builds only ``fab_clk``. All runs read the gated top RTL of commit 5899c36.

2. Runs
=======

Skew is the boundary skew of ``make flat-timing`` (limit 15 ps at SS and FF),
insertion the top's latest register from its views (release 1.3: 418.2 /
296.6 ps). G1 read release 1.3's bank, the others the bank with spares of run
N9.

=====  =================================================  =============  ==============  ===============
Run    Change                                             Skew SS/FF     Setup / hold    Insertion SS/FF
=====  =================================================  =============  ==============  ===============
G1     first scripted tree, every cluster balanced to     20.3 / 21.0    +10.6 / +9.4    424.1 / 304.4
       the mean of all registers
G2     stage nets held to M6-M7 and priced there,         27.4 / 13.7    +11.8 / +8.5    430.0 / 296.6
       boundary registers clustered and balanced apart,
       first boundary trim
G3     per-branch offsets, larger starting sizes          16.7 / 15.9    +7.9 / +9.3     not read
G4     leaf nets held too, light gates in the trim        23.9 / 21.1    +11.2 / +8.3    not read
G5     leaf nets released, one trim aim, leaves move at   19.4 / 17.7    +9.7 / +9.3     not read
       most two sizes
G6     trim works top-down through the stage cells        12.9 / 13.2    +36.8 / +9.3    423.6 / 301.2
G7     G6 on the placement with spares                    18.4 / 19.4    +10.0 / +9.3    not read
G8     G7, stage load 60 fF                               stopped        n/a             n/a
G9     G7, spare leaves join the nearest first-stage      20.6 / 16.4    +17.9 / +8.4    not read
       cluster
G10    G6's code at commit b58faae, with spares           see section 4  see section 4   see section 4
=====  =================================================  =============  ==============  ===============

G1 to G5, G8 and G9 were trials on top of commit 5899c36 whose working
states were not kept. G6 and G7 ran the code committed as b58faae, G7 on a
placement with spares, and G10 rebuilt G7 from the commit.

3. Causes
=========

Before routing, the router priced clock nets by the layer range of
``set_routing_layers -clock`` and ignored the clock wire setting, so the
stage nets were routed anywhere from M2 to M7: in G1 one 126 um east stage
net took M5 for half its length where its twin took M7, and the north egress
registers came 12 ps late. The stage nets are now held to M6 and M7 and
priced there, which brought the west tree's estimate within 1 to 2 ps of the
routed tree. Long vertical M7 nets in the east still route slower than priced
(edges of 55 to 72 ps against 42 ps).

G1 balanced every cluster to the mean of all registers, so the boundary
registers already spread 23 ps at the clock stage. They are now clustered
apart and balanced alone, which brought the west span to about 9 ps before
routing. A trim on the routed top (``flow/soria_fh/boundary_measure.tcl`` and
``boundary_trim.tcl``, stage 7_leaf) measures the stage cells, gates and
leaves above the boundary registers at SS and FF with the bank views, top
down, and aims at the mean of all boundary registers. With it, G6 met the skew
at both corners with the release 1.2 clock trim after it.

On the placement with spares, the spare leaves tip both branches into one
more stage, which makes them 17 to 30 ps later. The banks then needed 41 ps
of delay cells, the branches came out about 8 ps early against the banks
after routing, and neither the boundary trim nor the clock trim recovered it.
G9 kept the depth by hanging the spare leaves on the nearest first-stage
cluster and missed at 20.6 / 16.4 ps. The structure therefore still depends
on the placement, and the skew with spares stays open.

4. The committed top with spares (run G10)
==========================================

G10 built the top from commit b58faae in the project's build folder, on the
bank of N9, and repeated G7 exactly (skew 18.4 / 19.4 ps, flat setup
+10.0 ps). Its figures beside release 1.3's:

==========================================  ==============  ==============
Figure                                      Release 1.3     G10
==========================================  ==============  ==============
boundary skew, SS / FF                      13.8 / 14.9     18.4 / 19.4
flat setup at SS / hold at FF               +15.9 / +9.4    +10.0 / +9.3
insertion, latest register, SS / FF         418.2 / 296.6   453.8 / 327.3
egress gates' enables from banks 0 and 4    none gated      +141.1 ps (SS)
SLVT share                                  18.6%           31.8%
SLVT share after placement repair           16.3%           22.4%
hold-repair cells, die                      9,800           10,717
clock network, window                       7.23 mW         7.28 mW
clock network, estimate at the clock stage  n/a             8.33 mW
top's own cells, window                     46.36 mW        50.22 mW
spares' own power (cells; clock cells)      none            0.082; 0.240 mW
==========================================  ==============  ==============

The estimate (``runs/clock_estimate_1_4.txt``, from G10's clock stage before
routing) read 14% above the measurement. The gates and their clock pins hold
2.94 mW and the scripted stages 4.27 mW, which the breakdown lists as trunk and
branches (``runs/power_breakdown_1_4_g10.txt``). The crossbar launch and
spine repeaters rose from 19.21 to 23.78 mW, with the SLVT share: it rose
already in the placement's repair, before any clock tree: G10's placement
holds 2,031 more SLVT rebuffer cells than release 1.3's. Placed again from
G10's scanned netlist, the top read 20.1% without the spare groups and 22.7%
with release 1.3's bank view (against 22.4%), so the gated RTL adds about 4
points and the spare groups about 2, and the bank's view little. The
check of the spares (both levels), the scan shift through all 37 chains, the
equivalence of the final top netlist (44 of 44 hash registers, 986 output
bits) and the four-state run passed on G10.

5. Sign-off checks of G10
=========================

The sign-off command ran nine of its checks on G10 (run G10s, with ``--only``):
structure, equiv, rtl, gatesim, crossings, lvs, electrical, slack and clocks
all passed, with setup +10.2 ps at SS and hold +10.1 ps at FF, so the spare
cells and the spare flops on the chains raise no item there.

6. What was not run
===================

No whole sign-off command run was made of the top in release 1.4: drc, ir,
the record and the rest were not run, and power only as its own group. G6's power, SLVT and hold cells were read from its own reports
only. The skew on a second placement with spares, after a fix, remains to be
shown.
