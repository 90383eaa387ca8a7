######################
Soria-FH specification
######################

Soria-FH is the options decode path of the feed handler ASIC, built on ASAP7
at 1.25 GHz, one per die. Four ingress lanes deliver message-aligned 160-bit
OPRA records from the 100GbE framers. The top level ``soria_fh`` decodes each
record, builds an 89-bit series key, hashes it to one of eight lookup banks and
one of 256 sets, and sends it through a 4x8 request crossbar. Each bank
``soria_bank`` is a hardened partition placed eight times (``u_bank0`` to
``u_bank7``). It looks the key up in ``WAYS`` SRAM ways, rescales the price and
emits a 112-bit series event on its own event lane at the east edge. Table
writes and counters are reached over 32-bit AHB-Lite on the 500 MHz fabric
clock.

Everything seen at the ports and registers, with all formats and codes, is
given in the interface specification. This document gives the structure,
clocking, floorplan and budgets that produce it.


========
Function
========

Each lane takes at most one record per ``core_clk`` cycle. The top decodes the
category and passes only the series-bearing categories (last sale, open
interest, end-of-day summary and quote) to a lookup. Other categories and bad
records are counted and dropped at the top. For a lookup, the top normalizes
the strike by its denominator code, assembles the key from root, expiry,
normalized strike and put/call, and hashes it to a bank and a set.

The bank compares the key with the word of every way of that set. On a hit it
rescales the price by its denominator code to a common fixed-point unit and
emits an event that carries the way's 18-bit series number. A miss emits no
event and is counted. A series always hashes to the same bank and each bank has
its own event lane, so the events of one series leave in order.

Software places each entry itself. It computes the hash of the key, chooses a
way and writes the whole table word to that bank, set and way, so the table
needs no search on insertion. The capacity is ``WAYS`` x 256 sets x 8 banks.


=========
Data flow
=========

A record passes the stages below from west to east. The ingress lane takes it
into a two-entry skid buffer, decodes it over three stages and hashes it. The
crossbar launch register drives a broadcast bus for each lane along the spine,
with one valid for each bank, and the addressed bank writes the request into
the queue of that lane. The bank's arbiter grants one request a cycle. The
granted request addresses every way, the ways' read data is registered, the
compare selects the hit way, and the bank registers the event at its pins. The
event crosses the spine to the egress register of its lane at the east edge.

Table writes take a separate path. The AHB slave stages the word and its
address in the fabric domain. A commit crosses to ``core_clk`` through a
four-phase handshake, and the table-write bus carries the word along the spine
through one pipeline register at its middle to every bank. The addressed bank
holds it in its table-write holding register, which has priority over every
lane at the arbiter. The bank's ``tw_done`` pulse returns to the bridge, which
then acknowledges the fabric side.

Counter events (records taken, dropped and bad, stall cycles, hits, misses and
table writes) are counted at the top in the core domain and read over the same
bridge.


======================
Pipeline and latency
======================

Edges are numbered from the ``core_clk`` edge at which ``rxN_valid`` and
``rxN_ready`` are both high (edge 0). The table gives the register that each
edge loads on an uncontended lookup.

=====  ===========  ===================================================================
Edge   Place        Work
=====  ===========  ===================================================================
0      top, west    ingress register and two-entry skid buffer take the record
1      top, west    category decode, field split, strike multiply (first half)
2      top, west    strike multiply (second half), key assembly, bad-record check
3      top, west    hash
4      top, west    crossbar launch (bank decode, credit check, broadcast register)
5      bank         lane queue write
6      bank         arbitration, SRAM address and enable captured by every way,
                    price multiply starts
7      bank         SRAM read data registered
8      bank         compare of all ways, series select, price multiply ends
9      bank         event register at the bank's pins
10     top, east    egress register launches ``evB_valid`` and ``evB_data``
=====  ===========  ===================================================================

