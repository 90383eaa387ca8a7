.. ============================================================================
.. x1_extraction_correlation.rst : flow extraction against sign-off's
.. ============================================================================

##################################################
X1: correlation of the flow's extraction
##################################################

Run X1 compares the parasitics that the flow extracts with those of the
sign-off extraction, on the signed-off layouts: the top of run R8 (commit
ad2e31d) and the bank of run R6. Every figure below comes from the router's
timer (4 threads) on the same ``8_finish.odb``, the kit's libraries and the
functional SDC of the level, with only the SPEF changed. The top is timed with
the bank's slow and fast views.

1. Cause
========

On the top the router's own SPEF (``6_final.spef``) gave +16.6 ps of setup
at SS, where sign-off's SPEF gave +4.7 ps (sign-off's own report: +4.8 ps).
The 20 worst setup paths are the event paths from the west banks to the
egress registers and the request paths into banks 3 and 7. On those the
router's SPEF read 6 to 17 ps faster:

* wire delay on the data path 7 to 15 ps less,
* cell delay 3 to 15 ps more, because the drivers see more of their load,
* on the event paths, the launch clock at ``u_bank0/core_clk`` 14 ps earlier
  and the capture clock 8 ps earlier, from the wires of the clock trunk
  along the spine.

The totals of the nets agree. Over the 265 nets of these paths the router's
total capacitance is 0.997 times sign-off's and its total resistance 0.991
times, so neither a layer's values, the via resistance nor the corner
differs (both extract model 0 of the rules, and sign-off uses one SPEF for
SS, TT and FF). What differs is where the coupling capacitance sits. The
router spreads each wire's coupling along its length in pieces of about
50 ohms. OpenRCX, the sign-off extractor, puts all the coupling of a segment
on its far node and splits only the grounded part between both ends. A
segment of a long straight wire is a single resistor, so its coupling moves
to the far end. On one repeater net of the worst path (``net516``,
787 ohms, 8.0 fF in both files) sign-off's SPEF holds 4.33 fF of coupling
on one node behind its 621 ohm segment:

.. code-block:: text

   router     17 resistors of 37 to 49 ohms, 0.14 to 0.33 fF of coupling at each node
   sign-off   *RES 3 *48376:20 *48376:22 620.775, with 4.33 fF of coupling on *48376:22
   timer      load_slew18027/A wire delay 4.15 ps (router), 5.48 ps (sign-off)

The Elmore delays of these 265 nets, worked out from both files, come to
0.77 times sign-off's for the router. On the short nets of the hold paths
the router finds 23% more capacitance than sign-off, most of it as ground
(coupling share 5% against 32%), so its cells are slightly slower and hold
read up to 1.7 ps too well at FF. The bank has no long wires and differs by
4.6 ps of setup at most.

2. Router options tried
=======================

The table gives the top's setup slack at SS with the router's extraction
under each option. None moves the coupling to the segment ends, and the
combinations that come near sign-off's figure do so by chance.

==================================================  ===========
Extraction                                          Setup (ps)
==================================================  ===========
router, as in the flow                              +16.6
``-coupling_threshold 0.1``                         +16.6
``-max_res 1000`` (one resistor a net)              +16.0
``-cc_model 0`` (no coupling)                       +27.3
``-context_depth 0``                                +25.7
``-lef_res``                                        -1.5
three older versions of the router's extraction     +10.3
an older version with ``-max_res 1000``             +1.8
cut resistances set on the tech layers              +16.6
OpenROAD's extraction of the router's DEF           +4.7
sign-off's SPEF                                     +4.7
==================================================  ===========

3. Fix
======

Every extraction step of the flow (route, clock trim preparation, clock trim,
finish and timing views) now calls ``extract_spef`` in ``flow/common.tcl``.
It writes the loaded layout as DEF, and ``flow/extract.tcl`` has OpenROAD
read it with the same LEF files, take the via values of the platform's
``setRC.tcl``, extract with ``rcx_patterns.rules`` and write the SPEF, which
the stage then reads as before. The finish passes its own ``6_final.def``,
the file that sign-off reads. On the R8 top and the R6 bank the SPEF so made
is identical to sign-off's, byte for byte apart from the date line.

The extraction takes 45.7 s on the top against 2.6 s for the router's, and
7.7 s on the bank. Of the top's time, in a separate run, OpenROAD spent
15.2 s reading the DEF, 24.5 s extracting and 4.4 s writing.
The top's build runs it five times and its three views once each, which adds
about 6 minutes. A failing extraction stops the stage (tried with a command
that exits 1).

4. Results
==========

The worst slacks of both levels are given below for the router's SPEF
(before), the flow's new SPEF (after) and sign-off's SPEF, in ps. The
sign-off column is the router's timer on sign-off's file, which its own timer
matches to 0.1 ps at the top. At the bank sign-off reports +8.6 ps of setup
on the same file. That path starts at an input port whose delay counts from
a register's clock, and the two timers take it from different registers
(244.3 ps in sign-off's report, 240.0 ps in the router's), so the 4 ps lie
in the constraints, not in the wires.

=========  =========  ======  ======  ========
Level      Check      Before  After   Sign-off
=========  =========  ======  ======  ========
top        setup SS   +16.6   +4.7    +4.7
top        hold FF    +11.5   +10.2   +10.2
bank       setup SS   +12.2   +12.7   +12.7
bank       hold FF    +6.6    +6.7    +6.7
=========  =========  ======  ======  ========

The 20 worst setup paths of the top at SS are listed below by sign-off's
order. Cell counts every cell arc of the data path from the launch clock pin,
the bank's clock-to-output arc included, wire counts the nets and slew is
the one at the endpoint.

