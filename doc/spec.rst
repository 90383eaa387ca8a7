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
into a two-entry skid buffer, decodes it and builds its key over two stages,
and hashes it at the third. The crossbar launch register drives a broadcast bus
for each lane along the spine, with one valid for each bank, and the addressed
bank writes the request into the queue of that lane. The bank's arbiter grants
one request a cycle. The granted request addresses every way, the ways' read
data is registered, the compare selects the hit way, and the bank registers the
event at its pins. The event crosses the spine to the egress register of its
lane at the east edge.

Table writes take a separate path. The AHB slave stages the word and its
address in the fabric domain. A commit crosses to ``core_clk`` through a
four-phase handshake, and the table-write bus carries the word along the spine
through one pipeline register at its middle to every bank. The addressed bank
holds it in its table-write holding register, which has priority over every
lane at the arbiter. The bank's ``tw_done`` pulse returns to the bridge, which
then acknowledges the fabric side.

Counter events (records taken, dropped and bad, records held off at the
port, hits, misses and table writes) are counted at the top in the core domain
and read over the same bridge. From release 1.1 each ingress lane registers
the held-off record (``rxN_valid`` high, ``rxN_ready`` low) beside its ready
register, and that register drives the lane's ``LANE_STALLED`` counter. In
release 1.0 the crossbar's stall register did.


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
                    issue register takes the price and its code
7      bank         SRAM read data registered, price times 10 when 6 - d is odd
8      bank         compare of all ways, series select, price rows reduced to a
                    sum and a carry word
9      bank         event register at the bank's pins, taking the price's final add
10     top, east    egress register launches ``evB_valid`` and ``evB_data``
=====  ===========  ===================================================================

The latency is the difference of the edge numbers, 10 cycles, against a limit
of 18. Every bank has the same registers on its path, so the latency is the
same for all eight by construction. A stage added for timing goes into every
bank's path at the same place, and the latency stated in the interface
specification changes with it. The price rescale runs beside the SRAM read and
the compare from edge 6 to edge 9. Its last add feeds the event register at
edge 9, so it adds no cycle.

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
                    acknowledge crossing to ``core_clk``, settling counter
counters            records accepted, dropped by category, bad and held off for each
                    lane, hits, misses and table writes for each bank
reset and test      reset synchronizer, reset pipeline to the banks, core-ready flag,
                    ``test_mode`` bypass
==================  =================================================================

When the request at a lane's launch stage finds no credit for its bank, the
launch register takes it and holds it. The lane then stalls its buffer head and
its registers of edges 1 to 3 by enable until a credit returns and the held
request is launched. The skid buffer takes the record that arrives in the cycle
in which ``rxN_ready`` falls.

The bridge's core side takes a request only when it is at rest, the
synchronized request is high, it has seen the request low since the last
request it took or since its reset, and ``core_ready`` is 1. It copies the
fabric's staging registers at the edge at which it takes the request. When the
job is done it raises the acknowledge for at least one cycle, whether or not the
request is still high, and drops it once the synchronized request is low.

The fabric side starts a request only while its request and synchronized
acknowledge are low, the core-ready flag is 1, and 8 ``fab_clk`` cycles have
passed since ``fab_rst_n`` was released. The settling counter that sets this
time gives an acknowledge of a request cut short by the reset time to arrive
and pass, so that it is never taken for the acknowledge of a new request. A
commit raises the request at the edge that takes its address phase. Within the
settling time it is held pending and raised once the time ends, and a fabric
reset or a fall of the core-ready flag before then cancels it. A counter read
raises the request at the first edge after its address phase at which a
request may start.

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
rescale             price times 10^(6-d) in three steps, a times-10 step (edge 7),
                    a carry-save sum of up to five shifted rows (edge 8) and the
                    final add, which the event register takes (edge 9)
event               event assembly, output register, miss pulse
credit return       one registered pulse per lane when a queue entry is freed
==================  =================================================================

Wrappers
--------

SRAMs are reached only through ``soria_sram``, the RTL's clock gates only
through ``soria_clock_gate`` (the kit's ICG cell, its test enable on
``scan_en``), and synchronizers only through ``soria_sync`` (two flops, no
reset). The kit's Verilog model of ``fakeram_256x128`` ORs on writes and drives
X after a cycle without ``ce_in``, so the project uses its own model with
correct writes, and the design reads ``rd_out`` only in the cycle after a read.
The wrapper forces the SRAM's enable and write enable low while ``scan_en`` is
high.

Only control state is reset. Queue entries, pipeline data, the egress data
registers, the bridge's staging and command registers and its read-data
register have no reset. This saves area and keeps the bridge's data stable
while either side is reset.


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

Three signals cross between the clocks, each through a ``soria_sync``. They are
the bridge's request (fabric to core), its acknowledge and the core-ready flag
(core to fabric). The staging, command and read-data registers cross without a
synchronizer, because the handshake holds them stable from the edge at which
the request rises until after the acknowledge is seen. A staging write whose
data phase ends at a commit's address phase loads them at that same edge, and
the 0.8 ns bound settles them two ``core_clk`` edges before the synchronized
request is used. Every crossing path is bounded by one
period of the capturing clock, 0.8 ns into ``core_clk`` and 2.0 ns into
``fab_clk`` in ``func``, by a maximum delay that ignores clock latency, and has
no hold check. The ``core_rst_n`` input to its synchronizer is bounded to
0.8 ns alike.

Clock gating is used throughout. The bank's RTL places 32 gates through
``soria_clock_gate``, one for each queue entry and each enabled pipeline,
read, compare, rescale, event and holding register group, and one inside each
SRAM wrapper (below). Since release 1.4 the top's RTL gates each of the 40
event counters by its event (or reset), each egress data slice of up to 16
bits by its bank's ``ev_valid`` and each egress valid bit by its event, its
end or reset, through ``soria_clock_gate`` as well (104 gates). These are RTL
changes after the freeze, made because the power breakdown put most of the
top's clock network in the trees that clocked these registers on every cycle.
They change no output, register value seen at a port, or latency. Synthesis
adds a gate for every other group of eight or more register bits that share
an enable, 562 at the top and none in the bank. The scan step joins the test
enable of every gate to ``scan_en``. The clock stage then sizes each gate for the registers that it
drives, so that no buffer level stands below a gate: at the top a gate with up
to four registers is an ICGx1, up to eight an ICGx2, and so on to ICGx8DC. In
the bank each gate takes the size that brings its registers nearest the mean
arrival of the queue entries (ICGx1 to ICGx8DC).