The latency is the difference of the edge numbers, 10 cycles, against a limit
of 18. Every bank has the same registers on its path, so the latency is the
same for all eight by construction. A stage added for timing goes into every
bank's path at the same place, and the latency stated in the interface
specification changes with it. The price multiply runs beside the SRAM read
from edge 6 to edge 8 and adds no cycle.

No register stands between the launch register and the bank queues, nor
between a bank's credit register and the top's credit counters. A request
launched at edge t is written at t+1 and granted at t+2. The bank registers its
credit pulse at t+2, the counter takes it at t+3, and the launch at t+4 can use
it. The credit loop is therefore 4 cycles for every bank, and 4 credits for
each pair of lane and bank sustain one request per cycle from every lane to
every bank. A register added on either path must come with a shorter loop
elsewhere.


=====
Units
=====

Top
---

The top ``soria_fh`` holds the units below.

==================  =================================================================
Unit                Function
==================  =================================================================
ingress lane (x4)   skid buffer, decode, strike normalization, key, hash, registered
                    ``rxN_ready``
crossbar            broadcast bus for each lane with one valid for each bank, credit
                    counters for each lane and bank (32 counters of 0 to 4)
spine transport     table-write bus with one pipeline register at the spine middle,
                    reset register at the spine middle, credit and ``tw_done``
                    return wires
egress              event output registers for the eight lanes
AHB bridge          AHB-Lite slave on ``fab_clk``, table word staging, request and
                    acknowledge crossing to ``core_clk``
counters            records accepted, dropped by category and bad, and stall cycles
                    for each lane, hits, misses and table writes for each bank
reset and test      reset synchronizer, reset pipeline to the banks, core-ready flag,
                    ``test_mode`` bypass
==================  =================================================================

A lane stalls its registers of edges 1 to 4 together by clock enable while its
request ready for launch is for a bank that has no credit for the lane. The skid
buffer takes the record that arrives in the cycle in which ``rxN_ready`` falls.

The bridge's core side takes a request only when the synchronized request is
high, it has seen the request low since the last request it took or since its
reset, and ``core_ready`` is 1. It copies the fabric's staging registers at the
edge at which it takes the request. It raises the acknowledge when the job is
done and the request has stayed high throughout, and drops it when the
synchronized request is low. A request that falls before the job is done is
finished without an acknowledge. The fabric side starts a request only while
its synchronized acknowledge is low.

Bank
----

The bank ``soria_bank`` holds the units below. It has no bank number input, so
the eight copies are identical.

==================  =================================================================
Unit                Function
==================  =================================================================
lane queues (x4)    four entries each, written at edge 5, one clock gate per entry
arbiter             one grant a cycle, the table-write holding register first, then
                    round robin among the four lane heads
table clear         after reset, a zero word to every set of every way (256 cycles),
                    then ``table_ready``
ways (x ``WAYS``)   one ``soria_sram`` wrapper each around ``fakeram_256x128``
compare             key equality and valid per way, lowest hit way selects the series
rescale             32 x 20 bit multiply by a power of ten over three stages
event               event assembly, output register, miss pulse
credit return       one registered pulse per lane when a queue entry is freed
==================  =================================================================

Wrappers
--------

