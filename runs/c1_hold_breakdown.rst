.. ============================================================================
.. c1_hold_breakdown.rst : hold-repair cells by endpoint group
.. ============================================================================

##########################################################
Hold-repair cells of release 1.1 by endpoint group
##########################################################

Release 1.1 carries 26,570 cells inserted by hold repair (instances named
``hold*``): 2,581 in each bank and 5,922 at the top. Release 1.2 must bring
this to at most 13,000 on the die, with the SRAM-input pads reported apart.
This record breaks the release 1.1 figure down by the endpoint that each pad
serves and estimates what release 1.2's budgets recover, before any layout
is changed.

The release 1.1 layouts rebuilt in run REL2 from commit 511ea82 were read:
the bank's ``6_final.v`` and ``6_final.spef`` with its functional SDC, and
the top as shipped (``soria_fh_eco1``) with the bank's timing views. The
SDCs are those of commit 511ea82, because the bank's port budgets changed
after it. The generated report is ``runs/c1_hold_breakdown_1_1.txt``.

The command was the one below, with ``$SDC`` a folder that holds the two
levels' ``func`` and ``drivers`` SDCs of commit 511ea82.

.. code-block:: text

   make hold-breakdown HOLD_BANK_DIR=build/soria_bank \
     HOLD_TOP_DIR=build/soria_fh_eco1 \
     HOLD_SDC_DIR=$SDC HOLD_SDC_LABEL="the constraints of commit 511ea82" \
     HOLD_RUN="release 1.1 layouts rebuilt in run REL2 from commit 511ea82"

1. Method
=========

``scripts/hold_breakdown.tcl`` runs in the timer, one session for each level
and corner (FF and SS), on the final netlist and extracted wires. A chain
starts at a hold cell that no hold cell drives and runs forward through hold
cells to its first other loads. For each load the worst hold path through the
chain is found, and the chain takes the group of its worst load:

* in the bank, an SRAM pin gives SRAM inputs, a register or clock gate on a
  path from a bank input port gives bank inputs, and every other end gives
  bank internal;
* at the top, a bank pin gives top paths into the banks, a path from an
  input port gives top ports (rx, AHB with ``fab_rst_n``, test), an egress
  register or output port gives egress, and the rest is top internal.

The pad is the early arrival at the load less that at the chain's input on
that path, so it holds the cells' and wires' delay with the 5% early derate.
``scripts/hold_cells.py`` merges the four sessions into the report. The
four sessions took 7 s in all with one thread each.

2. Breakdown
============

The table gives each group's cells and chains, and its pads at FF and SS in
ps as a sum over the chains, a mean and a maximum. Bank groups are for one
copy. The test ports' chains are untimed in the functional mode.

===========================  ======  ======  ======  ====  ====  =======  ====  =====
Group                        Cells   Chains  FF sum  mean  max   SS sum   mean  max
===========================  ======  ======  ======  ====  ====  =======  ====  =====
bank inputs                  1,068   934     39,971  42.8  71.2  76,373   81.8  153.2
SRAM inputs                  63      63      2,282   36.2  38.3  4,676    74.2  78.7
bank internal                1,450   1,437   23,311  16.2  36.5  51,428   35.8  79.0
top paths into the banks     0       0       n/a     n/a   n/a   n/a      n/a   n/a
top ports, rx                3,272   1,612   78,463  48.7  80.4  157,290  97.6  165.4
top ports, AHB               9       4       141     35.3  51.1  301      75.2  109.0
top ports, test              22      10      n/a     n/a   n/a   n/a      n/a   n/a
egress                       1,646   762     19,786  26.0  38.7  43,474   57.1  84.7
top internal                 973     713     15,130  21.2  53.9  33,228   46.6  118.6
===========================  ======  ======  ======  ====  ====  =======  ====  =====

On the die the groups add up as below, the bank groups counted eight times.

===========================  ======  =====
Group                        Cells   Share
===========================  ======  =====
bank inputs x 8              8,544   32%
SRAM inputs x 8              504     2%
bank internal x 8            11,600  44%
top, all groups              5,922   22%
die                          26,570
die without SRAM inputs      26,066
===========================  ======  =====

Four results differ from what the plan assumed.

* Scan chains take the largest share. Of the bank internal cells, 1,369 in
  each bank end at a flop's scan input (SI), and 863 more at the top do so:
  11,815 cells, 44% of the die.
* The top has no hold cell on its paths into the banks. Its worst hold
  slack at the 804 bank input bits, over all eight banks, is 68.7 ps at FF
  and 147.0 ps at SS, as the flat timing of REL2 found (69.0 ps at FF).
* The SRAM inputs take 63 cells in each bank, all on the table-write data
  (``wd_in``), where the bank's outline allowed for 2,360 (five on each of
  its 472 driven SRAM inputs).
* Nearly every pad exceeds its need. FF is the binding corner of every
  chain, and the hold slack left on the padded paths at FF averages 19.7 ps
  on bank inputs, 21.2 ps in the bank, 32.5 ps on the rx inputs and
  53.3 ps on the egress ports, with a least value of 4.7 ps. Most chains are
  a single delay cell (843 of 934 bank input chains), so a pad can shrink
  in delay only by changing that cell, and in count only by going.

