#################
Integration notes
#################

``soria_fh`` is handed to the chip as one hard block. It holds eight
placements of the hardened bank ``soria_bank`` and its own logic along a
horizontal spine, and it is delivered as a merged GDS, a LEF abstract, a
final netlist, and Liberty views with parasitics at three corners. Each
figure below names the run that measured it, as the run log in ``runs/``
records it, and is replaced when the design is signed off again. The block
is handed off as release 1.3: both levels built from the RTL at the release
commit, with each SRAM's clock gated by its access (specification, Clocks),
which the release run REL4 signed off. The outline, the pins and their order
are those of release 1.2 (Outline and pins). The clock insertion, and so the
chip's advance of ``core_clk``, changes (Clocks), and the power is given in the
workload's window and at full load (Power).


================
Outline and pins
================

The block is a rectangle with its origin at the lower-left corner. Its
signal pins lie on the west and east edges only, and the north and south
edges carry none. The abstract obstructs every layer from M1 to M9 over the
whole outline, because the block routes signals up to M7 and its power grid
on M8 and M9, so the chip routes nothing across it. ``test_mode`` and
``scan_en`` must be held low in functional operation; their timing in test is
given under Constraints, Test pins.

The west edge carries the AHB-Lite bus, the fabric clock and reset, the test
pins and the scan inputs, and across the spine's mouth the four ingress lanes
with ``core_clk`` and ``core_rst_n`` at the middle. Their order is given in
the specification (Floorplan, Pins). The east edge carries the event lanes
and the scan outputs in the order given in the specification (Floorplan,
East-edge pin order), which is the hand-off to the strategy block.

The table gives the outline and pin figures, read from the LEF abstract of
the top built from commit 55fc010, which run R11 signed off.

======================  ===============================================
Item                    Value
======================  ===============================================
outline                 557.28 x 348.30 um
signal pins             804 on the west edge, 941 on the east edge
pin layer and shape     M4, 0.084 x 0.024 um at the edge, on an M4 track
M4 track pitch          0.048 um
pin spacing, west       0.144 or 0.192 um along the lanes, 0.192 um
                        for the bus, test and scan pins
pin spacing, east       0.336 or 0.384 um
supply pins             ``VDD`` and ``VSS``, 14 full-height M9 straps
                        each, and the ends of the M1, M2, M6 and M8
                        rails and straps at the west and east edges
======================  ===============================================


======
Clocks
======

``core_clk`` (0.8 ns) and ``fab_clk`` (2.0 ns) are asynchronous to each
other. In scan shift both run at 10 ns. Inside the block each clock has its
own tree, and the ``core_clk`` tree also drives the clock pins of the eight
banks (specification, Clocks).

Every input and output delay in the block's constraints counts from the mean
clock arrival at the block's own registers of that clock, and not from the
clock pin. The project's constraints take this reference from the sign-off
command's helper ``at_mean_arrival`` on the built tree, and the constraints in
the package name it as a reference pin, the register whose arrival lies
nearest the mean (Constraints). The registers at the ports are clocked from
one trunk with the banks' port registers (specification, Clocks). The outside
shares of the port budgets (specification, Budgets, Boundary budgets)
therefore hold only when the chip's tree reaches each clock pin early by the
block's insertion delay, so that the block's registers are clocked together
with the chip's own.

The table gives the insertion delay of a rising edge from each clock pin to
the block's registers in release 1.3, and release 1.2's beside it. The
earliest and latest figures are the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of the timing views of the top that layout run
Q7 built, at a slew of 20 ps at the pin (``make check-clock-insertion``). The
mean is the mean arrival at the top's registers that ``make flat-timing``
measured on the same layout, which counts from the input of the BUFx4 cell
that the sign-off constraints place at every input; it was not measured at TT.
All figures are in ps.

======  ==============================  ==============================  ======================
Corner  ``core_clk``, release 1.3       ``core_clk``, release 1.2       ``fab_clk``, 1.3
------  ------------------------------  ------------------------------  ----------------------
\       earliest   latest     mean      earliest   latest     mean      earliest   latest
======  =========  =========  =========  =========  =========  =========  =========  =========
SS      382.4      418.2      403.0      407.8      446.1      430.2      113.0      125.9
TT      308.9      338.9      n/a        328.4      361.2      n/a        n/a        n/a
FF      269.1      296.6      283.2      286.2      317.9      301.1      83.2       94.2
======  =========  =========  =========  =========  =========  =========  =========  =========