SRAMs are reached only through ``soria_sram``, clock gates only through
``soria_clock_gate`` (the kit's ICG cell, its test enable on ``scan_en``), and
synchronizers only through ``soria_sync`` (two flops, no reset). The kit's
Verilog model of ``fakeram_256x128`` ORs on writes and drives X after a cycle
without ``ce_in``, so the project uses its own model with correct writes, and
the design reads ``rd_out`` only in the cycle after a read. The wrapper forces
the SRAM's enable and write enable low while ``scan_en`` is high.

Only control state is reset. Queue entries, pipeline data, the bridge's staging
and command registers and its read-data register have no reset. This saves area
and keeps the bridge's data stable while either side is reset.


======
Clocks
======

The clocks of each mode are given in the table below. ``core_clk`` clocks the
whole datapath, every bank and the core side of the bridge. ``fab_clk`` clocks
only the AHB slave and its staging registers, and is asynchronous to
``core_clk``.

============  =======  ========  ==========  ===================  ==================
Clock         Mode     Period    Frequency   Setup uncertainty    Hold uncertainty
============  =======  ========  ==========  ===================  ==================
``core_clk``  func     0.8 ns    1.25 GHz    24 ps                8 ps
``fab_clk``   func     2.0 ns    500 MHz     40 ps                8 ps
``core_clk``  shift    10 ns     100 MHz     24 ps                8 ps
``fab_clk``   shift    10 ns     100 MHz     40 ps                8 ps
============  =======  ========  ==========  ===================  ==================

Three signals cross between the clocks, each through a ``soria_sync``: the
bridge's request (fabric to core), its acknowledge and the core-ready flag (core
to fabric). The staging, command and read-data registers cross without a
synchronizer, because the handshake holds them stable from before the request
rises until after the acknowledge is seen. Every crossing path and the
``core_rst_n`` input to its synchronizer are bounded to 0.8 ns by a maximum
delay that ignores clock latency, and have no hold check.

Clock gating is used throughout. Every register group with an enable (queue
entries, stalled lane stages, staging registers) is clocked through a
``soria_clock_gate``.

The bank's clock tree serves its registers and its SRAM clock pins from one
tree, with no separate macro tree. The bank's clock pin sits at the middle of
its pin edge. The top's tree runs as a trunk along the spine and reaches each
bank's clock pin early by that bank's insertion delay, as the bank's timing view
gives it at each corner. The clock budget across the boundary is given under
Budgets.


======
Resets
======

``core_rst_n`` is asynchronous at the pin. Both of its edges pass through a
two-flop ``soria_sync`` in the ``core_clk`` domain, and no logic uses the pin
asynchronously. The synchronizer's output ``core_reset`` (active high) is
registered once at the west end of the spine. That register ``core_reset_q``
resets every core control flop of the top synchronously and gates every ready
output (``rxN_ready`` is its ready register ANDed with ``~core_reset_q``). It
also drives the reset register at the spine middle, whose output is every
bank's ``core_rst_n`` pin (active low, synchronous). The reset therefore takes
effect in the top one edge after ``rxN_ready`` falls, and in the banks one edge
after that. In ``test_mode`` the synchronizer is bypassed and ``core_reset``
follows the pin.

After the release, each bank clears its table and raises ``table_ready``. The
top registers the AND of the eight ``table_ready`` outputs as ``core_ready``,
holds every ``rxN_ready`` low until it is 1, and passes it through a
``soria_sync`` to the fabric domain as the core-ready flag.

``fab_rst_n`` is the fabric's AHB reset, released synchronously to ``fab_clk``
by the fabric. It is the synchronous reset of the fabric domain without a
synchronizer, and is timed as an AHB input. The ``ahb_hreadyout`` register
resets to 1 and the ``ahb_hresp`` register to 0, and neither is gated by a
reset.

All other flops use a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. What each reset does at the ports, and its minimum length,
is given in the interface specification (Resets).


====
Test
====

Every flop except the two flops of the ``core_rst_n`` synchronizer is on a scan
chain. No chain mixes clock domains, and no chain ends on the first stage of a
synchronizer. Each bank has 4 chains in ``core_clk``. The top has 4 chains in
``core_clk`` and 1 in ``fab_clk``, so ``soria_fh`` has 8 x 4 + 4 + 1 = 37 scan
inputs and 37 scan outputs. Chains are balanced in length within each level
and domain, and are stitched by location after the first global placement.

Scan port indices map to chains as the table shows. ``scan_out`` uses the same
index as ``scan_in``.