Both levels' core clock trees are built by script from placed cells that the
scripts find by query. ``fab_clk``, with 184 sinks in the west strip, keeps
the tree builder's own tree, and the builder builds nothing else.

Top clock trunk
---------------

``core_clk`` enters on the west edge on the spine's axis. A driver beside the
pin and a repeater every 100 um carry it along the axis on M6 to a root buffer
at the middle of the bank columns (x = 290 um, the channel between columns 1
and 2). From the root an H-tree reaches the four column taps: a buffer midway
between columns 0 and 1 and one between columns 2 and 3, each 124.4 um from the
root, and from each of those the two column taps 62.2 um away, so that every
column tap is reached along equal wire through equal cells. Each column tap
drives its column's two bank clock pins, 47.5 um north and south, each through a
driver of its own beside the pin. The top's registers take their clock from the
root too. A repeated branch runs back west to the centre of the west and spine
registers, and one runs east to the middle of the east strip. Below each
branch a scripted register tree (under Top register trees) reaches the clock
gates and registers, north and south along the strip in the east. Every
register of the die therefore shares the pin-to-root trunk, 290 um long. The
trunk, the H-tree, the branches and the taps are built of SLVT buffers
(BUFx24, and BUFx12f for the bank drivers), held to M6 and M7 by the router
and kept as built through repair. The clock trim after routing (below) then
chooses the first cell of each register branch and each bank driver among
SLVT, LVT and RVT buffers, whose steps are finer than the sizes of one
flavour. Release 1.3's top has an LVT first cell on the west branch and LVT
or RVT drivers on four banks, the rest SLVT.

The repeater pitch comes from the wire's resistance and the driver at SS. M6
has 11.9 ohm and 0.176 fF per um, so a 100 um stage carries 1.19 kohm and
17.6 fF of wire into the next buffer's 2.3 fF. A BUFx24 (SLVT) at SS drives
20 fF in 27 ps with an output edge of 21 ps at a 20 ps input edge. The wire
adds 0.69 x 1.19 kohm x (8.8 + 2.3) fF = 9 ps of delay, and its far-end edge
is the root sum of the driver's 21 ps and the wire's 2.2 x 1.19 kohm x 11.1 fF
= 29 ps, which is 36 ps, within the tree's 45 ps aim. The same sum reaches
45 ps at about 120 um, and 100 um leaves the rest for the router's detours. A
stage therefore costs about 36 ps per 100 um, 0.36 ps per um, and the 290 um to
the root about 105 ps. The run record of the trunk compares these figures with
the routed layout.

The branches are balanced at the clock stage. The bank's timing view gives the
insertion of its latest register, and its port registers are clocked on average
12 ps before it. The mean arrival of the top's boundary registers on each
register branch is aimed at the banks' port registers, and delay cells at the
start of the early branches, or ahead of the H-tree, make up the difference, so
that the shared part stays long. Routed and extracted, the banks' long branches
came out about 20 ps later against the top's short trees at SS than the
clock stage's estimate had them, so the register branches aim that much later.
After routing, the clock trim (under Budgets) resizes the first cell of each
register branch and each bank's driver from flat measurements at SS and FF.

Top register trees
------------------

Below the west and east branches every top register is reached through the
same number of stages. The sinks are clustered by place: a leaf buffer drives
at most 16 clock pins or 20 fF, which the smallest SLVT buffers drive within
the tree's 45 ps edge at SS, and a stage cell drives at most 16 inputs or
45 fF, within reach of a BUFx16f, with cluster wire priced at 0.18 fF/um. A
clock gate is the leaf of its own registers, sized by their count (up to four
an ICGx1, eight an ICGx2, and so on to ICGx8DC), and no buffer stands below a
gate, so a gate's clock pin is never moved earlier than its enable allows.
Ungated boundary registers, other registers and spare flops get leaves of
their own. Each stage clusters the inputs of the stage below until one cell
takes them all. With the gated RTL and no spares the west branch reaches 580
gates and 42 leaves through 70, 10, 3 and 1 stage cells, the east branch 64
gates over 350 um through 12, 2 and 1. A gate of four registers or fewer gets
a first-stage cell of its own, which may be a delay cell. The stage nets are
held to M6 and M7 and priced there while the tree is balanced, because the
router otherwise routed twin nets on M5 and M7 and their registers came up to
12 ps apart. The boundary registers are balanced on their own to the banks'
port registers, with an offset for each branch read from the routed layout
(west 8.9 ps, east 1.5 ps at SS).

After routing, a boundary trim measures every stage cell, gate and leaf above
the boundary registers at SS and FF on the routed top with the bank views,
works from the top of each tree down, counting the changes already chosen
above a cell, and resizes them towards the mean of the boundary registers.
The clock trim (under Budgets) then resizes the first cell of each register
branch and each bank driver. Release 1.4's figures, and the placement with
spares on which the boundary skew still misses, are in the README.

The egress gates' enables are the banks' ``ev_valid`` outputs, whose longest
routes come from the banks of column 0, and ``make flat-timing`` times each
egress gate's enable from banks 0 and 4 in ``func``. Its worst slack at SS is
+141.1 ps (run G10).

Bank clock tree
---------------

The bank's tree has four cell levels from its clock pin to every register and
SRAM, all SLVT. A root buffer below the pin, level with the taps, is the only
load on the pin's net. BUFx24 taps on the root's net each feed up to eight
clock gates or stand-ins. Each gate moves from its enable logic to the centre
of its registers, and the ungated registers get a buffer in a gate's place, so
that they keep the same depth. Leaves below each gate or stand-in drive compact
clusters of at most 24 registers within 30 um, each placed a third of the way
from its cluster towards its driver. Gates, stand-ins and leaves are sized in
two rounds so that the mean arrival below each comes nearest that of the queue
entries, within the 45 ps slew aim. A gate still more than 8 ps early at its
smallest size gets a delay cell on its input. Every cell and net of the tree is
kept as built through repair.

