.. ============================================================================
.. t1_clock_trim.rst : bank clock trim after routing, and its flat timing
.. ============================================================================

######################################################
T1, T2, F3 and F4: bank clock trim and flat timing
######################################################

Run T1 is the first build of the top with the clock trim stage (commit
5c0a5ee, ``make finish-top``), and run F3 its flat timing across both levels
(``make flat-timing``). The bank is that of run R6, whose whole sign-off on
the same GDS gave SIGNOFF PASS.

1. Cause
========

Flat timing on the layout of run R5 put the top's 927 boundary registers at
545.2 to 566.6 ps at SS and each bank's 3,003 port registers over 28.6 ps,
but the eight banks started 17 ps apart: bank 0 at 531.0 ps, bank 1 at
548.1 ps. The tree builder gives each bank's clock pin a buffer of its own.
After routing the pins came 11 ps apart, and the buffers differed in size
(BUFx6f to BUFx12f), so the slew at the pins ran from 23 to 37 ps, and the
bank's internal latency grows with it. With a perfect alignment the skew
would be half the two spreads, about 25 ps.

2. Stage
========

``flow/clock_trim_prep.tcl`` writes the routed top's netlist and extracted
wires and the driver of each bank's clock pin. ``flow/clock_trim_measure.tcl``
reads both levels flat, as the flat timing does, once at SS and once at FF,
and gives each driver every buffer size from BUFx2 to BUFx24 in the three
threshold flavours (36 cells). ``flow/clock_trim.tcl`` takes for each driver
the cell with the least skew at the worse corner, with the driver's slew at
SS at most 45 ps, resizes it on the routed database, legalizes the resized
cells alone and routes their nets again. The measurement reproduced the flat
timing's figures of R5 to 0.1 ps for the cells in place.

Its report (``build/soria_fh/reports/clock_trim.rpt``) gives the skew that the
measurement predicted, on the wires before the change:

.. code-block:: text

   bank     driver                   was                        SS     FF   now                        SS     FF
   u_bank0  clkbuf_leaf_0_core_clk   BUFx12f_ASAP7_75t_R      35.6   22.6   BUFx12_ASAP7_75t_R       26.1   18.3
   u_bank1  clkbuf_leaf_3_core_clk   BUFx6f_ASAP7_75t_R       31.5   21.2   BUFx4f_ASAP7_75t_L       26.5   19.1
   u_bank2  clkbuf_leaf_5_core_clk   BUFx12f_ASAP7_75t_R      32.3   18.0   BUFx12_ASAP7_75t_R       25.3   17.9
   u_bank3  clkbuf_leaf_7_core_clk   BUFx8_ASAP7_75t_R        25.0   18.2   BUFx8_ASAP7_75t_R        25.0   18.2
   u_bank4  clkbuf_leaf_1_core_clk   BUFx12f_ASAP7_75t_R      28.7   17.4   BUFx4_ASAP7_75t_SL       25.6   20.0
   u_bank5  clkbuf_leaf_2_core_clk   BUFx12f_ASAP7_75t_R      30.2   15.8   BUFx4_ASAP7_75t_SL       24.6   18.8
   u_bank6  clkbuf_leaf_4_core_clk   BUFx12f_ASAP7_75t_R      29.1   16.2   BUFx4f_ASAP7_75t_L       25.3   16.9
   u_bank7  clkbuf_leaf_6_core_clk   BUFx8_ASAP7_75t_R        27.5   17.5   BUFx4_ASAP7_75t_L        25.4   17.4

   setup wns SS                 10.2 ps
   hold wns SS                  40.2 ps
   setup wns FF                213.1 ps
   hold wns FF                  11.5 ps
   7 drivers resized

The incremental route left no violation and no antenna. The level has 49,936
cells, 20.0% of them SLVT, as before the trim.

3. Flat timing (F3)
===================

With the new wires the skew came out up to 1.9 ps above the prediction
(bank 7), and every bank passes at both corners:

.. code-block:: text

   func  SS  setup     6.2 ps  hold   31.0 ps  skew  27.3 ps u_bank7  PASS
   func  FF  setup   209.8 ps  hold    7.6 ps  skew  19.9 ps u_bank7  PASS
   shift SS  setup  6698.5 ps  hold   31.0 ps  skew  27.3 ps u_bank7  PASS
   shift FF  setup  7340.0 ps  hold    7.6 ps  skew  19.9 ps u_bank7  PASS

   bank     banks    earliest-latest mean    tops    earliest-latest mean mean gap off mean     skew
   u_bank0   3003   540.6-569.1     547.1     927   544.2-565.3     549.1      2.0     18.2     25.0
   u_bank7   3003   542.9-571.5     549.5     927   544.2-565.3     549.0     -0.4     15.8     27.3

The worst setup path at SS, +6.2 ps, runs from the last flop of a bank 0
chain to the port ``scan_out[2]``, timed in the functional mode against the
port's budget; in R5 the worst was +16.2 ps. Bank 0 is clocked about 10 ps
later than before, which its output paths lose: the worst of its event paths
to the egress registers has +11.5 ps. Hold is unchanged, +7.6 ps inside a bank at FF.

4. Earlier attempt
==================

Before the trim, the only handle was the lag at the bank pins given to the
tree builder. Lags of 15, 22 and 30 ps gave 32, 36 and 39 ps at SS, because
the builder rebalances the whole tree and the routing then moves the pins
apart again.

5. Repair after the trim (T2, F4)
=================================

The top's whole sign-off on T1 (run R7) read setup -3.9 ps at SS on 7 paths
from bank 0's event outputs to the egress registers, where the router's
figure had been +10.2 ps: bank 0 is clocked about 10 ps later, and the
routing stage had repaired setup on the old arrivals. From commit ad2e31d
the trim stage repairs setup to the level's margin of 20 ps and hold again
on its own extracted wires, with every unchanged cell locked while the
repaired ones are legalized; 97 cells were resized by that repair. The
router then reads +19.9 ps at SS and +11.5 ps of hold at FF, and the flat
timing (F4):

.. code-block:: text

   func  SS  setup    14.6 ps  hold   31.0 ps  skew  27.3 ps u_bank7  PASS
   func  FF  setup   209.8 ps  hold    7.6 ps  skew  19.9 ps u_bank7  PASS
   shift SS  setup  6696.8 ps  hold   31.0 ps  skew  27.3 ps u_bank7  PASS
   shift FF  setup  7340.0 ps  hold    7.6 ps  skew  19.9 ps u_bank7  PASS

The top's whole sign-off on T2 (run R8) gave SIGNOFF PASS with setup
+4.8 ps at SS, so the sign-off extraction still reads these boundary paths
about 15 ps slower than the router's own.
