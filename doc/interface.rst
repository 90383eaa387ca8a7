################################
Soria-FH interface specification
################################

This document specifies what is seen at the ports of ``soria_fh`` and of its
bank partition ``soria_bank``, and at the AHB-Lite registers. Bit 0 is the least
significant bit of every field, and fields are listed from the most significant
end. N is an ingress lane (0 to 3), B a bank and its event lane (0 to 7), L a
lane in the register map.


=====
Ports
=====

soria_fh
--------

The top level has the ports below. All outputs come from registers, and each
``rxN_ready`` from the AND of two registers.

=================  =========  =====  =========================  ====================================================================
Port               Direction  Width  Clock                      Function
=================  =========  =====  =========================  ====================================================================
``core_clk``       in         1                                 core clock
``fab_clk``        in         1                                 fabric clock, asynchronous to ``core_clk``
``core_rst_n``     in         1      async                      core reset, active low
``fab_rst_n``      in         1      ``fab_clk``                AHB reset, active low, released synchronously
``rxN_valid``      in         1      ``core_clk``               record offered on lane N
``rxN_ready``      out        1      ``core_clk``               lane N can take a record
``rxN_data``       in         160    ``core_clk``               record
``evB_valid``      out        1      ``core_clk``               event of bank B
``evB_data``       out        112    ``core_clk``               event
``ahb_hsel``       in         1      ``fab_clk``                slave select
``ahb_haddr``      in         32     ``fab_clk``                address, bits 11:2 decoded
``ahb_htrans``     in         2      ``fab_clk``                transfer type
``ahb_hwrite``     in         1      ``fab_clk``                write
``ahb_hsize``      in         3      ``fab_clk``                transfer size, 2 (word) only
``ahb_hburst``     in         3      ``fab_clk``                ignored, every beat is taken as a single transfer
``ahb_hprot``      in         4      ``fab_clk``                ignored
``ahb_hwdata``     in         32     ``fab_clk``                write data
``ahb_hready``     in         1      ``fab_clk``                bus ready
``ahb_hreadyout``  out        1      ``fab_clk``                slave ready
``ahb_hrdata``     out        32     ``fab_clk``                read data
``ahb_hresp``      out        1      ``fab_clk``                response, 1 for ERROR
``test_mode``      in         1      ``core_clk``               scan test mode, high through a test, low in ``func``
``scan_en``        in         1      ``core_clk``, ``fab_clk``  scan shift enable, high to shift and low to capture, low in ``func``
``scan_in``        in         37     by chain                   scan chain inputs
``scan_out``       out        37     by chain                   scan chain outputs
=================  =========  =====  =========================  ====================================================================

soria_bank
----------

The bank partition has the ports below and the parameter ``WAYS`` (default 4,
never overridden by the top). All outputs come from registers.

=================  =========  =====  ===============================================================
Port               Direction  Width  Function
=================  =========  =====  ===============================================================
``core_clk``       in         1      core clock
``core_rst_n``     in         1      synchronous reset, active low
``reqN_valid``     in         1      request on lane N
``reqN_data``      in         169    request
``req_credit``     out        4      bit N pulses for one cycle when an entry of queue N is freed
``ev_valid``       out        1      event
``ev_miss``        out        1      lookup missed, one-cycle pulse
``ev_data``        out        112    event
``tw_valid``       in         1      table write, one-cycle pulse
``tw_way``         in         2      way
``tw_set``         in         8      set
``tw_data``        in         108    table word bits 107:0
``tw_done``        out        1      table write done, one-cycle pulse
``table_ready``    out        1      table cleared, a level
``test_mode``      in         1      scan test mode
``scan_en``        in         1      scan shift enable
``scan_in``        in         4      scan chain inputs
``scan_out``       out        4      scan chain outputs
=================  =========  =====  ===============================================================


=======
Formats
=======

Record
------

Each lane carries one 160-bit record per transfer, with the fields below.

=========  ===============  ===============================================
Bits       Field            Meaning
=========  ===============  ===============================================
159:156    category         category code
155:152    message type     copied to the event
151:147    participant      copied to the event
146:107    root             five ASCII characters, the first in bits 146:139
106:100    expiry year      year minus 2000
99:96      expiry month     month
95:91      expiry day       day
90         put/call         0 for a call, 1 for a put
89:87      strike code      decimal places of the strike
86:62      strike           unsigned
61:59      price code       decimal places of the price
58:27      price            unsigned
26:3       size             copied to the event
2:0        reserved         ignored
=========  ===============  ===============================================

