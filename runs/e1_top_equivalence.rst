.. ============================================================================
.. e1_top_equivalence.rst : final top netlist proved equal to the RTL
.. ============================================================================

##################################################
E1: equivalence of the final top with the RTL
##################################################

Run E1 compares the RTL of ``soria_fh`` with the final top of commit
ad2e31d's layout (``build/soria_fh/6_final.v``, after the clock trim and its
repair), with the equivalence job of commit a169b83 (``make
equiv-top-final``). The sign-off command's RTL comparison of run R8 had
decided 28,435 of its 28,479 compare points and left the other 44 to random
simulation:

.. code-block:: text

   not a full proof: 44 of 28479 compare points rest on 20000 random cycles

1. The 44 registers
===================

Each ingress lane registers its hash at edge 3. ``stage3_bank_q`` holds the
bank select h[2:0], and bits 79:72 of ``stage3_request_q`` hold the set index
h[10:3] inside the request. Bit i of the hash is the XOR of the key bits
selected by row i of the H3 matrix (interface specification, section
Formats, Hash), which ``scripts/gen_hash.py`` draws with 38 to 51 ones per
row. The key is ``stage2_key_q``, so each point is a pure parity of key
registers behind the clock gate that ``advance`` enables. The table gives the
register bits that were left open, the same in each of the four lanes.

==========  =========================  ============  ==============
Hash bit    Register bit               Selects       Key bits XORed
==========  =========================  ============  ==============
0           ``stage3_bank_q[0]``       bank bit 0    39
1           ``stage3_bank_q[1]``       bank bit 1    50
2           ``stage3_bank_q[2]``       bank bit 2    45
3           ``stage3_request_q[72]``   set bit 0     51
4           ``stage3_request_q[73]``   set bit 1     41
5           ``stage3_request_q[74]``   set bit 2     46
6           ``stage3_request_q[75]``   set bit 3     40
7           ``stage3_request_q[76]``   set bit 4     44
8           ``stage3_request_q[77]``   set bit 5     45
9           ``stage3_request_q[78]``   set bit 6     39
10          ``stage3_request_q[79]``   set bit 7     43
==========  =========================  ============  ==============

Synthesis builds these trees from XOR2 and XNOR2 cells, full-adder sum
outputs used as three-input XORs, and AO32 cells with inverters, and reads
every key register at QN. Repair then adds buffers. In lane 0 the cone of
``stage3_bank_q[0]`` holds 86 cells over its 39 key registers, of which 36
are inverters, 15 AO32, 13 XOR or XNOR, 5 full adders and 17 buffers. The
internal nets of such a tree need not match any partial XOR of the RTL, so a
SAT sweep may find nothing to merge and be left with a miter that is a parity
of about 40 inputs. CDCL solvers refute parity only with very long proofs, and the
sign-off comparison gives each SAT call 3,000 conflicts (``&fraig -x -C 3000``
in its log). Random cycles cannot close the gap either, as they sample a
negligible share of the 2^39 to 2^51 key values of one point.

2. Job
======

``equiv-top-final`` runs the steps below, with the settings of the placed
top's job ``equiv-top-place``.

* The fill and tap cells are dropped from a copy of the final netlist. They
  are 2,158,073 of its 2,208,017 instances, all with an empty pin list.
* The reference is written from the RTL with the eight banks as black boxes
  and ``scan_out`` removed, and the netlist copy loses ``scan_out`` too.
* Both copies get one output ``observe.NAME`` for each of the 44 registers,
  listed in ``tools/equiv/soria_fh.observe``. The netlist's output is the
  inverse of the flop's QN.
* The equivalence checker compares the copies with registers free (each
  power-up state of the netlist must act as some power-up state of the RTL),
  both clocks listed, ``scan_en`` and ``test_mode`` held at 0. Make fails
  unless it exits 0, so a difference or an undecided result fails the job.
* A script reads the checker's report and fails unless the verdict is a pass,
  the report compared as many output bits as each copy has, and each of the
  44 registers is an output of both copies.

A pass with free registers reports only counts of compare points, which is
why the registers are brought out as outputs. An output is compared by name
in every cycle, and the netlist's registers may power up in any state, so the
output agrees only if the next-state function agrees for every value of the
key registers.

3. Result
=========

The job passed, with the checker's verdict equivalent and exit 0. The last
lines, from the project's report script, are:

.. code-block:: text

   check_observed: proved g_lane[0].u_ingress.stage3_bank_q[0]
   ...
   check_observed: proved g_lane[3].u_ingress.stage3_request_q[79]
   check_observed: 44 of 44 registers proved, 986 output bits compared

The figures below are from the checker's report and from ``time``, on 4
threads.

===========================  ===================================
Item                         Value
===========================  ===================================
Output bits compared         986 (942 ports and 44 registers)
Bank pins compared           6,456
Stores, RTL and netlist      7,031 and 7,589
Checker wall time            7.4 s (16.2 s CPU, 812 MB)
Make target wall time        13.4 s
===========================  ===================================

Two earlier runs of the same target took 12.6 s and 13.0 s. A run without the
synthesis hints also passed, in 10.6 s, so the hints only shorten the search.

4. Failing inputs
=================

A copy of the stripped netlist had the XOR2 cell ``_35150_`` in lane 0's
tree for h[0] replaced by an XNOR2, and the target ran on it with
``EQUIV_TOP_FINAL_NETLIST`` naming the copy and ``EQUIV_DIR`` a folder of its
own. The checker found the difference at the observed register, and make
stopped with an error after 37.5 s. The checker named the output ``observe.g_lane[0].u_ingress.stage3_bank_q[0]``
as the difference and returned exit 1. The checker's own lines of these runs
are kept with the tools, in ``tools/logs/e1_top_equivalence.txt``.

The report script was run on four bad inputs, and each failed with exit 1,
as the table shows. On the passing report it exits 0.

================================================  ==========================================================
Input                                             Message
================================================  ==========================================================
List with ``stage3_request_q[80]`` added          ``g_lane[0].u_ingress.stage3_request_q[80] is not an output of the golden``
Report of the netlist with the XNOR               ``report verdict is not EQUIVALENT``
Passing report edited to 985 outputs compared     ``golden has 986 output bits, the report compared 985``
No report                                         ``report unreadable: couldn't open ...``
================================================  ==========================================================

5. Limits
=========

The claim is that of the other top jobs. Registers are free and not paired
one to one, glitches on clocks and resets and the crossings between
``core_clk`` and ``fab_clk`` are not checked, and scan mode is not compared.
The banks are compared at their pins only, and their own jobs cover their
netlists. This job does not change the sign-off command's RTL comparison,
whose note on the 44 points stays as it is. The run is on ad2e31d's layout,
and the job must be run again on every new layout.

6. Final layout
===============

``make equiv-top-final`` ran again on the top's final netlist of the layout
built from commit 55fc010 (runs R10 and R11), as ``make signoff`` runs it:
the checker found the netlist equivalent, and the report script listed all
44 registers as proved, with 986 output bits compared. The job took 12.8 s.

