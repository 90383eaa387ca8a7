.. ============================================================================
.. c1_top_scan_enables.rst : scan shift simulation of the placed top
.. ============================================================================

###############################################
C1: clock gates that stopped the top's chains
###############################################

Run C1 (commit 1985771), the first scan shift simulation of the placed top,
flushed a pattern and walking bits through all 37 chains, with the placed bank
netlist in every bank. The 32 bank chains passed. The top's own chains failed:

.. code-block:: text

   scan shift soria_fh: 37 chains, 5 failed, 30828 bits checked, 2009 wrong

Cause. Synthesis inferred 722 clock gates at the top and tied their test
enables low. In shift mode a flop behind such a gate is clocked only when its
functional enable happens to be high, so the chains lost and held bits.
``check_floorplan.tcl`` gained an item that every clock gate's test enable
comes from ``scan_en``, and it failed on the same database.

Fix. The scan step of the flow moves the test enable of every clock gate onto
``scan_en`` and removes tie cells left without a load. After the fix the same
simulation passed with 0 of 30,828 bits wrong, and the floorplan check passed
all 30 items.