Root and expiry are not checked.

Categories
----------

The category codes are given below. Only the series-bearing categories are
looked up. A record of any other category is counted in ``LANE_DROPPED`` and
dropped at the top.

=======  ========================  ==============
Code     Category                  Looked up
=======  ========================  ==============
0        administrative            no
1        last sale                 yes
2        open interest             yes
3        end-of-day summary        yes
4        quote                     yes
5        underlying value          no
6        control                   no
7 to 15  reserved                  no
=======  ========================  ==============

Strike normalization and bad records
------------------------------------

The strike is normalized to a 32-bit value in units of 1e-4 as strike x
10^(4-d), where d is the strike code. A series-bearing record is a bad record
when d is 5 or more, or when the normalized strike is 2^32 (4,294,967,296) or
more. With a 25-bit strike that happens only for d = 0 with a strike of 429,497
or more, and for d = 1 with a strike of 4,294,968 or more. A bad record is
counted in ``LANE_BAD`` and dropped at the top. The category is checked first,
so a record of a category that is not looked up counts only in
``LANE_DROPPED``, whatever its strike.

Key
---

The 89-bit key is built from the record as below. Records of one series with
different strike codes give the same key, because the strike is normalized
first.

=======  ==================  =====================================
Bits     Field               Source
=======  ==================  =====================================
88:49    root                record bits 146:107
48:33    expiry              record bits 106:91
32:1     normalized strike   strike x 10^(4-d)
0        put/call            record bit 90
=======  ==================  =====================================

Hash
----

The hash is an H3 function with 11 output bits. Bit i is the XOR of the key
bits at which row i of the matrix below has a 1, that is
h[i] = XOR over j of (key[j] AND row_i[j]) for i = 0 to 10. Bank = h[2:0] and
set = h[10:3]. Each row is written in hexadecimal with key bit 0 as the least
significant bit, so the three top bits of its 23 digits are zero.

.. include:: hash_matrix.inc

Request
-------

The top sends each lookup to bank h[2:0] on ``reqN_data`` of the lane that took
the record.

=========  ===============  =====================
Bits       Field            Source
=========  ===============  =====================
168:80     key              key bits 88:0
79:72      set              h[10:3]
71:40      price            record bits 58:27
39:37      price code       record bits 61:59
36:13      size             record bits 26:3
12:9       category         record bits 159:156
8:5        message type     record bits 155:152
4:0        participant      record bits 151:147
=========  ===============  =====================

Table word
----------

Each SRAM word holds one entry in 128 bits. Bits 107:0 travel on ``tw_data``
and in the staging registers, and bits 127:108 are written as zero.

=========  ===============  ========================================
Bits       Field            Staging register bits
=========  ===============  ========================================
127:108    zero             none
107        valid            ``TW_DATA3`` bit 11
106:89     series           ``TW_DATA3`` bits 10:0, ``TW_DATA2`` bits 31:25
88:0       key              ``TW_DATA2`` bits 24:0, ``TW_DATA1``, ``TW_DATA0``
=========  ===============  ========================================

Event and price rescale
-----------------------

Each hit gives one 112-bit event on ``evB_data`` (``ev_data`` at the bank).

=========  ===============  ========================================
Bits       Field            Source
=========  ===============  ========================================
111:94     series           series of the hit way
93:42      price            rescaled price, unsigned, units of 1e-6
41:18      size             request size
17:14      category         request category
13:10      message type     request message type
9:5        participant      request participant
4:3        lane             ingress lane of the record
2          price error      1 when the price code is 7
1:0        zero             zero
=========  ===============  ========================================

The price is rescaled as price x 10^(6-d) for price code d from 0 to 6. The
largest result, (2^32 - 1) x 10^6, is below 2^52, so the field never overflows.
Price code 7 sets the price error bit and a zero price field, and the event is
still emitted.

Example
-------

The figures below follow one quote for root ``SPY`` (two trailing spaces),
expiry 2026-01-16, call, strike 45000 with code 2 (450.00), price 125 with code
2 (1.25), size 10 and participant 3, taken on lane 1. The table holds it as
series 1234 in a valid word.

