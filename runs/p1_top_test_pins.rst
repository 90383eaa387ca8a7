.. ============================================================================
.. p1_top_test_pins.rst : first placement of both levels
.. ============================================================================

##################################
P1 and P2: placement and test pins
##################################

Run P1 (commit 8832ae0) placed both levels on their floorplans at full size.
The bank met 800 ps at SS with its flow SDC. The top missed by 252.4 ps with a
TNS of -180,533 ps, and every failing endpoint started at ``scan_en`` or
``test_mode``:

.. code-block:: text

   wns max -252.4
   tns max -180532.6
   wns without test  -111.1 (scan_in[28] -> u_bank7/scan_in[0])

Cause. The flow SDC released the two test pins from case analysis so that one
hold repair would cover the scan paths, and gave them input delays on both
clocks. The fabric-clock delay put them under the 800 ps bound of the fabric
to core crossing, which left about 325 ps for a buffer tree across the whole
die. Repair spent its effort there, and the real paths were left at -111 ps.

Fix. The flow SDC now times only hold from the test pins and the scan inputs.
Their setup is judged at sign-off, in the shift mode at 10 ns, where the paths
have over 6 ns of slack. Run P2 (commit 1985771) placed the top again:

=====================  ========  =======
Figure                 P1        P2
=====================  ========  =======
WNS (ps)               -252.4    0
TNS (ps)               -180,533  0
worst non-test (ps)    -111.1    +19.2
cells                  34,593    33,900
SLVT share             15.1%     14.2%
=====================  ========  =======