Each SRAM clock pin gets a branch of its own at the same depth: a tap on the
root's net level with the others, a drop part way down and, as the leaf, the
SRAM's clock gate 2 um from the pin. Sizes of the three cells and two places of
the drop are tried, and each choice is judged by its miss of the mean arrival
of the registers that launch into the macro (the queue entries, the
table-write register and the clear sweep), with the gate's own delay counted,
plus the delay that it adds at the other taps. The SRAM's view has no internal
clock delay, so the pin's arrival, with its 25 fF load and wire, is the
macro's. No SRAM clock stays on another structure.

After routing, a leaf trim holds the bank's latest register to release 1.2's.
The tree stage sizes each leaf on global-route estimates, and once routed a few
leaves come out several picoseconds later than the rest. On the extracted
layout each leaf within 6 ps of the goal is tried in every leaf cell at SS and
at FF, in sessions of their own, and a leaf whose latest register misses the
goal at either corner takes the cell that meets it at both with a 1 ps margin
and moves its registers least. Only the resized leaves' nets are routed anew,
and setup and hold are repaired again. The trim runs twice, because a resized
leaf's new wires move its registers by up to 2 ps. The goals are release 1.2's
latest register arrivals read alike, 147.65 ps at SS and 98.96 ps at FF, less
0.35 ps. Release 1.3's bank, with four leaves resized, reads 145.1 ps at SS and
97.6 ps at FF from its views, against release 1.2's 145.4 ps and 97.7 ps.

SRAM clock gate
---------------

The SRAM's view charges its clock energy on every edge, whether or not the
macro is enabled, and the release 1.2 power breakdown in the workload window
gave the bank's four SRAM clocks 13.45 mW of its 19.35 mW. Release 1.3
therefore gates the macro's clock inside ``soria_sram``. A ``soria_clock_gate``
on the wrapper's clock is enabled by the wrapper's access enable, which is the
way's write, the clear sweep or the lookup grant, and its test input is
``scan_en``. ``ce_in`` and ``we_in`` are unchanged and keep their 50 ps setup
and hold at the macro. On a cycle without an access the macro gets no edge and
keeps its last read word, which the read registers take only in the cycle
after a lookup, so nothing that the ports show changes. In ``shift`` the gate
runs the clock and the macro's enables stay low.

The gate's enable is the lookup grant path itself, timed by the gate's
clock-gating check against the gate's clock pin, which stands ahead of the
macro's pin by the gate's delay. Its worst slack in release 1.3's sign-off is
+154.0 ps for setup at SS and +135.5 ps for hold at FF in ``func``, and
+9.35 ns and +135.5 ps in ``shift``, so the enable is not taken a cycle
earlier.

Scan chains in clock order
--------------------------

The chains are stitched by place after global placement (under Test), and a
shift link needs hold repair wherever its capturing flop is clocked later than
its launching one. Once both trees stand, each chain keeps its flops and its
ends but is walked again from the latest clock leaf to the earliest: flops of
one leaf follow each other, a link between leaves never goes to one clocked
more than 2 ps later, and among the leaves within that window of the latest one
left, the nearest comes next. The clock stage writes the new order as
``scan_chains_final.txt``, which the scan shift runs on the final netlists
read.

======
Resets
======

``core_rst_n`` is asynchronous at the pin. Both of its edges pass through a
two-flop ``soria_sync`` in the ``core_clk`` domain, and no logic uses the pin
asynchronously. The synchronizer's output ``core_reset`` (active high) is
registered once at the west end of the spine. That register ``core_reset_q``
resets every core control flop of the top synchronously. It also drives the
reset register at the spine middle, whose output is every bank's
``core_rst_n`` pin (active low, synchronous). Four more registers, loaded
from the synchronizer at the same edge as ``core_reset_q``, gate the ready
outputs. Each ``rxN_ready`` is its ready register ANDed with the inverse of its
lane's copy, one gate behind two registers. ``rxN_ready`` therefore falls at
the edge at which ``core_reset_q`` rises, one edge before the top's flops take
the reset and two before the banks' flops. In ``test_mode`` the synchronizer is
bypassed and ``core_reset`` follows the pin.

After the release, each bank clears its table and raises ``table_ready``. The
top registers the AND of the eight ``table_ready`` outputs as ``core_ready``,
holds every ``rxN_ready`` low until it is 1, and passes it through a
``soria_sync`` to the fabric domain as the core-ready flag.

``fab_rst_n`` is the fabric's AHB reset, released synchronously to ``fab_clk``
by the fabric. It is the synchronous reset of the fabric domain without a
synchronizer, and is timed as an AHB input. The ``ahb_hreadyout`` register
resets to 1 and the ``ahb_hresp`` register to 0, and neither is gated by a
reset. The slave takes a transfer in the first cycle after ``fab_rst_n`` rises,
and its settling counter keeps the bridge from starting a request for 8 cycles,
as given under Units.

All other flops use a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. What each reset does at the ports, and its minimum length,
is given in the interface specification (Resets).


====
Test
====

Every flop except the eight flops of the three synchronizers is on a scan
chain. The synchronizers are the ``core_rst_n`` synchronizer, the bridge's
request synchronizer in ``core_clk`` and the two-bit synchronizer of the
acknowledge and the core-ready flag in ``fab_clk``. No chain mixes clock
domains. Each bank has 4 chains in ``core_clk``. The top has 4 chains in
``core_clk`` and 1 in ``fab_clk``, so ``soria_fh`` has 8 x 4 + 4 + 1 = 37 scan
inputs and 37 scan outputs. The flops of each clock are cut into chains of
equal length, as the table below gives, and stitched by location after the
first global placement. Each flop's scan input takes the previous flop's QN
output, so a bit is inverted at every link.

The chain lengths are those of release 1.4's stitched layouts
(scan_chains.txt), spare flops included.

=============================  ==================  ==============
Chains                         Clock               Flops each
=============================  ==================  ==============
bank, 4 in each copy           ``core_clk``        987 or 988
top core chains, 4             ``core_clk``        1,722 or 1,723
top fabric chain, 1            ``fab_clk``         180
=============================  ==================  ==============

Scan port indices map to chains as the table shows. ``scan_out`` uses the same
index as ``scan_in``.