===================  =============================================
Item                 Value (hexadecimal)
===================  =============================================
record               ``401a9a82c90101a181002bf210000003e8000050``
key                  ``0a6a0b24040686000895440``
hash h[10:0]         ``097``, so bank 7 and set 18
table word 107:0     ``809a4a6a0b24040686000895440``
event on ``ev7``     ``0134800000004c4b400000290068``
===================  =============================================

The normalized strike is 4,500,000 and the rescaled price 1,250,000. The same
key as a put (bit 0 set) hashes to ``731``, bank 1 and set 230.


======
Lookup
======

A way hits when its valid bit is 1 and its key equals the request's key. When
several ways hit, the lowest numbered way gives the series. A hit emits one
event on the bank's event lane. A lookup that hits no way emits no event,
pulses the bank's ``ev_miss`` and is counted in ``BANK_MISSES``.


=================
Ingress handshake
=================

A record is transferred at every rising edge of ``core_clk`` at which
``rxN_valid`` and ``rxN_ready`` are both high. ``rxN_ready`` comes from
registers and does not depend on ``rxN_valid``. The framer may change
``rxN_valid`` and ``rxN_data`` in any cycle, and values at an edge where
``rxN_ready`` is low are ignored.

Each lane holds the records it has taken in a two-entry buffer until its decode
stage takes them, oldest first. The decode stage takes a record at every edge
at which the lane is not stalled. A request that reaches the lane's launch
stage and finds no credit left for its bank is held in the launch register,
and the lane is stalled from the next cycle until that request is launched.
``rxN_ready`` is high in the cycle after edge t exactly when, after edge t, the
buffer holds at most one record, ``core_ready`` is 1 and the core is out of
reset. A lane that is not stalled therefore keeps ``rxN_ready`` high and takes
one record per cycle. When a stall begins, the second entry takes the record
that arrives in the cycle in which ``rxN_ready`` falls, and no record is lost.

Each lane holds 4 credits for each bank. A credit is spent when a request is
sent to the bank and returns one cycle after the bank's ``req_credit`` pulse
for the lane.


========================
Latency and throughput
========================

An uncontended lookup takes exactly 10 ``core_clk`` cycles on every bank. If
the record is transferred at edge 0, its event's ``evB_valid`` and ``evB_data``
are launched at edge 10, so they are high from just after edge 10 until edge
11. A lookup is uncontended when its lane does not stall and its bank grants it
at the first edge after its queue write. That holds when the bank's queues are
otherwise empty and no other request or table write reaches the bank at the
same edge. A lookup that misses ends at the same point without an event.

Four lookups per cycle pass when the four lanes address four distinct banks,
sustained for as long as each lane keeps to its own bank. On uniformly hashed
keys offered on all four lanes, at least 2 lookups per cycle (2,000 per 1,000
cycles) are sustained.


==============
Bank interface
==============

The bank writes ``reqN_data`` into lane queue N at every edge at which
``reqN_valid`` is high. The top sends a request only while it holds a credit
for that lane and bank, so a queue never overflows. The arbiter grants one
entry at every edge at which a table write or a lane head waits and
``table_ready`` is 1. A waiting table write comes first, then the lane heads in
round robin order. ``req_credit`` bit N is launched at the edge of a lane N
grant.

A request written at edge t is granted at edge t+1 at the earliest. The bank
launches ``ev_valid`` with ``ev_data``, or ``ev_miss``, at the third edge after
the grant. Events and misses leave in grant order. The lane field of the event
is N.

A table write arrives as a one-cycle ``tw_valid`` with ``tw_way``, ``tw_set``
and ``tw_data``. The bank takes it into its holding register at that edge and
grants it at the next edge, ahead of every lane, and the SRAM of that way takes
the word at that edge. ``tw_done`` is launched at the same edge as the grant.
The top sends the next table write only after ``tw_done``. With ``WAYS`` below
4, a write to a way that does not exist changes nothing and still ends with
``tw_done``.