The chip must therefore advance ``core_clk`` by about 27 ps less at SS, 22 ps
less at TT and 18 ps less at FF than for release 1.2, and ``fab_clk`` by
about 6 ps more at SS and 9 ps more at FF (release 1.2: 107.3 to 119.7 ps at
SS, 77.2 to 85.0 ps at FF). The top's RTL and trunk are release 1.2's, and the
change comes from the rebuilt top's trees below the taps and the clock trim
on the new bank. A chip that kept release 1.2's advance would clock the
block's registers that much early. The views carry the new figures. Release
1.2's own figures against release 1.1's are in that release's notes (commit
df1a341).

The timing of both levels was signed off with a transition of at most 90 ps
at every pin of their clock networks, the clock pins included, which every
SDC states as ``set_max_transition -clock_path 90``. The project's clock-slew
check (``make check-clock-slew``) reads the slew at each such pin of the final
layouts, in each mode at SS and FF, and fails where one is over the limit.
Inside the block the top's tree drives the banks' clock pins, and the top's
sessions of the check include them. The table gives, for each level, the
clock-pin slew that its timing relies on, the worst slew that the check
measured in the release run REL4 (the same in both modes) and the
``max_transition`` that the level's Liberty views give its clock pins.

======  ======================  =====  ==========  ==========  ==========================
Level   Clock pins              Limit  Worst, SS   Worst, FF   Liberty ``max_transition``
======  ======================  =====  ==========  ==========  ==========================
bank    ``core_clk``            90 ps  45.0 ps     39.5 ps     223 ps
top     ``core_clk``,           90 ps  77.4 ps     72.1 ps     227 ps (``core_clk``),
        ``fab_clk``                                            226 ps (``fab_clk``)
======  ======================  =====  ==========  ==========  ==========================

The views' figures come from the view writer, and no timing of the block was
signed off at them. The chip must therefore hold ``core_clk`` and ``fab_clk``
at the block's pins to 90 ps, and not to the 227 ps and 226 ps that a tool
reading only the views would allow.


======
Resets
======

Both resets are active low. ``core_rst_n`` is asynchronous at the pin, and
both of its edges pass a synchronizer inside the block. ``fab_rst_n`` is the
fabric's AHB reset. It must be asserted and released synchronously to
``fab_clk``, and it is timed as an AHB input. Every reset inside the block
acts at a clock edge, so each clock must run for the whole minimum length of
its reset. Until the first ``fab_clk`` edge at which
``fab_rst_n`` is low, ``ahb_hreadyout`` is undefined.