==================  =======================================
``scan_in`` index   Chain
==================  =======================================
4B + C              bank B (0 to 7), chain C (0 to 3)
32 to 35            top core chains 0 to 3
36                  top fabric chain
==================  =======================================

In test ``test_mode`` is high, ``scan_en`` is high for the shift and low for
a capture, and both clocks run at 100 MHz. ``test_mode`` bypasses the reset
synchronizer (the bank does not read it). ``scan_en`` selects every flop's
scan input, enables every clock gate through its test enable and holds the
SRAMs' enables low. The ``shift`` mode times both pins as inputs (Budgets), so
it covers the shift and the capture at 100 MHz. In ``func`` both test inputs
are low.


===========
Spare cells
===========

Both levels carry spare cells, so that a late logic fix can be made in metal
alone on the routed databases. They stand in groups of one mix, given in the
table below. The bank's spares are RVT and the top's LVT, for the reason under
Grid below.

==========  =============  ============  ==============================================
Role        Cell           Inputs        Output
==========  =============  ============  ==============================================
inv_small   INVx1          tie-low       open
inv_large   INVx4          tie-low       open
buf_small   BUFx2          tie-low       open
buf_large   BUFx4f         tie-low       open
nand2       NAND2xp5       tie-high      open
nor2        NOR2xp33       tie-low       open
aoi22       AOI22xp5       tie-low       open
oai22       OAI22xp5       tie-high      open
xor2        XOR2xp5        tie-low       open
flop_0, 1   SDFHx1         D tie-low,    QN to the next scan input
                           SE scan_en,
                           SI scan link
tie_low     TIELOx1        none          net ``spare_K_low``, this group's pins only
tie_high    TIEHIx1        none          net ``spare_K_high``, this group's pins only
==========  =============  ============  ==============================================

Every cell of group K is named ``spare_K_ROLE``. The inputs are tied so that
every output stands at a constant, and the outputs have no net, so a fix cuts
a pin from its tie net and adds wires, and leaves the base layers as they are.
Repair may not resize or remove the gates and tie cells. The spare flops are
left free for the clock stage.

Spare flops and their clocks
----------------------------

The spare flops join the ``core_clk`` chains when these are stitched after
global placement, so they are reordered by clock arrival with the rest, their
links are repaired for hold, and the scan shift runs through them. Each is
clocked by a leaf that drives spare flops only, at the depth of the registers,
so that no register leaf carries their load. In the bank they hang on a branch
of their own from the root: a tap in the band, a stand-in at the centre of
each region of groups within 80 um and a leaf for each group. The branch is
sized at SS and FF so that the spare flops come at least 4 ps before the queue
entries' mean at both corners, because a two-flop leaf cannot be pulled back
once routing has made it late. At the top each group's flops have a leaf of
their own in the register tree (under Top register trees). The spare flops and
their clock cells count in every insertion, skew and power figure.

Grid
----

The spare script finds the rows by query, cuts them into rectangles of stacked
rows, keeps clear of the macros and their halos (3.2 um in the bank, 2.0 um at
the top), the placement blockages and the rows along each pin edge (5 and
3 um), and lays in each rectangle, largest first, an evenly spread grid with
the fewest sites that cover what the earlier sites leave. A group's cells
stand in three short rows around the site and are legalized with the rest.

The reach comes from the delay of an ECO wire at SS. An INVx1 that drives one
NAND2xp5 input through a wire run half on M2 and half on M3 adds 36.8 ps over
30 um (RVT) with an 89 ps edge at the load, about 5% of the 800 ps cycle. Over
60 um an RVT inverter adds 74.7 ps with a 172 ps edge and an LVT one 62.1 ps
with a 142 ps edge, so the top's spares are LVT. Every standard cell must
therefore lie within 30 um of a complete group in the bank and within 60 um at
the top, measured in Manhattan distance from the cell's centre to the centre of
the group. A site covers every point within its pitch in that distance, and a
group legalizes within 0.3 um of its site and spans at most 2.9 by 1.6 um, so
the pitch is the reach less 2 um in the bank (28 um) and less 4 um at the top
(56 um).

The table below gives the spares of each level, from the layouts of release
1.4.

=====================  ===========  ===========
Figure                 Bank         Top
=====================  ===========  ===========
groups                 14           26
cells                  182          338
spare flops            28           52
spare area             21.8 um2     40.6 um2
share of cell area     1.11%        0.77%
worst reach, placed    27.1 um      53.9 um
=====================  ===========  ===========

``make check-spares`` fails where a group is incomplete, an input other than a
spare flop's scan input, scan enable or own clock is off its group's tie net, an
output drives anything but the next scan input (through hold buffers or
inverter pairs), or a standard cell lies beyond the reach of a complete group.
CI runs it on both placed levels and ``make signoff`` on the final ones.


=========
Floorplan
=========

The floorplan scripts compute the outline of each level from its synthesized
netlist and place the SRAMs, banks and pins by query. The figures below are
those that the scripts give, as the floorplan reports of both levels
(floorplan.rpt) and their placed pins show them.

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

The sketch below shows the outline in um (not to scale).

.. code-block:: text

   y=348.30 +-----+---------+--+---------+--+---------+--+---------+-----+
            |     | u_bank0 |  | u_bank1 |  | u_bank2 |  | u_bank3 |     |
            |     |   MX    |  |   MX    |  |   MX    |  |   MX    |     |
   y=221.67 |     +---------+--+---------+--+---------+--+---------+     |
            |west                        spine                       east|
   y=126.63 |     +---------+--+---------+--+---------+--+---------+     |
            |     | u_bank4 |  | u_bank5 |  | u_bank6 |  | u_bank7 |     |
            |     |   R0    |  |   R0    |  |   R0    |  |   R0    |     |
   y=0      +-----+---------+--+---------+--+---------+--+---------+-----+
            x=0                                                    x=557.28

Banks 0 to 3 form the north row from west to east, and banks 4 to 7 the south
row. Column c holds banks c and c+4. The partition master has all signal pins
on its north edge. South-row copies are placed R0 and north-row copies MX, so
every copy faces the spine and keeps its pins in the same west-to-east order.
The table gives each placement's lower-left corner.