``req_credit``, ``ev_valid``, ``ev_miss``, ``tw_done`` and ``table_ready`` are
low from the first edge at which ``core_rst_n`` is low. After ``core_rst_n``
rises, the bank writes a zero word to each set from 0 to 255 in every way in
parallel, one set per cycle: it writes set s at the (s+1)th edge at which
``core_rst_n`` is high and launches ``table_ready`` at the 256th. The top sends
no request or table write to a bank whose ``table_ready`` is low.


==================
Register interface
==================

Transfers
---------

The slave takes a transfer at a rising edge of ``fab_clk`` at which
``fab_rst_n``, ``ahb_hsel`` and ``ahb_hready`` are high and ``ahb_htrans`` is
NONSEQ or SEQ. IDLE and BUSY get OKAY without wait states. Only ``ahb_haddr``
bits 11:2 are decoded, and only word transfers (``ahb_hsize`` = 2) are
supported. Every transfer ends with OKAY and no wait state except a counter
read, which inserts wait states, and the ERROR cases below. Reads of the
fabric-side registers have no wait state, and a read right behind a write to
the same register returns the written value. ``ahb_hrdata`` is valid only in
the last cycle of a read's data phase.

Register map
------------

The registers are listed below. Registers marked "needs core" use the bridge to
``core_clk``. The others are held in the fabric domain and work in every state
of the core once a core reset has acted. Until a core reset has acted with
``core_clk`` running, busy and the core-ready flag are undefined, a staging
write may get ERROR and a counter read waits until ``core_clk`` runs, so
software must not access the block before then. The core side needs no
``fab_clk``.

=============  =================  ======  ==========  ==========  ======================================
Offset         Register           Access  Needs core  Reset       Contents
=============  =================  ======  ==========  ==========  ======================================
0x000          ``TW_DATA0``       RW      no          not reset   table word bits 31:0
0x004          ``TW_DATA1``       RW      no          not reset   table word bits 63:32
0x008          ``TW_DATA2``       RW      no          not reset   table word bits 95:64
0x00C          ``TW_DATA3``       RW      no          not reset   bits 11:0 are table word bits 107:96
0x010          ``TW_ADDR``        RW      no          not reset   bits 7:0 set, 10:8 bank, 13:12 way
0x014          ``TW_COMMIT``      WO      yes                     a write of any data starts a commit
0x018          ``STATUS``         RO      no          see text    bit 0 busy, bit 1 core-ready flag
0x100 + 16L    ``LANE_ACCEPTED``  RO      yes         0           records taken on lane L
0x104 + 16L    ``LANE_DROPPED``   RO      yes         0           records of categories not looked up
0x108 + 16L    ``LANE_BAD``       RO      yes         0           bad records
0x10C + 16L    ``LANE_STALLED``   RO      yes         0           records held off on lane L
0x200 + 16B    ``BANK_HITS``      RO      yes         0           hits of bank B
0x204 + 16B    ``BANK_MISSES``    RO      yes         0           misses of bank B
0x208 + 16B    ``BANK_WRITES``    RO      yes         0           commits carried out in bank B
=============  =================  ======  ==========  ==========  ======================================

Bits that the table does not name read 0 and ignore writes. ``TW_COMMIT`` reads
0. A write to a read-only register is ignored with OKAY. Every other offset
reads 0 and ignores writes, with OKAY. The staging registers keep their
contents through both resets, and their value after power-up is undefined. The
counters are set to 0 by a core reset only. ``STATUS`` bit 0 (busy) is 1 while
the bridge's request or its synchronized acknowledge is high, or a commit waits
for the settling time after a fabric reset, that is while a commit or a counter
read is in flight. A commit sets busy at the edge that takes its address phase,
so a transfer right behind it already finds busy 1. ``STATUS`` bit 1 is
``core_ready`` synchronized into ``fab_clk``, and shows the present flag from
the first cycle after a fabric reset. ``STATUS`` returns busy and the
core-ready flag as they stand just before the edge that takes its address
phase, the values by which the ERROR rules judge a transfer taken at that edge.
What busy reads after a fabric reset is given under Resets.

Counters
--------