==================  =======================================
``scan_in`` index   Chain
==================  =======================================
4B + C              bank B (0 to 7), chain C (0 to 3)
32 to 35            top core chains 0 to 3
36                  top fabric chain
==================  =======================================

In ``shift`` mode ``test_mode`` and ``scan_en`` are high and both clocks run at
100 MHz. ``test_mode`` bypasses the reset synchronizer. ``scan_en`` enables
every clock gate through its test enable and holds the SRAMs' enables low. In
``func`` both test inputs are low.


=========
Floorplan
=========

Arrangement
-----------

The die is a rectangle 1.6 times as wide as tall. A horizontal spine runs from
the west edge to the east edge through the middle of the die and holds the
top's own logic. The four north banks sit above it and the four south banks
below it. The west end holds the ingress lanes, the crossbar launch, the AHB
bridge and the counters, the spine middle holds the table-write and reset
pipeline registers, and the east end holds the egress registers. The spine is
the crossbar's own placement region. The channel limit of 10 um applies to the
gaps between neighbouring banks in a row.

The sketch below shows the first-estimate outline in um (not to scale).

.. code-block:: text

   y=359 +----+---------+--+---------+--+---------+--+---------+----+
         |    | u_bank0 |  | u_bank1 |  | u_bank2 |  | u_bank3 |    |
         |    |   MX    |  |   MX    |  |   MX    |  |   MX    |    |
   y=227 |    +---------+--+---------+--+---------+--+---------+    |
         |west                       spine                     east|
   y=132 |    +---------+--+---------+--+---------+--+---------+    |
         |    | u_bank4 |  | u_bank5 |  | u_bank6 |  | u_bank7 |    |
         |    |   R0    |  |   R0    |  |   R0    |  |   R0    |    |
   y=0   +----+---------+--+---------+--+---------+--+---------+----+
         x=0  40       161 171      292 302      423 433      554  574

Banks 0 to 3 form the north row from west to east, and banks 4 to 7 the south
row. Column c holds banks c and c+4. The partition master has all signal pins on
its north edge. South-row copies are placed R0 and north-row copies MX, so every
copy faces the spine and keeps its pins in the same west-to-east order. The
table gives each placement's lower-left corner on the first-estimate die.

==========  ==============  ===========
Instance    Origin (um)     Orientation
==========  ==============  ===========
u_bank0     (40, 227)       MX
u_bank1     (171, 227)      MX
u_bank2     (302, 227)      MX
u_bank3     (433, 227)      MX
u_bank4     (40, 0)         R0
u_bank5     (171, 0)        R0
u_bank6     (302, 0)        R0
u_bank7     (433, 0)        R0
==========  ==============  ===========

Inside the master the four SRAMs (16.72 x 84.00 um each, signal pins on one
long edge on M4) stand along the south edge in two mirrored pairs. The pin edges
of each pair face a compare channel of 24.06 um between them. Keep-outs of 2 um
separate the SRAMs from the bank's west, south and east edges and the two pairs
from each other. The queue and event logic lies in a band 46 um deep along the
pin edge. The channel gives each SRAM's signal pins room for about five hold
buffers. The table gives the SRAM placement in the master on the
first-estimate outline.

=====  ===============  ===========  ============================
Way    Origin (um)      Orientation  Pin edge
=====  ===============  ===========  ============================
0      (2.00, 2.00)     MY           east, facing channel 0
1      (42.78, 2.00)    R0           west, facing channel 0
2      (61.50, 2.00)    MY           east, facing channel 1
3      (102.28, 2.00)   R0           west, facing channel 1
=====  ===============  ===========  ============================

Bank outline
------------

The bank outline follows from its cells at 54% utilization (cells, taps and
SRAMs over the core). The figures below are first estimates from 22,000 cells,
about 3,800 of them scan flops and about 600 hold buffers on the SRAM inputs.
The first synthesis count corrects them here.