==========  ====================  ===========
Instance    Origin (um)           Orientation
==========  ====================  ===========
u_bank0     (46.224, 221.670)     MX
u_bank1     (170.640, 221.670)    MX
u_bank2     (295.056, 221.670)    MX
u_bank3     (419.472, 221.670)    MX
u_bank4     (46.224, 0.000)       R0
u_bank5     (170.640, 0.000)      R0
u_bank6     (295.056, 0.000)      R0
u_bank7     (419.472, 0.000)      R0
==========  ====================  ===========

Rows stop 1.08 um from every bank. The rows left in the channels are narrower
than 14 um and would get no taps, so they are dropped, and the channels hold no
cells.

Bank master
-----------

Inside the master the four SRAMs (16.72 x 84.00 um each, signal pins on one long
edge on M4) stand along the south edge in two pairs. In each pair the west way
is turned R180 and the east way flipped MX, so both pin edges face a compare
channel of 23.80 um between them. Both orientations bring the read data pins to
the north end of the macro, beside the compare and event logic, and leave the
address and control pins at the south end, whose paths from the arbiter have
slack to spare. The SRAMs lie flush with the core's west, south and east edges,
and the backs of the two pairs abut at the middle, because a row piece under
14 um beside a macro gets no taps.

Rows stop 1.08 um from every SRAM. Along each pin edge, beyond that halo and the
row's end cap, a strip 2.052 um wide is held to half density while cells are
placed, which keeps room for the SRAM's hold buffers (estimate). The finishing
step removes the strips before fill. The queue, arbiter, compare and event
logic fills the band of rows above the SRAMs, 41.5 um deep along the pin edge,
and the rows of the two compare channels.

The table gives the SRAM placement, each origin being the lower-left corner of
the placed macro. Channel 0 spans x = 16.72 to 40.52 um and channel 1
x = 73.96 to 97.76 um.

=====  ================  ===========  ============================
Way    Origin (um)       Orientation  Pin edge
=====  ================  ===========  ============================
0      (0.000, 0.024)    R180         east, facing channel 0
1      (40.520, 0.024)   MX           west, facing channel 0
2      (57.240, 0.024)   R180         east, facing channel 1
3      (97.760, 0.024)   MX           west, facing channel 1
=====  ================  ===========  ============================

Bank outline
------------

The bank outline follows from its content at 54% utilization (cells, taps and
SRAMs over the core). The floorplan script adds up the content of the
synthesized netlist as the table gives. The hold buffers are taken as five
BUFx2 cells on each of the 472 SRAM inputs that logic drives (118 of each
SRAM, its 20 constant data bits aside), because the SRAM's view asks about
50 ps of hold at every corner. That view is typical only, so this figure is an
estimate.

==========================================================  ==========
Item                                                        Area (um2)
==========================================================  ==========
standard cells of the synthesized netlist                   1,595.4
3,922 flops grown to their scan twins (1.08 to 1.35 um)     285.9
hold buffers at the SRAM inputs (estimate)                  172.0
4 SRAMs at 16.72 x 84.00 um                                 5,617.9
taps (estimate)                                             94.1
total                                                       7,765.3
==========================================================  ==========

At 54% the core needs 7,765.3 / 0.54 = 14,380 um2. Keeping the first
estimate's ratio of 132 to 121 between height and width, the width is
sqrt(14,380 x 121 / 132) = 114.81 um, cut to the 0.432 um step at which sites
and M5 tracks meet, 114.48 um. The height is 14,380 / 114.48 = 125.61 um, cut
to the 0.27 um row, 125.55 um. The content fills 7,765.3 / (114.48 x 125.55) =
54.0% of the core. A margin of four rows (1.08 um) above the core holds the
pins clear of the straps, so the bank's die is 114.48 x 126.63 um. The placed
bank fills 53% of its core (place_summary.rpt) and the routed bank 55%
(final_summary.rpt), with its repair, tree and hold cells.

Spine height
------------

All horizontal top-level traffic runs in the spine, because the banks block M1
to M6 and M7 is vertical. The busiest cut lies between columns 2 and 3. It
carries 676 request bits (4 lanes x 169), 666 event bits (6 banks x 111, the
valid and data bits 111:2), the table-write bus (118 shared wires and 2
valids) and the return paths, about 1,500 wires (estimate). These may use at
most half of the M4 and M6 tracks across the spine. The ASAP7 technology LEF
gives a horizontal pitch of 0.048 um on M4 and 0.064 um on M6, so a spine of
height H offers H / 0.048 + H / 0.064 = 36.46 H tracks. Half of them carry
1,500 wires when H is at least 1,500 / 18.23 = 82.3 um. The spine is 95 um set
on the row grid, 352 rows or 95.04 um, which gives 1,980 M4 and 1,485 M6
tracks. Half of these, 1,732, leave 13% margin for the clock trunk, the power
straps of the spine's own rows and the spine's local wiring.

Die size
--------

The die size follows from the bank, the spine and the strips at the two ends.
The channel between neighbouring banks is 9.936 um, the largest multiple of
0.432 um within the 10 um limit. Banks and channels stand on that step, so
every copy's pins fall on the top's tracks. The west and east strips take the
width that the 1.6 ratio leaves, two to one. The west strip holds the ingress
lanes, the crossbar launch, the bridge and the counters beside the spine's
mouth, and the east strip holds the egress registers. The table gives the sums.

============  ==============================================  ==========
Dimension     Sum                                             Size (um)
============  ==============================================  ==========
height        2 x 126.63 + 95.04                              348.30
width         1.6 x 348.30, 1,290 steps of 0.432              557.28
strips        557.28 - 4 x 114.48 - 3 x 9.936                 69.552
west strip    two thirds of 69.552, on the 0.432 step         46.224
east strip    69.552 - 46.224                                 23.328
============  ==============================================  ==========

The ratio is 557.28 / 348.30 = 1.600. Bank column c starts at x = 46.224 + c x
124.416 um. The area outside the banks is 557.28 x 348.30 - 8 x 114.48 x
126.63 = 78,128 um2. The top's routed cells take 6,028 um2 of it
(final_summary.rpt), some 8%, so the top is sized by its wires and not by its
cells.