The table gives each reset's minimum length and what it clears
(interface specification, Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 18 38 30

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - records, requests and events in flight, the lookup table, which the
       banks clear in 256 cycles after the release, every counter, the
       core-ready flag
     - the staging registers and the other fabric-side registers
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles
     - the AHB slave's state, the bridge's request, a commit held pending,
       the settling counter
     - the table, the counters, the staging registers and the lookups

The resets may be released in either order. After both releases the
fabric-side registers work from the first cycle after ``fab_rst_n`` rises,
and accesses that need the core get ERROR until ``STATUS`` bit 1 (the
core-ready flag) reads 1. ``rxN_ready`` is first high after the 262nd or
263rd ``core_clk`` edge after ``core_rst_n`` rises. The table is then empty,
so software must load it again after every core reset. In ``test_mode`` the
core reset's synchronizer is bypassed.

Until a core reset has acted with ``core_clk`` running, busy and the
core-ready flag are undefined, a staging write may get ERROR and a counter
read waits until ``core_clk`` runs, so software must not access the block
before then. The core side needs no ``fab_clk``.

The table gives what a reset of one domain alone does at the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - ``core_rst_n`` alone
     - ``fab_rst_n`` alone
   * - ``rxN_ready``
     - low from no later than the fourth ``core_clk`` edge after the pin
       falls until the table clear is done
     - unchanged
   * - ``evB_valid``
     - low from the fifth ``core_clk`` edge after the pin falls until the
       first event after the table clear
     - unchanged, and lookups go on
   * - AHB-Lite
     - fabric-side registers work, and accesses that need the core get
       ERROR while the core-ready flag reads 0
     - no transfer is taken, and ``ahb_hreadyout`` is high with OKAY from
       the first ``fab_clk`` edge of the reset. A transfer is taken in the
       first cycle after the release.

How a commit or counter read in flight ends when one side is reset is given
in the interface specification (Resets, Bridge transfer in flight). A
transfer either completes with its original data or does not happen.


=====
Power
=====

The block has one supply domain, ``VDD`` and ``VSS``, without power
switches. It is fed by bumps over its own area on a 40 um square grid
centred on the die, 14 columns at x = 18.64 + 40i um and 9 rows at
y = 14.15 + 40j um, which gives 126 bumps. ``VDD`` bumps stand where i + j is
even and ``VSS`` bumps where it is odd, 63 of each. A pair of 2.0 um straps
runs on M9 along each bump column and on M8 along each row, and these M9
straps are the block's supply pins. Each bump's feed point is the crossing of
its own net's M9 and M8 straps, 2.5 um from the bump centre. The grid script
lists the feed points in ``build/soria_fh/reports/bumps.rpt``, and the top's
sign-off configuration takes the same points. The chip's bumps must land on
these positions, or the grid and the drop analysis must be done again. The
straps of every layer are given in the specification (Power and layers).

Signals route on M2 to M7 at the top and on M2 to M6 inside the banks. M8
and M9 carry power only. The banks' supply pins are their M6 straps, which
the top's M7 straps join.

The static IR drop limit of 3% per rail is shared between the levels because
their drops add, 1.0% inside a bank and 2.0% at the top. The analysis counts
each SRAM at 3.5 mW or more, its load at full rate (14 mW in each bank,
112 mW in all). Since release 1.3 the SRAM's clock is gated by its access, so
an SRAM draws about 1.90 mW in the workload, and the bank's sign-off adds
1.61 mW to each SRAM for the analysis (specification, Power and layers). The
SRAM's Liberty view is typical only, so the power and the drops are
estimates. The drops are static, taken at the typical corner (0.70 V) on the
workload's activity with ideal supplies at the feed points, so the drop in
the package and the bumps comes on top.

The table gives the drop of each level against its share, with the banks at
full load, in release 1.3 and, for comparison, release 1.2.

======  ================  ==========================  ==========================  ======================
Level   Share             ``VDD`` drop, 1.3           ``VDD`` drop, 1.2           Run
======  ================  ==========================  ==========================  ======================
bank    1.0% (7.0 mV)     0.48% (3.38 mV)             0.63% (4.44 mV)             R16, REL4
top     2.0% (14.0 mV)    1.46% (10.25 mV)            1.49% (10.4 mV)             R15, REL4
======  ================  ==========================  ==========================  ======================

Power is given at the typical corner over the workload's 2,000-cycle measuring
window (2,609.6 to 4,209.6 ns of the workload run), where the lookups run at
their sustained rate. The table gives the workload figures and the full-load
figures that the IR analysis used, with release 1.2's layouts measured in the
same window (run W1).

===================================  ================  ================  ==================
Figure, TT, mW                       1.3, workload     1.3, full load    1.2, workload
===================================  ================  ================  ==================
each bank                            12.76             19.20             19.35
SRAMs of each bank                   7.62              14.06             14.08
top's own cells                      46.36             46.36             47.17
whole block (top and 8 banks)        148.43            199.95            201.93
===================================  ================  ================  ==================

The workload figures come from ``make check-power`` on the sign-off runs R15
and R16, the full-load figures are those runs' own. Over the whole workload
run, as release 1.2 was first measured, release 1.2 drew 17.43 mW in each bank
and 183.25 mW in all.


============
Timing views
============

``make views-top`` writes the block's views into ``build/soria_fh/views``
from the finished layout, and ``make layout`` includes it. The banks' views
in ``build/soria_bank/views`` are written alike. The table gives the corner
of each file. Every view is written from the functional constraints
``constraints/soria_fh.func.sdc``, with ``test_mode`` and ``scan_en`` held at
0.

===================================  ======  ================  ==============================
File                                 Corner  Conditions        Content
===================================  ======  ================  ==============================
``soria_fh_slow.lib``, ``.spef``     SS      0.63 V, 100 C     timing view and parasitics
``soria_fh_typical.lib``, ``.spef``  TT      0.70 V, 25 C      timing view and parasitics
``soria_fh_fast.lib``, ``.spef``     FF      0.77 V, 0 C       timing view and parasitics
``soria_fh.lef``                     SS                        abstract, written with SS
===================================  ======  ================  ==============================

Each corner is written in a session of its own, with only that corner's
libraries loaded (the kit's cells, the SRAM and the bank's view of the same
corner). With several corners in one session every view would take the
slow corner's clock-to-output time, which hides hold misses at the top. The
constraints are read with ``SORIA_SDC_VIEWS`` set in the environment, which
leaves out the driving cells of ``soria_fh.drivers.sdc``, so every input arc
follows the slew that the chip drives. The session extracts the parasitics
with OpenROAD's extractor (OpenRCX) and the kit's rules, as sign-off does
(record X1), writes them as the corner's SPEF and reads them back before it
writes the view. One set of RC rules serves every corner, so the three SPEF
files hold the same extraction. On the top built from commit 55fc010 each of
them is identical to the SPEF that run R11 extracted, apart from its date
line. When it writes a view the tool leaves out path
exceptions that name a ``-to`` or ``-through`` point, so an arc can be
tighter than the constraints make it. The ``shift`` mode has no view, and
scan shift at 100 MHz is timed by sign-off on the layout with
``constraints/soria_fh.shift.sdc``.

Every SDC of both levels, in both modes, carries the design rules that the
specification derives (Budgets, Design rules). The table gives each limit and
the worst figure at SS on the final layouts. Data transition and fanout are
those of the sign-off runs R10 and R11. The clock-path transition limit and
its figures are given in Clocks.

=======================  ============================  =========  =========
Rule                     SDC command                   Bank       Top
=======================  ============================  =========  =========
data transition          ``set_max_transition 227``    128.9 ps   129.4 ps
fanout                   ``set_max_fanout 32``         32         32
=======================  ============================  =========  =========

The Liberty views carry no fanout limit, so a tool that reads only the views
does not see the limit of 32.

The SRAM's Liberty view is typical only and serves all three corners. The
bank's constraints derate the SRAM cells by 10% (0.90 early, 1.10 late) to
cover this. The SRAMs sit between registers inside the banks (specification,
Pipeline and latency), so no arc of either level's view passes through one.
The banks' internal paths through the SRAMs, which sign-off judged, are
estimates, as are the power and drops above.

For flat timing across both levels the chip can read the final netlists and
parasitics of both levels (``6_final.v`` and ``6_final.spef`` in
``build/soria_fh`` and ``build/soria_bank``), as ``make flat-timing`` does.
The hand-off package holds the same files. A fresh session that times the
top from the package alone, with its own SDC, one corner a session, agrees
with sign-off within 0.1 ps, because the package's SPEF is sign-off's
extraction and its reference pins lie at the mean (Constraints). The table
gives the top's worst slacks in ps, on release 1.3 and, for comparison, on
releases 1.2, 1.1 (the ECO top) and 1.0.

=================  ===============  ===============  ===============
Figure             Sign-off         Flat             Package
=================  ===============  ===============  ===============
Setup at SS, 1.3   +15.2 (R15)      +15.9 (REL4)     +15.1 (REL4)
Hold at FF, 1.3    +10.9 (R15)      +9.4 (REL4)      +9.9 (REL4)
Setup at SS, 1.2   +10.2 (R13)      +10.0 (REL3)     +10.3 (REL3)
Hold at FF, 1.2    +10.1 (R13)      +9.5 (REL3)      +10.1 (REL3)
Setup at SS, 1.1   +9.8 (R12)       +9.6 (F6)        +9.9 (H4)
Hold at FF, 1.1    +5.6 (R12)       +4.7 (F6)        +4.7 (H4)
Setup at SS, 1.0   +9.7 (R11)       +9.5 (F5)        +9.8 (H3)
Hold at FF, 1.0    +4.8 (R11)       +5.7 (F5)        +4.7 (H3)
=================  ===============  ===============  ===============

Inside the banks the flat timing of release 1.3 reads +9.4 ps of hold at FF,
and the bank's own sign-off (runs R16 and REL4) reads +33.1 ps of setup at
SS and +6.1 ps of hold at FF. The bank's port registers and the top's
registers on the same paths are clocked within 13.8 ps of each other at SS
and 14.9 ps at FF (run REL4), within the 15 ps of the specification (Budgets,
Clock budget), which release 1.2 missed by 1.8 ps at FF. Flat hold, which
reads both levels together, is met in every placement at both corners.


===========
Constraints
===========

The package holds one SDC for each level and mode: ``soria_bank.func.sdc``,
``soria_bank.shift.sdc``, ``soria_fh.func.sdc`` and ``soria_fh.shift.sdc``.
Each reads alone and sources no file. ``make handoff`` generates them with
``scripts/handoff_sdc.tcl`` from the project's SDCs of the same names and
the final netlist and SPEF that it packages. Three things are resolved in
them, and every other line is the project's:

* The port budgets' reference. The project's SDCs take it from the sign-off
  command's helper ``at_mean_arrival``, which the package does not hold. The
  generated SDCs give its result as literal options,
  ``-clock CLOCK -reference_pin [get_pins {PIN}]``, with the pin named as in
  the netlist.
* The clocks are propagated (``set_propagated_clock [all_clocks]``), as the
  helper does on a built tree.
* The driving cells of ``soria_bank.drivers.sdc`` and ``soria_fh.drivers.sdc``
  (``BUFx4_ASAP7_75t_R`` at every input) are set in the SDC itself. The
  project keeps them in a file of their own so that the timing views can be
  written without them. The package's views are written already, and an SDC
  that sources a neighbour depends on how a tool reads it and on both files
  staying together.

Written back by the timer, each generated SDC gives the same constraints as
the project's SDC read with the helper, apart from the reference pins (run
H3). The generator loads SS and FF together and takes the register nearest
the mean arrival at both corners. Sign-off times each corner in a session of
its own and takes the register nearest the mean at that corner, and on these
layouts it takes another register at each. A register taken at SS alone lies
up to 1.8 ps from the mean at FF. The table gives the reference pins of the
layouts built from commit 55fc010 (run H3), which are the same in both modes,
and the distance of each pin's arrival (the midpoint of early and late) from
the mean at each corner. On the ECO top of release 1.1 (run H4) the
generator takes the same two pins of the top, each within 0.05 ps of the
mean at both corners.