==================================================  ==========
Item                                                Area (um2)
==================================================  ==========
4 SRAMs at 16.72 x 84.00 um                         5,618
3,800 scan flops at 1.35 x 0.27 um                  1,385
18,200 other cells and taps, about 0.09 um2 each    1,620
total                                               8,623
==================================================  ==========

At 54% the core needs 8,623 / 0.54 = 15,969 um2. The outline is 121 x 132 um
(15,972 um2). Its height holds the SRAMs with their keep-out (86.0 um) and the
pin-edge band, and its width holds the four SRAMs (66.88 um), the two compare
channels and three keep-outs. The
floorplan script snaps the outline to the row and track grids.

Spine height
------------

All horizontal top-level traffic runs in the spine, because the banks block M1
to M6 and M7 is vertical. The busiest cut lies between columns 2 and 3. It
carries 676 request bits (4 lanes x 169), 678 event bits (6 banks x 113, valid
included), the table-write bus (119 bits) and the return paths, about 1,500
wires (estimate). These may use at most half of the M4 and M6 tracks across the
spine. The ASAP7 technology LEF gives a horizontal pitch of 0.048 um on M4 and
0.064 um on M6, so a spine of height H offers H / 0.048 + H / 0.064 = 36.46 H
tracks. Half of them carry 1,500 wires when H is at least 1,500 / 18.23 =
82.3 um. The spine is 95 um high, which gives 1,979 M4 and 1,484 M6 tracks.
Half of these, 1,731, leave 15% margin for the clock trunk, the power straps of
the spine's own rows and the spine's local wiring.

Die size
--------

The die size follows from the outline, the spine and the strips at the two
ends. The west strip (40 um) holds the ingress lanes, the crossbar launch, the
bridge and the counters beside the spine's mouth. The east strip (20 um) holds
the egress registers and the event pins that extend beyond the spine. Both
strip widths are first estimates.

============  ===========================================  ==========
Dimension     Sum                                          Size (um)
============  ===========================================  ==========
width         40 + 4 x 121 + 3 x 10 + 20                   574
height        2 x 132 + 95                                 359
============  ===========================================  ==========

The ratio is 574 / 359 = 1.599. The area outside the banks is 206,066 - 8 x
15,972 = 78,290 um2. At the bank's mean cell area the top's 18,000 cells take
about 2,500 um2 of it, some 3%, so the top is sized by its wires and not by its
cells.

Pins
----

All die pins lie on the west and east edges, on M4, one every third M4 track
(0.144 um), snapped to the track grid. The west edge holds the groups below
from north to south. The ingress lanes and the core clock and reset fill 650
slots (93.6 um) centred on the spine's axis, with ``core_clk`` on the axis, so
that the trunk starts at the middle of the spine's mouth.

========================================================  =====  ====================
Group, north to south                                     Pins   Place
========================================================  =====  ====================
``ahb_*``, ``fab_clk``, ``fab_rst_n``                     115    north of the lanes
``rx0_*``, ``rx1_*``                                      324    spine's mouth
``core_clk``, ``core_rst_n``                              2      spine axis
``rx2_*``, ``rx3_*``                                      324    spine's mouth
``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[36]``    39     south of the lanes
========================================================  =====  ====================

Within each lane the order from north to south is ``rxN_valid``,
``rxN_ready``, then ``rxN_data[159]`` down to ``rxN_data[0]``.

The bank master carries its 931 signal pins on its north edge, on M5, one every
second M5 track (0.096 um), in a span of 89.4 um centred on the edge. The groups
run from west to east as the table shows, which puts ``core_clk`` at 59.9 um,
within 1 um of the edge's middle.

==================================================================  =====
Group, west to east                                                 Pins
==================================================================  =====
``req0_*``, ``req1_*``                                              340
``tw_valid``, ``tw_way``, ``tw_set``, ``tw_data``                   119
``core_clk``, ``core_rst_n``                                        2
``req2_*``, ``req3_*``                                              340
``req_credit[3:0]``, ``tw_done``, ``table_ready``                   6
``ev_valid``, ``ev_miss``, ``ev_data[111:0]``                       114
``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``     10
==================================================================  =====