Every counter is 32 bits wide, counts up by one per event in the core domain,
and wraps from 2^32 - 1 to 0. ``LANE_ACCEPTED`` counts every record taken,
whatever its category. ``LANE_STALLED`` counts the ``core_clk`` edges at
which ``rxL_valid`` is high and ``rxL_ready`` is low while the core is out of
reset, so it equals the number of times that the framer finds its record held
off at the port. The core is out of reset from the fourth ``core_clk`` edge
after ``core_rst_n`` rises, with the pin changing clear of the edges, until
the next core reset clears the counter. Edges in the table clear after a reset
count, because ``rxL_ready`` is low then. An edge shows in the counter one
cycle after it. With the record taken at edge 0 and the lane not stalled,
``LANE_ACCEPTED`` shows it from edge 1, ``LANE_DROPPED`` from edge 2 and
``LANE_BAD`` from edge 3. ``BANK_HITS`` counts the events of the bank's lane.
``BANK_HITS`` and ``BANK_MISSES`` show a lookup one cycle after its event is
launched or its miss ends (edge 11 when uncontended). ``BANK_WRITES`` counts a
commit before the commit's busy falls. Once
the pipeline is empty, the hits and misses of all banks add up to the records
accepted on all lanes less those dropped and bad. A counter read returns the
counter's value at one ``core_clk`` edge between the address phase and the end
of the read.

Commits
-------

A commit writes the staged table word to the bank, set and way that
``TW_ADDR`` gives. Software first waits for ``STATUS`` to read busy 0 and
core-ready 1, then writes ``TW_DATA0`` to ``TW_DATA3`` and ``TW_ADDR``, then
writes ``TW_COMMIT``. The commit ends with OKAY at once, and busy reads 1 until
the word is in the table and the handshake has returned to rest. Busy reads 0
again at the latest at the 13th ``fab_clk`` edge after the commit's address
phase, whatever the lookup traffic, because the bank grants a table write ahead
of every lane. The request rises at the address phase and is taken by the core
side within 3.2 ns, the word is written 2.4 ns later and the acknowledge rises
2.4 ns after that. The fabric side sees the acknowledge within three edges and
drops the request at the next, and the acknowledge falls within 3.2 ns and is
seen low within three more edges. Every record taken after busy reads 0 again
sees the new word. An entry is removed by committing a word with the valid bit
0.

A commit in the settling time after a fabric reset also ends with OKAY at once
and sets busy. Its request rises at the eighth ``fab_clk`` edge at which
``fab_rst_n`` is high, and it then takes as long as any other. A fabric reset,
or a fall of the core-ready flag, before
its request has risen cancels it, and nothing is written.

The table cannot be read back. A fabric reset keeps the table, so software that
reloads the table after a fabric reset, without its record of what was written
before, must first clear the old entries (a word with valid 0 to every set and
way, 8,192 commits with ``WAYS`` of 4). A core reset clears the whole table.

Counter reads
-------------

A counter read inserts wait states until the value has returned and the
handshake has returned to rest, so busy reads 0 after it. Its request rises at
the first edge after the address phase at which a request may start. It takes
at most 12 wait states when busy is 0 at its address phase, or 18 when the
address phase falls in the settling time after a fabric reset. When busy is 1
at its address phase, in the settling time too, the read first waits for the
commit and takes at most 30 wait states in all.

ERROR responses
---------------

An ERROR is the two-cycle AHB-Lite response, with ``ahb_hresp`` high and
``ahb_hreadyout`` low in the first cycle and both high in the second.
Nothing changes on an ERROR. The slave answers ERROR in the cases below, judging
busy and the core-ready flag by their values just before the edge that takes the
address phase.

* A transfer with ``ahb_hsize`` other than 2, at any offset.
* A write to ``TW_DATA0`` to ``TW_DATA3``, ``TW_ADDR`` or ``TW_COMMIT`` while
  busy is 1.
* A write to ``TW_COMMIT`` or a counter read while the core-ready flag is 0.
* A counter read during whose wait states the core-ready flag reads 0 at an
  edge before the acknowledge has been seen, or at the edge at which it is
  first seen. The request is withdrawn. Once the acknowledge has been seen
  with the flag at 1, the read ends with OKAY and the value read.


==================================
Table clear and readiness
==================================

After a core reset each bank clears its table, as the bank interface gives, in
256 cycles. The top registers the AND of the eight ``table_ready`` outputs as
``core_ready``. ``rxN_ready`` stays low until ``core_ready`` is 1, and the
core-ready flag in ``STATUS`` follows it through a synchronizer. ``rxN_ready``
is first high after the 262nd or 263rd ``core_clk`` edge after ``core_rst_n``
rises, as the synchronizer takes two or three edges. A lookup taken in the
first cycle in which ``rxN_ready`` is high misses, because the table is empty.