No chain has loads in more than one group. Two bank chains and ten top
chains start at ``scan_en`` or ``scan_in``, which the functional mode holds
or declares false, and are grouped by their fan-in alone.

3. Estimated recovery
=====================

Each chain is taken at FF, its binding corner. Under the plan, every bank
input chain needs 15 ps less pad, and keeps the pad left over converted to
cells at that chain's own delay per cell and rounded up, while the other
groups stay. Pads into the banks would go once per bit before the fan-out,
but there are none. The sized column also takes from every chain its slack
above the repair's 5 ps margin, which a repair that sizes each pad to its
need would give back. The top slack column drops every bank input pad, and
pads a bit once at the top where the top's own slack at that bank pin does
not cover the pad given up, in any bank at either corner. These are
estimates from the release 1.1 figures, and no layout was changed.

The table gives the die's cells in each case against the 13,000 target.

===========================  ===========  ======  ======  =========
Group                        Release 1.1  Plan    Sized   Top slack
===========================  ===========  ======  ======  =========
bank inputs x 8              8,544        8,304   7,272   24
SRAM inputs x 8              504          504     40      40
bank internal x 8            11,600       11,600  5,880   5,880
top ports, rx                3,272        3,272   2,220   2,220
top ports, AHB and test      31           31      26      26
egress                       1,646        1,646   2       2
top internal                 973          973     273     273
bank input pads at the top   0            0       0       0
die                          26,570       26,330  15,713  8,465
===========================  ===========  ======  ======  =========

The plan's 15 ps recovers 240 cells, because a single delay cell stays
where 15 ps less leaves any pad. Pads sized to their need bring the die to
15,713, still over the target. The bank input pads are the lever: the top
delivers its data to every bank pin at least 68.7 ps later than the bank
view requires. At each of the 800 bank input bits that the top times, that
slack covers the bit's own bank pad in all eight banks at both corners with
5 ps to spare, so no pad would move to the top. That figure belongs to
release 1.1's top tree, which release 1.2 replaces.

4. Cell count check
===================

``make check-hold-cells`` counts the ``hold*`` instances of both final DEFs,
the bank's eight times, takes the SRAM-input share from the bank's breakdown
at FF, and fails above ``HOLD_CELLS_LIMIT`` (13,000). It fails on a missing
file and on a breakdown whose cell count differs from the bank DEF's. On
release 1.1 it fails:

.. code-block:: text

   soria_bank, one copy         2,581  build/soria_bank/6_final.def
   soria_fh                     5,922  build/soria_fh_eco1/6_final.def
   die, 8 banks and the top    26,570
   SRAM inputs                    504
   die without SRAM inputs     26,066
   FAIL hold-cells: 26,570 hold-repair cells on the die, limit 13,000

With ``HOLD_CELLS_LIMIT=30000`` the same layouts give
``PASS hold-cells: 26,570 hold-repair cells on the die, limit 30,000``.

5. Not checked
==============

* The shift mode was not read. Scan-chain pads were grouped in the
  functional mode, where the SI hold checks stay timed.
* The flow's summary line ``hold cells`` counts every HB* delay cell (2,841
  in the bank, 8,564 at the top), including those that port buffering and
  design repair placed. This record and the check count ``hold*``
  instances, as the target does.
* Why the repair left so much slack was not traced. The FF slacks were the
  same with both corners loaded in one session.
* The top slack column assumes that removing a bank pad raises the bank
  view's hold requirement at that pin by the pad alone. Timing of the
  changed bank and its new views was not run.
* OpenSTA gave the same groups and pads within 0.4 ps on the bank at FF. The
  top was timed only by the router's timer.

6. Release 1.2
==============

The same breakdown was repeated on the layout of run L16, which the release
run REL3 rebuilt from its commit, with release 1.2's constraints (``make
hold-breakdown``, report ``runs/c1_hold_breakdown_1_2.txt``). The table gives
each group beside release 1.1's, bank groups for one copy.

===========================  =========  =========  ===================
Group                        1.1 cells  1.2 cells  1.2 FF pad, mean
===========================  =========  =========  ===================
bank inputs                  1,068      694        23.6 ps
SRAM inputs                  63         55         44.7 ps
bank internal                1,450      66         24.2 ps
top ports, rx                3,272      2,346      46.7 ps
top ports, AHB and test      31         13         n/a
egress                       1,646      362        14.0 ps
top internal                 973        55         22.0 ps
die                          26,570     9,296
die without SRAM inputs      26,066     8,856
===========================  =========  =========  ===================

The die holds 9,296 cells inserted by hold repair, within the 13,000 target,
and ``make check-hold-cells`` passes. Most of the gain came from the scan
links, which the clock stage now orders by clock arrival: the banks' internal
group fell from 1,450 to 66 cells a copy, and the top's from 973 to 55. The
bank's inputs fell from 1,068 to 694 a copy with the +4 ps input budget and
the bank's shorter tree, where the plan's estimate kept nearly all of them,
since its pads now need about 24 ps at FF and one delay cell covers most of
them. The top's paths into the banks still need no pad. The ``rx`` inputs are
the largest group left: their input delay counts from a reference register,
and the timer takes no common clock path between that register and the
capturing one, so the OCV of the whole tree is charged to each of them.
