.. ============================================================================
.. README.rst : run log of the layout and sign-off runs
.. ============================================================================

########
Run log
########

1. Runs
=======

The table lists every run that decided something, in order. Slacks are the
worst at the slow corner (SS) for setup and at the fast corner (FF) for hold,
in ps, as the run's own reports give them. Commits name the state of the
inputs that the run read. A run whose record is linked has a page of its own.

=====  ==========  =====  ==============  ======  ========  =====  ========  =====  ==========  ===========================
Run    Commit      Level  Stage reached   WNS     TNS       Hold   Overflow  DRC    Area (um2)  Record
=====  ==========  =====  ==============  ======  ========  =====  ========  =====  ==========  ===========================
S1     c19635f     bank   synthesis       +3      0         n/a    n/a       n/a    7,100       first synthesis, below
S1     c19635f     top    synthesis       +6      0         n/a    n/a       n/a    3,454       first synthesis, below
P1     8832ae0     bank   placement       0       0         n/a    n/a       n/a    7,709       :doc:`p1_top_test_pins`
P1     8832ae0     top    placement       -252.4  -180,533  n/a    n/a       n/a    121,265     :doc:`p1_top_test_pins`
P2     1985771     top    placement       0       0         n/a    n/a       n/a    121,265     :doc:`p1_top_test_pins`
C1     1985771     top    scan shift      n/a     n/a       n/a    n/a       n/a    n/a         :doc:`c1_top_scan_enables`
R1     a718bd8     bank   sign-off        +15.2   0         +4.2   0         0      2,243       :doc:`r1_bank_signoff`
B1     211ac1c     top    testbench       n/a     n/a       n/a    n/a       n/a    n/a         :doc:`b1_bench_bridge`
F1     211ac1c     both   flat timing     -583.6  -7,238    -75.6  n/a       n/a    n/a         :doc:`f1_flat_timing`
=====  ==========  =====  ==============  ======  ========  =====  ========  =====  ==========  ===========================

Areas are cell area without SRAMs at synthesis and at the bank's sign-off, and
the placer's design area (cells, taps and macros) at placement. DRC counts the
router's markers; the kit's KLayout deck found no marker beyond the stock
blocks' in R1.

2. First synthesis
==================

The first synthesis of the trial netlist (run S1) counted 7,782 cells in the
bank, 3,922 of them flops and 4 SRAMs, and 22,057 at the top, 7,047 of them
flops and 8 bank instances. The plan estimated 22,000 and 18,000. ``WAYS`` is
at its largest accepted value, 4, and a lower value would move the bank
further from its estimate, so it stays at 4 and the planned size is corrected
in the specification. Synthesis estimated +3 ps (bank) and +6 ps (top) of
setup slack at 800 ps with estimated wires.

.. toctree::
   :hidden:

   p1_top_test_pins
   c1_top_scan_enables
   r1_bank_signoff
   b1_bench_bridge
   f1_flat_timing