=====  ============  ============================================================  ========  ========
Level  Clock         Reference pin                                                 SS        FF
=====  ============  ============================================================  ========  ========
bank   ``core_clk``  ``u_event.data_q[79]$_DFF_P_/CLK``                            -0.07 ps  +0.02 ps
top    ``core_clk``  ``g_lane[2].u_ingress.stage1_partial_b_q[36]$_DFFE_PP_/CLK``  +0.00 ps  -0.04 ps
top    ``fab_clk``   ``u_bridge_fab.staging_data_q[87]$_DFFE_PP_/CLK``             -0.03 ps  +0.01 ps
=====  ============  ============================================================  ========  ========

A ``-max`` delay counts from the late arrival at the reference pin and a
``-min`` delay from the early one. Against the registers that sign-off took
at each corner (runs R10 and R11), read in sign-off's timer, these arrivals
differ by at most 0.23 ps at FF and 1.95 ps at SS, where the early and late
arrivals of registers near the mean lie further apart. The generator stops
when a reference pin lies more than 1 ps from the mean at either corner.

Each SDC's header names the netlist and SPEF that it was generated from, with
their SHA-256 sums, which the manifest gives for the package's copies too.
Its reference pins name registers of that netlist, so the SDC must be
generated again, with ``make handoff``, whenever either level's layout
changes. ``HANDOFF_BANK_DIR`` and ``HANDOFF_TOP_DIR`` name layout folders
other than ``build/soria_bank`` and ``build/soria_fh``, such as that of an
ECO. ``make handoff-timing`` times both levels in both modes at SS and FF
from the package alone, and stops when an SDC sources a file from outside the
package or leaves a clock ideal.