Each of the 888 egress registers (``evB_valid`` and ``evB_data[111:2]`` of
each lane) is placed in its pin's row at the east end of the strip and fixed
there. Left to the placer, these registers settle halfway between the banks and
the pins, where the 320 ps output budget fails while their inputs have half a
cycle to spare.

Pins
----

All die pins lie on the west and east edges on M4, each on an M4 track. The
ingress lanes and the core clock and reset fill the spine's mouth. Their 650
pins are spread evenly from y = 126.63 to 221.67 um, 0.144 or 0.192 um apart.
``core_clk`` lies 0.05 um above the spine's axis (y = 174.15 um), so that the
trunk starts at the middle of the mouth. The bus, the fabric clock and reset,
the test pins and the scan inputs stand north of the mouth, one every fourth
M4 track (0.192 um). The table gives the west edge from north to south.

======================================================  =====  ======================
Group, north to south                                   Pins   y (um)
======================================================  =====  ======================
``ahb_hsel`` to ``ahb_hready`` (bus inputs)             79     251.148 to 236.172
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``        34     235.980 to 229.644
``fab_clk``, ``fab_rst_n``, ``test_mode``, ``scan_en``  4      229.452 to 228.876
``scan_in[36]`` to ``scan_in[0]``                       37     228.684 to 221.772
``rx0_*``                                               162    221.580 to 198.060
``rx1_*``                                               162    197.916 to 174.348
``core_clk``, ``core_rst_n``                            2      174.204 and 174.060
``rx2_*``                                               162    173.916 to 150.396
``rx3_*``                                               162    150.252 to 126.684
======================================================  =====  ======================

Within each lane the order from north to south is ``rxN_valid``, then
``rxN_data[159]`` down to ``rxN_data[0]``, then ``rxN_ready``.

The bank master carries its 931 signal pins on its north edge on M5. They are
spread evenly between corner keep-outs of 2 um, each on an M5 track, 0.096 or
0.144 um apart. The table gives the groups from west to east. The request pins
are interleaved bit by bit, ``req0_valid`` to ``req3_valid`` first and then
``req0_data[168]`` to ``req3_data[168]`` and so on down to bit 0, so that each
queue bit and its arbitration mux lie together. ``core_clk`` and ``scan_en``,
which reach every flop, take the middle of the edge, at x = 57.132 and
57.228 um, between ``req3_data[54]`` and ``req0_data[53]``.

================================================================  =====  ======================
Group, west to east                                               Pins   x (um)
================================================================  =====  ======================
``reqN_valid``, ``reqN_data``, ``core_clk``, ``scan_en``          682    2.076 to 82.860
``ev_valid``, ``ev_miss``, ``ev_data[111]`` to ``[0]``            114    83.004 to 96.396
``req_credit[0]`` to ``[3]``                                      4      96.540 to 96.876
``tw_valid``, ``tw_way``, ``tw_set``, ``tw_data``                 119    96.972 to 110.988
``tw_done``, ``table_ready``, ``core_rst_n``, ``test_mode``       4      111.132 to 111.468
``scan_in[C]`` and ``scan_out[C]`` in pairs, C = 0 to 3           8      111.612 to 112.428
================================================================  =====  ======================

East-edge pin order
-------------------

The east edge carries the event lanes of the north row, then the scan outputs
at the spine's axis, then the event lanes of the south row, from north to
south. This order is the hand-off to the strategy block. Each lane's 113 pins
are contiguous, ``evB_valid`` first, then ``evB_data[111]`` down to
``evB_data[0]``. The 941 pins are spread evenly from y = 2.0 to 346.3 um, each
on an M4 track, 0.336 or 0.384 um apart. The table gives each group's span.

=============================  =====  ======================
Group, north to south          Pins   y (um)
=============================  =====  ======================
``ev0_*`` (bank 0)             113    346.140 to 305.148
``ev1_*`` (bank 1)             113    304.764 to 263.772
``ev2_*`` (bank 2)             113    263.436 to 222.444
``ev3_*`` (bank 3)             113    222.060 to 181.116
``scan_out[36]`` to ``[0]``    37     180.732 to 167.580
``ev4_*`` (bank 4)             113    167.196 to 126.204
``ev5_*`` (bank 5)             113    125.868 to 84.876
``ev6_*`` (bank 6)             113    84.492 to 43.548
``ev7_*`` (bank 7)             113    43.164 to 2.172
=============================  =====  ======================


================
Power and layers
================

Banks route signals on M2 to M6 and their clock tree on M4 to M6, because M1
holds the cells' pins and rails. The top routes signals on M2 to M7 and its
clock tree on M4 to M7. M8 and M9 carry power only. The grid of each level is
given in the table below. Every strap layer carries VDD and VSS straps in pairs
at the pitch given.

=======  ==========  ===========  ==================  ===============================================
Level    Layer       Direction    Width, pitch (um)   Use
=======  ==========  ===========  ==================  ===============================================
bank     M1, M2      horizontal   0.018, every row    rails
bank     M5          vertical     0.12, 5.4           straps, also over the SRAMs' M4 supply stripes
bank     M6          horizontal   0.288, 5.4          straps, which are the bank's supply pins
top      M1 to M6    as the bank  as the bank         rails and straps of the top's own rows
top      M7          vertical     0.544, 5.4          straps that join the banks' M6 pins
top      M8          horizontal   2.0, 40             a pair along each bump row
top      M9          vertical     2.0, 40             a pair along each bump column, supply pins
=======  ==========  ===========  ==================  ===============================================

The feed points are VDD and VSS bumps on M9 on a 40 um square grid centred on
the die, each bump centre at least 5 um from the die edge. On the die of
557.28 x 348.30 um the grid has 14 columns at x = 18.64 + 40i um (i = 0 to 13)
and 9 rows at y = 14.15 + 40j um (j = 0 to 8), which gives 126 bumps. VDD and
VSS alternate in a checkerboard, VDD where i + j is even, so each net has 63
bumps in a staggered array. The M8 and M9 straps are 2.0 um wide with a gap
of 1.6 um. The pair of M9 straps along a column has VDD centred 1.8 um west
of the column line and VSS 1.8 um east of it, and the M8 pair along a row has
VDD south of the row line and VSS north of it. Under each bump the M9 and M8
straps of its own net cross, and that crossing, 2.5 um from the bump centre,
is its feed point for the IR analysis, as the power grid script lists them
(bumps.rpt). M7 straps run at a pitch of 5.4 um, as the M5 and M6 straps do.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The bank may drop 1.0% from its M6 pins to its cells and
SRAMs, and the top 2.0% from the bumps to the banks' pins and its own cells. At
the typical corner (0.70 V) these are 7.0 mV and 14.0 mV. The analysis counts
at least 3.5 mW for each SRAM, its load at full rate (14 mW in each bank,
112 mW in all). The SRAM's Liberty view is typical only, so the drops and the
SRAM power figures are estimates.