East-edge pin order
-------------------

The east edge carries the event lanes in bank order from north to south,
followed by the scan outputs. This order is the hand-off to the strategy block.
Each lane's 113 pins are contiguous, ``evB_valid`` first, then ``evB_data[111]``
down to ``evB_data[0]``. The 904 event pins are centred on the spine's axis at
the 0.144 um pitch, and slot k (0 at the north end) lies (451.5 - k) x 0.144 um
north of the axis. The table gives each lane's slots and its span.

=============================  ===========  ===============================
Lane                           Slots        Span from the spine's axis (um)
=============================  ===========  ===============================
``ev0_*`` (bank 0)             0 to 112     +65.02 to +48.89
``ev1_*`` (bank 1)             113 to 225   +48.74 to +32.62
``ev2_*`` (bank 2)             226 to 338   +32.47 to +16.34
``ev3_*`` (bank 3)             339 to 451   +16.20 to +0.07
``ev4_*`` (bank 4)             452 to 564   -0.07 to -16.20
``ev5_*`` (bank 5)             565 to 677   -16.34 to -32.47
``ev6_*`` (bank 6)             678 to 790   -32.62 to -48.74
``ev7_*`` (bank 7)             791 to 903   -48.89 to -65.02
``scan_out[0]`` to ``[36]``    905 to 941   -65.30 to -70.49
=============================  ===========  ===============================

Slot 904 is left empty between the last event pin and the first scan output.
The axis lies at y = 179.5 um on the first-estimate die.


================
Power and layers
================

Banks route signals on M1 to M6, and the top routes signals up to M7. M8 and
M9 carry power only. The grid of each level is given in the table below.

=======  ==========  ===========  ====================================================
Level    Layer       Direction    Use
=======  ==========  ===========  ====================================================
bank     M1, M2      horizontal   rails on every row
bank     M5          vertical     straps, also over the SRAMs' M4 supply stripes
bank     M6          horizontal   straps, which are the bank's supply pins
top      M1 to M6    as the bank  rails and straps of the top's own rows
top      M7          vertical     straps that join the banks' M6 pins
top      M8          horizontal   VDD and VSS straps in pairs along the bump rows
top      M9          vertical     VDD and VSS straps in pairs along the bump columns
=======  ==========  ===========  ====================================================

The feed points are VDD and VSS bumps on M9 on a 40 um square grid centred on
the die. VDD and VSS alternate in a checkerboard, VDD where the column and row
numbers add to an even number, so each net's bumps form a staggered array. On
the first-estimate die the columns lie at x = 27 + 40i um (i = 0 to 13) and the
rows at y = 19.5 + 40j um (j = 0 to 8), which gives 126 bumps, 63 of each net.
Each bump lands on the M9 strap of its own net beside its column's centre line.
Its feed point for the IR analysis is that strap at the bump's y.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The bank may drop 1.0% from its M6 pins to its cells and
SRAMs, and the top 2.0% from the bumps to the banks' pins and its own cells. At
the typical corner (0.70 V) these are 7.0 mV and 14.0 mV. The analysis counts
3.5 mW for each SRAM at full load (14 mW in each bank, 112 mW in all), because
the SRAM's Liberty view is typical only. Strap widths and the M7 pitch are set
by the power grid script to meet these limits.


=======
Budgets
=======

Corners and derates
-------------------

Timing holds at SS (0.63 V, 100 C) with 5% OCV, early and late, on cells and
nets. Hold is also checked at FF. SRAM instances carry a 10% derate because
their Liberty view is typical only. The uncertainties are those of the clock
table. SLVT cells are at most 28% of the cells at each level.

Clock budget
------------