Test pins
---------

The functional SDCs hold ``test_mode`` and ``scan_en`` at 0. The shift SDCs
time both as inputs at the 100 MHz test clock, with the scan pins' budget, so
that the shift, the capture and the switch between them are timed: at the
top's pins each must change no earlier than the mean clock arrival at the
block's registers (minimum input delay 0) and settle within 2.0 ns after it
(maximum input delay 2.0 ns), against ``core_clk`` and, for ``scan_en``,
against ``fab_clk`` too, since ``scan_en`` reaches the fabric chain. The
bank's own SDC gives its pins 6.0 ns and +4 ps. ``test_mode`` reaches the
reset bypass and nothing else (the bank does not read it). ``scan_en``
reaches the scan enable of every flop (the spare flops included), the test
enable of every clock gate and the gates that hold the SRAMs' enables low:
7,745 endpoints at the top (8 of them the banks' pins) and 3,990 in each bank,
39,625 cells across the die. The layout flow repairs their hold with the same
minimum delays, and its hold cells sit on the ``scan_en`` net ahead of the
flops that the tree clocks latest. The table gives the worst slacks in ps on
the layouts built from commit 0e8b2ee (run A1; ``make test-pin-timing`` for
each level with the bank's views at the top, ``make flat-timing`` for both
levels flat).

=============  ==================  =============  ============
Pin            Timed               Setup, SS      Hold, FF
=============  ==================  =============  ============
``scan_en``    bank                +3,154.5       +21.0
``scan_en``    top, bank views     +5,343.6       +19.3
``scan_en``    flat                +5,016.6       +19.3
``test_mode``  top and flat        +7,530.4       +51.5
=============  ==================  =============  ============


==============
AHB-Lite slave
==============

The slave takes a transfer at a rising edge of ``fab_clk`` at which
``fab_rst_n``, ``ahb_hsel`` and ``ahb_hready`` are high and ``ahb_htrans`` is
NONSEQ or SEQ. ``ahb_hready`` must be the bus's HREADY. ``ahb_hreadyout`` is
low only in the wait states of a counter read and in the first cycle of an
ERROR, which is the two-cycle response. The slave has no HMASTLOCK input.
The registers and their wait states are specified in the interface
specification (Register interface).

The table gives the slave's response to each kind of transfer that an
interconnect can present.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY without wait states
   * - Word read or write of a register
     - OKAY without wait states, except a counter read
   * - Counter read
     - OKAY after at most 12 wait states, 18 in the settling time after a
       fabric reset; when busy is 1 at its address phase, in the settling time
       too, it first waits for the commit and takes at most 30 in all
   * - ``ahb_hsize`` other than a word
     - ERROR at any offset
   * - Burst
     - ``ahb_hburst`` is not read, and every beat is taken as a single
       transfer
   * - Protection control
     - ``ahb_hprot`` is not read
   * - Address bits 31:12 and 1:0
     - not read, so the 4 KB map repeats over the whole region that
       ``ahb_hsel`` selects
   * - Unmapped offset
     - reads 0 and ignores writes, with OKAY
   * - Write to a read-only register
     - ignored, with OKAY
   * - Staging write or commit while busy, commit or counter read while the
       core is in reset or clearing its table
     - ERROR, and nothing changes (interface specification, ERROR responses)
   * - Any transfer while ``fab_rst_n`` is low
     - not taken, with ``ahb_hreadyout`` high and OKAY
   * - First cycle after ``fab_rst_n`` rises
     - taken


===========
Spare cells
===========

Both levels carry spare cells for a metal-only fix on release 1.4's routed
databases (specification, Spare cells). Each group holds two inverters
(INVx1, INVx4), two buffers (BUFx2, BUFx4f), a NAND2, a NOR2, an AOI22, an
OAI22, an XOR2, two scan flops (SDFHx1) and a tie-low and a tie-high cell,
all named ``spare_K_ROLE``. The table gives each level's spares.

=====================  ==========================  ==========================
Figure                 Bank                        Top
=====================  ==========================  ==========================
groups, cells          14, 182                     26, 338
flavour                RVT                         LVT
grid pitch, reach      28 um, 30 um                56 um, 60 um
spare flops            28, on the 4 bank chains    52, on the 4 core chains
spare flops' clock     ``core_clk_spare_tap``, a   leaves named
                       stand-in for each region,   ``BRANCH_spare_leaf_N`` in
                       ``core_clk_spare_N_leaf_M`` the west and east trees
=====================  ==========================  ==========================

A gate's inputs sit on its group's ``spare_K_low`` or ``spare_K_high`` net
(NAND2 and OAI22 high, the rest low) and its output has no net, so a fix cuts
the inputs it needs from the tie net and routes new wires, and every base
layer stays as it is. A spare flop has D on ``spare_K_low``, SE on
``scan_en``, its scan input on the chain and its QN driving the next scan
input, so a fix that uses it keeps the scan link and takes QN (inverted) as
its output. Its clock leaf drives spare flops only, at the registers' depth.
In the bank the spare branch is sized to bring the spare flops at least 4 ps
before the queue entries' mean at SS and FF, so a fix that uses a spare flop
there must time its hold against that lead. The spare cells' own power is
0.043 mW in the bank and their clock cells' 0.238 mW (run R17), counted in the
figures above.


============================
Known limits and open checks
============================

The table lists what the sign-off and the project's checks left out or
estimated on the signed-off layout, with the run that reported it.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Item
     - Limit
     - Run
   * - SRAM model
     - The SRAM's Liberty view is typical only. Paths through the SRAMs,
       power and IR drop are estimates.
     - every run
   * - IR drop
     - Static only, with ideal supplies at the feed points. Dynamic drop
       and electromigration were not analysed.
     - R16, R15 and REL4, release 1.3
   * - DRC
     - The kit's deck ran on 392 of the top's 1,960 windows (run R11) and on
       36 of the bank's 156 windows (run R10). Four further draws of the bank
       (seeds 1 to 4) passed, and the five draws covered 72 of its 156
       windows. Two further draws of the top (seeds 1 and 2) passed, and the
       three draws covered 721 of its 1,960 windows. On the release 1.1 top
       (the ECO top, run REL2) the deck ran on 392 windows, and three further
       draws (seeds 3, 4 and 5) passed; the four draws covered 808 of the
       1,960 windows, 15 of the 16 that hold a cell that the ECO added or
       removed (fillers included). Markers
       in rules that the stock blocks break too were not judged, 280,963 of
       them at the top and 15,517 in the bank (280,973 on the release 1.1
       top in REL2). On releases 1.2 and 1.3 the deck ran its own draw of
       392 of the top's windows (runs R13, R15 and REL4) and of the bank's
       (runs L13, REL3, R16 and REL4) and passed, and no further draws were
       made. The kit has no antenna
       rules, so antennas were not checked.
     - R11 and R10, commit 55fc010; REL2 and D1, commit 511ea82; L13, R13
       and REL3, release 1.2; R15, R16 and REL4, release 1.3
   * - LVS
     - ASAP7 has no LVS deck. The metal and vias of the GDS were traced to
       the cells' pins, no device was extracted, and the banks were traced
       to their pins at the top.
     - R11, commit 55fc010; R13, release 1.2; R15 and REL4, release 1.3
   * - SRAM layout
     - The GDS holds the SRAMs as empty cells, taken as their LEF pins. The
       chip's merge must supply their layout.
     - R10, commit 55fc010
   * - Parasitics
     - One set of RC rules serves the slow and the fast corner.
     - R11, commit 55fc010
   * - Timing margins
     - On release 1.3 the top's thinnest margins are setup at SS (+15.2 ps)
       and hold at FF (+10.9 ps); flat, setup at SS runs from bank 0's event
       register to the egress data registers (+15.9 ps). On release 1.2 they
       were setup at SS from the crossbar's launch registers of lane 3 to the
       request pins of bank 3 (+10.2 ps) and hold at FF (+10.1 ps).
     - R11, commit 55fc010; R13, release 1.2; R15 and REL4, release 1.3
   * - Flat timing
     - Sign-off times the top with the banks as their Liberty views. Flat
       timing of both levels ran at SS and FF in both modes, not at TT. The
       package's fresh session timed both levels in both modes at SS and FF,
       not at TT.
     - F5 and H3, commit 55fc010; REL3, release 1.2; REL4, release 1.3
   * - Power
     - The activity comes from a run without cell delays, so glitch power is
       left out. Since release 1.3 it is counted over the workload's
       measuring window only, and the bank's figure includes the SRAMs'
       full-load allowance of 1.61 mW each.
     - R11, commit 55fc010; R15, R16 and REL4, release 1.3
   * - Equivalence
     - Netlists were compared with ``scan_en`` and ``test_mode`` low, without
       the scan outputs, which the scan shift simulation through every chain
       covers. In the sign-off command's RTL comparison 44 of 28,479 points
       (the hash registers of the ingress lanes) rest on 20,000 random cycles
       rather than a proof. ``make equiv-top-final`` proves all 44 on the
       final netlist, and did so on releases 1.2 and 1.3.
     - R11 and E1, commit 55fc010; R13 and REL3, release 1.2; REL4,
       release 1.3
   * - Clock crossings
     - The ``shift`` mode was not searched. The entries for ``core_rst_n``
       and ``scan_in`` stand with a written reason and were not verified.
       Only the synchronizers' structure was checked, and the stability of
       the bridge's data is left to the testbench.
     - R11, commit 55fc010