Workload window
---------------

Power is taken at TT over the workload's measuring window, the 2,000
``core_clk`` cycles over which the testbench measures the sustained lookup
rate, and not over the whole run, which also holds the reset, the table clear
and load, the drain and the probes. The window runs from the falling edge at
2,609.6 ns to the one at 4,209.6 ns, and both sign-off configurations state it.

The testbench is locked, so the window was found from the workload's own run.
A probe bound into the testbench (``scripts/power_window.sv``) notes the time
at which the workload queues its 9,600 records, 2,530.37 ns, and counts the
same falling edges as the testbench, 100 to the window's start and 2,000 more
to its end. Over the window it counts the events of all banks, and its rate
equals the testbench's own lookups-per-1,000-cycles figure (3,998 in the
simulator, 3,999 in the sign-off command's runs). The table load before the
window is a fixed sequence of bus transfers, so the window is the same in the
RTL and netlist runs of either level. ``make power-window`` repeats the run
and fails where a configuration's window differs from the one found.

Full-load allowance
-------------------

The SRAM's view charges 1.345 pJ on each edge of its clock, both edges, with
no condition on ``ce_in``, and 0.129 mW of leakage: 3.49 mW on every cycle at
1.25 GHz. Behind its clock gate (under Clocks) an SRAM of bank 0 gets a clock
pulse on the 52.5% of the window's cycles on which it is accessed, and draws
1.90 mW (way 0 1.92 mW, with its read data's switching). The bank's
configuration therefore adds 3.5 - 1.90 = 1.60 mW, rounded up to 1.61 mW, to
each SRAM (``power.macro_mw``), which brings every SRAM to 3.51 mW or more in
the IR analysis. The sign-off command adds the allowance to the bank's power
figure as well. The top sets no allowance: its SRAMs lie inside the hardened
bank, and it takes each bank's power, allowance included, from the bank's own
run. Workload figures, such as the targets of the release, are the sign-off
figures less the allowance, 6.44 mW in each bank and 51.52 mW on the die
(``make check-power``).

SRAM power of the die
---------------------

The bank's run carries bank 0's activity, and eight times its SRAM power
(60.95 mW in release 1.3) counts bank 0's accesses in every bank. The IR
analysis keeps that figure, but the die's SRAM target is judged on each
bank's own accesses. A probe bound into every ``soria_sram`` of the workload's
run counts the macro's clock edges and accesses in the window, two edges for
each access. The run is the sign-off command's own build of the testbench
with its seed, because another simulator draws the testbench's random stalls
differently. The clock part of bank 0's SRAM power, 1.345 pJ an edge over its
2,100 edges, 1.765 mW an SRAM, is scaled by each SRAM's edge count, and the
other parts (other pins, read data and leakage, 0.558 mW for bank 0's four)
are kept as bank 0's run gives them. The counts of release 1.3's RTL are given
in the table below.

=======  ==============  ============  ====================
Bank     Accesses        Edges         SRAMs of the bank
=======  ==============  ============  ====================
0        1,050 (52.50%)  2,100         7.619 mW
1        997 (49.85%)    1,994         7.263 mW
2        950 (47.50%)    1,900         6.947 mW
3        978 (48.90%)    1,956         7.135 mW
4        1,007 (50.35%)  2,014         7.330 mW
5        959 (47.95%)    1,918         7.007 mW
6        1,082 (54.10%)  2,164         7.834 mW
7        974 (48.70%)    1,948         7.108 mW
die      7,997 (49.98%)  15,994        58.24 mW
=======  ==============  ============  ====================

The die's SRAMs then draw 53.78 mW of clock and 4.46 mW of the other parts,
58.24 mW against the 60 mW target. Bank 6, not bank 0, is the busiest, so the
IR analysis counts bank 6's SRAMs about 0.2 mW low in the window. Every SRAM
still carries at least 3.5 mW there. ``make check-power`` fails where bank 0's
count differs from the edges that the bank's power run applied to the SRAM
clock pins, where an SRAM's edges are not twice its accesses, or where the
count's window differs from the configurations'.


=======
Budgets
=======

Corners and derates
-------------------

Timing holds at SS (0.63 V, 100 C) with 5% OCV, early and late, on cells and
nets. Hold is also checked at FF. SRAM instances carry a 10% derate because
their Liberty view is typical only. The uncertainties are those of the clock
table. SLVT cells are at most 28% of the cells at each level.

Design rules
------------

Both levels and both modes state the same three design rules in their SDC.
The kit's Liberty sets none that bind, since its simple gates allow 4,000 ps
of transition, and it gives no fanout limit. The table gives each rule and
where its value comes from.

=======================  =======  ====================================================
Rule                     Value    Derivation
=======================  =======  ====================================================
data transition          227 ps   end of the SRAM view's input slew tables (9 to
                                  227 ps); the cells' tables end at 320 ps
clock-path transition    90 ps    sign-off's 60 ps clock-pin bar at TT, times 1.5,
                                  the ratio of SS to TT output transition in the
                                  clock buffers' tables (BUFx12f: 35.3 and 23.3 ps
                                  at 23 fF); twice the tree's 45 ps target at SS
fanout                   32       32 loads of about 1 fF each (0.45 to 0.6 fF of pin
                                  and about 0.5 fF of wire) bring a BUFx2 output
                                  to about 230 ps at SS (7.2 ps per fF), the data
                                  limit
=======================  =======  ====================================================

Repair in the layout flow holds the data and fanout rules. Every stage of both
clock trees aims at 45 ps at SS, half the SDC's clock-path limit, the slew to
which the clock trim also holds each bank's clock driver, and routing still
adds to it. ``make check-clock-slew`` reads the slew at every pin of each
level's clock network on the final netlist and wires, at SS and FF in both
modes, and fails where one is over the SDC's limit.