Port budgets count from the mean clock arrival at the port registers, which is
the reference that sign-off's timing check uses. The top's input, output and
ready registers at its ports are balanced to within 30 ps of that mean, at SS
and at FF. The chip's clock tree reaches the ``core_clk`` pin early by the
top's insertion delay, as the top's timing view gives it at each corner, in the
same way that the top's trunk reaches each bank's clock pin early by that
bank's insertion delay. The bank's port registers and the top's boundary
registers are clocked within 30 ps of each other at SS and at FF. The length of
the trunk along the spine therefore costs no budget. An egress register at the
east end has 800 - 320 - 24 = 456 ps for its clock-to-output time, the output
buffer and the short wire to its pin, wherever the clock pin lies. The
same convention holds for ``fab_clk`` at the AHB ports.

Boundary budgets
----------------

The top's port budgets come from the requirements. The bank's budgets are
shares of the 800 ps period. They are derived from the worst of the eight
placements for setup and from the closest for hold, and are the same for every
copy. The longest boundary path runs about 540 um, from the launch register at
the west end to the far corner of a column 3 bank's pin edge, or from a column
0 bank to the east egress registers. At SS a buffered M4 or M6 wire of that
length takes about 200 to 300 ps (estimate). With about 50 ps for
clock-to-output or setup time, the 480 ps outside share of a request leaves at
least 130 ps of margin, and the 520 ps outside share of an event at least
170 ps.

Hold budgets come from the closest placement and the 30 ps clock agreement. A
top register beside a bank's pin edge can be clocked 30 ps before the bank's
mean arrival, and the kit's fastest flop changes its output 19.7 ps after its
clock at FF with the early derate. A bank input can therefore change 30 - 19.7
= 10.3 ps before the bank's edge, taken as a minimum input delay of -11 ps. A
top register that captures a bank output can be clocked 30 ps after that edge
and needs up to 8 ps of hold, so a bank output must hold for 38 ps (minimum
output delay -38 ps). The top's own ports have minimum delays of 0. The hold
buffers that the closest placement needs are counted in the size estimates.

The table gives each budget in ps. The bank's inputs are ``reqN_*``, ``tw_*``
and ``core_rst_n``, with 60% of the period outside. Its outputs are ``ev_*``,
``req_credit``, ``tw_done`` and ``table_ready``, with 65% outside. The AHB
budgets are shares of the 2.0 ns ``fab_clk`` period. The setup uncertainty is
taken from the inside share, as each level's SDC applies it.

=======================================  ========  =======  ===========
Boundary                                 Outside   Inside   Inside less
                                                            uncertainty
=======================================  ========  =======  ===========
bank inputs                              480       320      296
bank outputs                             520       280      256
top inputs ``rxN_valid``, ``rxN_data``   360       440      416
top output ``rxN_ready``                 360       440      416
top outputs ``evB_*``                    320       480      456
top AHB inputs and ``fab_rst_n``         1,000     1,000    960
top AHB outputs                          1,000     1,000    960
=======================================  ========  =======  ===========

``test_mode`` and ``scan_en`` are held constant in each mode by case analysis.
``core_rst_n`` at the top is an asynchronous input, bounded as a crossing.

Flat timing with extracted parasitics across both levels, at SS and FF in both
modes, checks these budgets and the clock agreement between boundary registers.


====
Size
====

The estimates are 22,000 cells for each bank and 18,000 for the top, which is
8 x 22,000 + 18,000 = 194,000 cells with 32 SRAMs. The first synthesis counts
the cells. ``WAYS`` is then set within 2 to 4 to come nearest the estimate, as
the requirements allow. ``WAYS`` of 4 gives the 32 SRAMs and 8,192 series. A
lower value is chosen only if it comes clearly nearer, and its reason is
recorded. If the design is still far from the estimate, the planned size is
corrected here. Logic is never added or removed to reach a size.