======
Resets
======

Core reset alone
----------------

A core reset (``core_rst_n`` low, ``fab_rst_n`` high) acts as follows.

* ``rxN_ready`` falls no later than the fourth ``core_clk`` edge after
  ``core_rst_n`` falls. The reset acts in the top at the next edge and in the
  banks one edge after that, so no record is taken at an edge where the logic
  behind the lane is in reset.
* Records, requests and events in flight are discarded. ``evB_valid`` is low
  from the fifth edge after ``core_rst_n`` falls until the first event after
  the table clear.
* The table is cleared and every counter reads 0 afterwards.
* ``core_ready`` falls with the reset of the top, and the core-ready flag
  reads 0 within three ``fab_clk`` edges after that. From then the slave
  answers ERROR to every access that needs the core, withdraws a request that
  it holds and cancels a commit held pending. Busy reads 0 within two
  ``fab_clk`` edges after the core-ready flag first reads 0. The fabric-only
  registers keep
  working, and the staging registers keep their contents.
* After ``core_rst_n`` rises the table clear runs, as the previous section
  gives.

Fabric reset alone
------------------

A fabric reset (``fab_rst_n`` low, ``core_rst_n`` high) acts as follows.

* The slave takes no transfer while ``fab_rst_n`` is low. From the first
  ``fab_clk`` edge at which ``fab_rst_n`` is low it holds ``ahb_hreadyout``
  high with ``ahb_hresp`` low (OKAY). The AHB master drives IDLE during reset,
  as AHB-Lite requires.
* The bridge's request falls at the first edge of the reset, and a commit held
  pending is cancelled. A transfer in flight ends as the bridge table below
  gives.
* The table, the counters, the staging registers and the lookups are not
  affected.
* The slave takes a transfer in the first cycle after ``fab_rst_n`` rises.
  The fabric side starts no bridge request before the eighth ``fab_clk`` edge
  at which ``fab_rst_n`` is high; a commit held pending raises its request at
  that edge. This settling time gives an acknowledge of a
  request cut short by the reset time to arrive. A commit within it is held
  pending, and a counter read waits for its end.
* Such an acknowledge can hold busy at 1 until the fifth ``fab_clk`` edge after
  the first edge of the reset. A reset of the minimum length outlasts it, so
  busy reads 0 from the first cycle after the release.

Both resets
-----------

When both resets are asserted, each domain acts as above. They may be released
in either order. After both releases, the fabric-only registers work from the
first cycle after ``fab_rst_n`` rises, with busy as for a fabric reset alone,
and accesses that need the core get ERROR until the core-ready flag reads 1.

Minimum lengths
---------------

``core_rst_n`` must stay low for at least 8 ``core_clk`` cycles. The assertion
reaches the last core control flop at most 6 edges after the pin falls. One
edge is lost when the falling pin misses the setup time of the synchronizer's
first stage, two pass the synchronizer's stages, one loads the west reset
register, one loads the middle reset register and resets the top, and one
resets the banks. The two cycles beyond these 6 ensure that every core control
flop has taken the reset, and the bridge's request synchronizer shows the
present level, before the pin rises.

``fab_rst_n`` must stay low for at least 8 ``fab_clk`` cycles. It acts at the
first edge at which it is low, which clears the bridge's request, a commit held
pending and the settling counter. A request that rose at the edge before has
been taken by the core side, which copies the staged word within 3.2 ns of the
rise, so a staging write after the release cannot change a commit in flight.
The core side finishes a job whose request fell, raises its acknowledge and
drops it again, and is back at rest within 6.8 ns of the reset's first edge.
The fabric's synchronizer takes the low level at the fifth edge of the reset
and shows it at the sixth, so busy reads 0 when a reset of 8 cycles ends and the
slave takes a staging write or commit in the first cycle after the release.
The settling counter keeps a late acknowledge from being taken for a new
request, which cannot start before the eighth edge after the release.

Bridge transfer in flight
-------------------------