Clock budget
------------

Port budgets count from the mean clock arrival at the port registers, which is
the reference that sign-off's timing check uses. The chip's clock tree reaches
the ``core_clk`` pin early by the top's insertion delay, as the top's timing
view gives it at each corner. Inside the block every register shares the
trunk from the pin to the root, and the top's register branches are balanced
to the banks' port registers (Clocks, Top clock trunk). The bank's port
registers and the top's boundary registers must be clocked within 15 ps of each
other at SS and at FF in every placement, which ``make flat-timing`` holds,
and the hold budgets below are derived from that figure. The chip's advance of
``core_clk`` changes with release 1.2, and the integration notes give the new
figures per corner.

Routing moves the banks' clock pins apart, and the bank's internal latency
follows the slew at its clock pin, so a clock trim follows routing. Both
levels are read flat with their extracted wires. The first cell of each
register branch of the trunk is given every buffer size and threshold flavour
in turn, and keeps the cell that brings the mean of its boundary registers
nearest the banks' port registers at the worse of SS and FF. The buffer that
drives each bank's clock pin is then given every cell in turn, and keeps the
one with the least boundary skew at the worse corner. Only the resized cells
move, and only their nets are routed again. An egress register at the east
end has 800 - 320 - 24 = 456 ps for its clock-to-output time, the output buffer
and the short wire to its pin, wherever the clock pin lies. The same
convention holds for ``fab_clk`` at the AHB ports.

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

Hold budgets come from the closest placement and the 15 ps clock agreement. A
top register beside a bank's pin edge can be clocked 15 ps before the bank's
port registers, and the kit's fastest flop changes its output 19.7 ps after
its clock at FF with the early derate. A bank input therefore holds for
19.7 - 15 = 4.7 ps after the bank's edge, taken as a minimum input delay of
+4 ps. A top register that captures a bank output can be clocked 15 ps after
that edge and needs up to 8 ps of hold, so a bank output must hold for 23 ps
(minimum output delay -23 ps). Release 1.1 allowed 30 ps and so had -11 ps and
-38 ps. The OCV that flat timing charges on the top's clock paths below the
root is left to the top's own hold repair, which pads a request or table-write
bit once ahead of its fan-out to the eight banks. The top's own ports have
minimum delays of 0. The hold cells that the closest placement needs are added
by the layout flow and are part of the routed counts under Size.

The table gives each budget in ps. The bank's inputs are ``reqN_*``, ``tw_*``,
``core_rst_n`` and ``scan_in``, with 60% of the period outside. Its outputs are
``ev_*``, ``req_credit``, ``tw_done``, ``table_ready`` and ``scan_out``, with
65% outside. The AHB budgets are shares of the 2.0 ns ``fab_clk`` period. The
setup uncertainty is taken from the inside share, as each level's SDC applies
it.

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
top scan pins, core chains               160       640      616
top scan pins, fabric chain              400       1,600    1,560
=======================================  ========  =======  ===========

In ``shift`` the bank keeps its shares of the 10 ns period (6.0 ns and 6.5 ns
outside) and its hold figures. At the top the functional ports keep their
budgets, and the scan pins and ``core_rst_n`` take 2.0 ns outside.
``test_mode`` and ``scan_en`` are held at 0 by case analysis in ``func``. In
``shift`` they are inputs with the scan pins' budget: in the bank 6.0 ns
outside and a minimum input delay of +4 ps, at the top 2.0 ns and 0, with
``scan_en`` timed against ``fab_clk`` as well as ``core_clk`` because it
reaches the fabric chain. The layout flow repairs their hold with the same
minimum delays and leaves their setup, which no tree across the die meets in a
functional period, to the ``shift`` mode. ``make test-pin-timing`` reports
their paths on each level and ``make flat-timing`` across both. On the
layouts of run A1 their worst slacks are +3,154.5 ps of setup at SS (the
bank's ``scan_en``) and +19.3 ps of hold at FF (the top's ``scan_en`` at a
spare flop), each level's and the flat figures given in the integration notes
(Constraints, Test pins).
In ``func`` ``core_rst_n`` at the top is an asynchronous input, bounded as a
crossing.

Flat timing with extracted parasitics across both levels, at SS and FF in both
modes, checks these budgets and the clock agreement between boundary registers.


====
Size
====

The estimates were 22,000 cells for each bank and 18,000 for the top, which is
8 x 22,000 + 18,000 = 194,000 cells with 32 SRAMs. The first synthesis counted
7,782 cells in the bank, its 4 SRAMs and 3,922 flops among them, and 22,057 at
the top, its 8 bank instances and 7,047 flops among them. ``WAYS`` stays at 4,
the largest value that the requirements accept. The bank is below its estimate
at every accepted value, so no other value comes nearer, and 4 gives the 32
SRAMs and 8,192 series.

The planned size is therefore corrected here to the first synthesis counts,
7,782 cells for each bank and 22,049 for the top's own cells, which is
8 x 7,782 + 22,049 = 84,305 cells in all, 32 of them SRAMs. Logic is never
added to reach a size.

The table gives the count of each level at every stage, with the design's
total of eight banks and the top. The counts include the SRAMs and leave out
the top's 8 bank instances, the taps and the fill. The layout adds 1,864 taps
in each bank and 8,752 at the top. The present synthesis, which keeps every
register under its own name for the equivalence checks, counts 7,027 flops at
the top.

=================================================  ==========  ==========  ==========
Count                                              Bank        Top         Design
=================================================  ==========  ==========  ==========
estimate                                           22,000      18,000      194,000
first synthesis, the planned size                  7,782       22,049      84,305
present synthesis (1_synth.results.txt)            7,882       23,367      86,423
placed (place_summary.rpt, commit 55fc010)         9,918       37,528      116,872
routed (final_summary.rpt, commit 55fc010)         12,894      51,122      154,274
routed, release 1.2 (run L16, commit 8a86eb2)      10,937      47,990      135,486
routed, release 1.3 (run Q7, commit deb1b31)       11,116      47,216      136,144
=================================================  ==========  ==========  ==========