==================================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
endpoint                            before                      after                       sign-off
----------------------------------  --------------------------  --------------------------  --------------------------
(ps)                                cell   wire   slew   slack  cell   wire   slew   slack  cell   wire   slew   slack
==================================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
ev_data_q[33]                       823.1   55.8   68.7   21.9  820.5   69.5   73.2    4.7  820.5   69.5   73.2    4.7
ev_data_q[84]                       823.3   50.6   90.9   21.3  820.2   62.9  101.5    5.2  820.2   62.9  101.5    5.2
ev_data_q[92]                       828.2   51.4   53.1   23.9  823.2   65.0   58.4    9.0  823.2   65.0   58.4    9.0
ev_data_q[60]                       829.8   54.0   50.3   19.9  823.1   64.9   52.4   10.0  823.1   64.9   52.4   10.0
ev_data_q[101]                      823.8   60.5   44.1   20.7  814.0   74.5   45.0   11.3  814.0   74.5   45.0   11.3
ev_data_q[41]                       827.6   49.4   75.4   21.5  820.1   60.6   80.3   11.5  820.1   60.6   80.3   11.5
u_bank3/req3_data[24]               463.9   39.5   62.1   21.3  456.8   53.1   67.2   11.6  456.8   53.1   67.2   11.6
u_bank7/req0_data[7]                457.2   45.8   29.0   25.2  454.7   59.0   30.1   11.6  454.7   59.0   30.1   11.6
ev_data_q[97]                       827.9   56.6   43.9   20.8  822.7   64.7   47.3   12.0  822.7   64.7   47.3   12.0
ev_valid_q[0]                       825.9   56.0   38.4   24.6  823.1   65.6   40.8   12.3  823.1   65.6   40.8   12.3
u_bank3/req2_data[94]               481.1   44.3   48.6   22.6  465.7   56.0   36.9   13.2  465.7   56.0   36.9   13.2
u_bank3/req2_data[134]              458.1   41.3   62.4   24.0  445.5   50.7   52.5   13.5  445.5   50.7   52.5   13.5
u_bank3/req2_data[58]               467.7   46.2   62.6   23.1  455.9   61.3   68.4   14.6  455.9   61.3   68.4   14.6
u_bank7/req0_data[103]              463.8   42.3   46.9   25.5  455.6   57.1   48.1   14.9  455.6   57.1   48.1   14.9
u_bank3/req3_data[92]               454.0   41.4   46.6   23.3  445.8   54.4   51.2   15.0  445.8   54.4   51.2   15.0
ev_data_q[15]                       821.0   59.7   58.9   22.8  815.6   66.4   59.4   16.2  815.6   66.4   59.4   16.2
u_bank3/req1_data[63]               440.9   40.1   61.6   22.4  433.3   50.8   62.4   16.4  433.3   50.8   62.4   16.4
u_bank7/tw_data[94]                 427.3   43.1   36.0   26.1  416.2   56.2   34.1   16.4  416.2   56.2   34.1   16.4
ev_data_q[80]                       834.7   47.4   41.3   24.0  827.6   56.6   43.0   16.5  827.6   56.6   43.0   16.5
ev_data_q[107]                      822.1   48.0   60.0   31.3  818.2   60.1   65.7   16.8  818.2   60.1   65.7   16.8
==================================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The other three sets of 20 paths were compared in the same way. The table
gives the largest slack difference from sign-off over each set of 20, then
the slack of its worst path by each SPEF, all in ps.

=====  ========  ======  =====  ======================================  ======  ======  ========
Level  Check     Before  After  Worst path                              Before  After   Sign-off
=====  ========  ======  =====  ======================================  ======  ======  ========
top    setup SS  17.2    0.0    ``u_egress.ev_data_q[33]``              +21.9   +4.7    +4.7
top    hold FF   1.7     0.0    ``stage3_request_q[126]`` of lane 2     +11.5   +10.2   +10.2
bank   setup SS  4.6     0.0    ``request_q[47]`` of lane 2, entry 2    +12.5   +12.7   +12.7
bank   hold FF   1.2     0.0    ``request_q[157]`` of lane 0, entry 1   +7.2    +6.7    +6.7
=====  ========  ======  =====  ======================================  ======  ======  ========

The flat reading of both levels, as the clock trim's measurement reads
them, takes the new files with ``read_spef -path`` for each bank. Its worst
setup at SS went from +15.6 ps on the router's files to +6.5 ps on the new
ones. The new top file leaves 42 more drivers unannotated, all of them input
ports that the netlist does not use (``ahb_haddr``, ``ahb_hburst``,
``ahb_hprot``, ``ahb_htrans`` and three bits of each ``rxN_data``), as in
sign-off's file.

5. Setup guard of the top
=========================

The top's ``routed_setup_margin`` of 20 ps covered the gap between the two
extractions, now 0.0 ps on every compared path. What remains is the drift
between the last repair and the final layout. In the R8 build the clock
trim left +19.9 ps on its own extraction and the finish read +16.6 ps on the
same kind of extraction, a loss of 3.3 ps. A margin of 10 ps, the stage's
default, covers that with room and gives the long boundary paths 10 ps back.
The level's setting can therefore be removed.

6. Not checked
==============

No layout was rebuilt with the new extraction, so the effect on the route
and clock trim repairs, on the trim's choice of bank clock drivers and on the
flat timing is not measured. The finish script notes that the router's
extraction drops the router's patches from the database in memory.
OpenROAD's extraction runs apart and leaves them, so the repairs after the
route stage now start from the routed shapes as written. The split by
metal layer was not worked out, because each net's total resistance and
capacitance agree.