The core side takes a request only when it is at rest, after it has seen the
request low since its last request or its reset, and only while
``core_ready`` is 1. When the job is done it raises the acknowledge for at
least one ``core_clk`` cycle, whether or not the request is still high, and
drops it once it sees the request low. A request that has risen is always seen
by the core, because it stays high for at least one ``fab_clk`` cycle. The
table gives how a transfer in flight ends when one side is reset.

=======================================  ========================================  ========================================
Transfer in flight                       Fabric reset alone                        Core reset alone
=======================================  ========================================  ========================================
commit held pending (settling time)      cancelled, nothing is written             cancelled when the core-ready flag
                                                                                   falls, nothing is written
commit, request risen, no acknowledge    carried out with the staged word, and     abandoned, and the request is withdrawn
                                         the acknowledge that follows is not used
commit, acknowledge raised               carried out, the handshake returns to     carried out, then cleared with the
                                         rest                                      table, the acknowledge falls
counter read, no acknowledge seen        ended with the bus, the core side         ended with ERROR and the request is
                                         finishes, and its acknowledge is not      withdrawn
                                         used
counter read, acknowledge seen           ended with the bus                        ended with OKAY and the value read
                                                                                   before the reset
=======================================  ========================================  ========================================

A transfer therefore completes with its original data or does not happen.
Apart from the table clear of a core reset, no table word other than the
addressed one changes.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset. ``rxN_ready``
is low from before the edge at which the core reset acts until the table clear
is done. The AHB slave takes nothing during a fabric reset, and answers ERROR
to accesses that need the core while the core is in reset or clearing. The top
sends no request or table write to a bank in reset or clearing.


========================
Ordering and contention
========================

The table gives the outcome wherever two requests meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Records of one lane to one bank
     - Events leave in the order the records were taken.
   * - Two lanes on one bank in one cycle
     - Both requests are queued, each in its own lane queue, and granted one per
       cycle. The order between lanes is free. The arbiter serves lane heads
       round robin, so a request at the head of its queue is granted before any
       other lane is granted twice, apart from table writes.
   * - Records of one lane to different banks, or of different lanes
     - The events leave on different lanes or at different times, and their
       order is free.
   * - A table write and a lookup on one set
     - The table write is granted ahead of every lane. A lookup granted after it
       sees the new word, and one granted before it the old word. Which lookups
       in flight at the commit fall on either side is free. Every record taken
       after busy reads 0 sees the new word.
   * - A key present in two ways
     - The lowest numbered hit way gives the series.
   * - Two commits
     - They are carried out one at a time in the order written, because a
       commit is refused with ERROR while busy is 1. This holds across a
       fabric reset, because the core side is back at rest before the settling
       time ends, and no request starts before then.
   * - A staging write while a commit is busy
     - ERROR, and nothing changes. The commit proceeds with the word staged
       before it.
   * - A read right behind a write to the same fabric-side register
     - The read returns the written value, without a wait state.
   * - A commit in the settling time after a fabric reset
     - OKAY at once, and busy reads 1. The request rises at the eighth
       ``fab_clk`` edge at which ``fab_rst_n`` is high. A fabric reset or a
       fall of the core-ready flag before then cancels the commit.
   * - A counter read while a commit is busy
     - The read waits for the commit and then completes.
   * - A counter read and a count in the same cycle
     - The value read is the one before or after the count, which is free.
   * - An access during a core reset or table clear
     - Fabric-only registers work. Accesses that need the core get ERROR.
       ``rxN_ready`` is low.
   * - An access during a fabric reset
     - None is taken. ``ahb_hreadyout`` is high with OKAY. Records and lookups
       are unaffected.
   * - A commit or counter read in flight at a reset
     - As the bridge table in Resets gives.


=========
Revisions
=========

The table lists the revisions of this specification and what changed at the
ports and registers.

========  ==================================================================
Revision  Change
========  ==================================================================
1.0       First release.
1.1       ``LANE_STALLED`` counts the edges at which the lane's record is held
          off at the port (``rxL_valid`` high, ``rxL_ready`` low) while the
          core is out of reset. In 1.0 it counted the cycles in which the
          lane was stalled and its held request had no credit, less the last
          cycle of each stall, and no edge of the table clear. Everything
          else, the latency included, is unchanged.
========  ==================================================================
