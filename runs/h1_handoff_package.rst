.. ============================================================================
.. h1_handoff_package.rst : hand-off package and its fresh timing session
.. ============================================================================

##################################################
H1: hand-off package and its fresh timing session
##################################################

Run H1 collected the hand-off package with ``make handoff`` from the top of
run T2 (commit ad2e31d) and the bank of run R6, after ``make flat-timing`` on
the same layouts. ``make handoff-timing`` then timed the top from the package
alone, in one session a corner, as chip integration would. The scripts are
those of the commit that adds this record.

1. Package
==========

``build/handoff`` holds the files below for each level (``soria_bank`` and
``soria_fh``), the flat timing summary with the eleven reports of each of
its four sessions, and the integration notes. Each level has 10 files, the
flat timing 45 and the notes one, 66 in all and 550 MB. The manifest lists
every file with its size in bytes, its SHA-256 and the make target that
built it, in 74 lines.

======================================  ====================================  ===================
File                                    Content                               Built by
======================================  ====================================  ===================
``LEVEL.gds``                           merged GDS, SRAMs as black boxes      ``finish-LEVEL``
``LEVEL.lef``                           abstract                              ``views-LEVEL``
``LEVEL_slow|typical|fast.lib``         timing views at SS, TT and FF         ``views-LEVEL``
``LEVEL.v``                             final netlist                         ``finish-LEVEL``
``LEVEL.spef``                          extracted parasitics                  ``finish-LEVEL``
``LEVEL.func|shift|drivers.sdc``        constraints of each mode              committed
======================================  ====================================  ===================

The manifest carries three notes. The Liberty views were written with the
port drivers left out (``SORIA_SDC_VIEWS=1``), which the func and shift SDCs
source otherwise. One SPEF serves every corner, as section 2 shows. The SDCs
source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which the package
does not hold, so a user without the sign-off command must replace the port
budgets' reference with a clock and a reference pin of their own.

``doc/integration.rst`` was not in the tree yet. The target depends on it
and stopped without it, and the run used a stand-in file that was not
committed, so the package must be collected again once the notes land.

2. Extraction corner
====================

The kit has one RC rule set. ``flow/finish.tcl`` extracts once and writes
``6_final.spef``, and ``flow/views.tcl`` extracts again in each corner's
session with the same rules. The top's fast SPEF is identical to
``6_final.spef`` byte for byte, and its slow SPEF differs only in the last
digit of a few values. The package therefore holds ``6_final.spef`` of each
level and uses it at SS, TT and FF.

3. Fresh session against sign-off
=================================

The session reads the top's netlist, the bank's view of the corner as the
``soria_bank`` cell, the top's SPEF and the func SDC with its drivers, and
the kit's Liberty of that corner. It links all eight banks to the view and
leaves no loaded driver without parasitics (229 drivers without a net in the
SPEF, none with a load). The table sets its figures beside those of the
top's sign-off run R8 and of the flat timing on the same layout.

==============  ==============  ==============  ==============
Figure          H1, package     R8, sign-off    Flat, both
==============  ==============  ==============  ==============
Setup, SS       +14.6 ps        +4.8 ps         +14.6 ps
Hold, FF        +11.5 ps        +10.2 ps        +7.6 ps
==============  ==============  ==============  ==============

.. code-block:: text

   func  SS  setup    14.6 ps  hold   40.2 ps  PASS
   func  FF  setup   209.8 ps  hold   11.5 ps  PASS

The worst hold path at FF is the same in both, from
``g_lane[2].u_ingress.stage3_bank_q[2]`` to ``stage3_request_q[126]``. The
worst setup path of sign-off at SS, from ``u_bank0/ev_data[35]`` to
``u_egress.ev_data_q[33]``, reads +21.9 ps in the package's session, and the
package's worst, from ``rx3_valid`` to the ingress ready register, is a
port path of the top alone. The points of the bank 0 path compare as follows
(ps, from the sign-off command's path report of R8 and a report of the same
path in the package's session).

==================================  ==========  ==========
Point                               Package     Sign-off
==================================  ==========  ==========
``u_bank0/core_clk``                359.5       373.7
``u_egress.ev_data_q[33]/D``        1238.5      1263.6
``u_egress.ev_data_q[33]/CLK``      1309.8      1317.9
Slack                               +21.9       +4.8
==================================  ==========  ==========

The netlist, the bank's view and the SDC are the same in both, and the bank's
own clock-to-output delay agrees (399.4 and 399.2 ps). The loads agree within
a few percent, while the trunk's stage delays differ by up to 8 ps (64.4 and
72.0 ps at ``clkbuf_2_0_0_core_clk``), so the gap lies in the wires' resistance.
Sign-off extracts afresh from the DEF, with its via resistance taken as for its
IR analysis, and the package carries the flow's extraction. The launch side of
this path has the longer wires (the trunk to bank 0 and the event route to the
east end), so it loses 17 ps. The sign-off figure is the one that binds, and a
user of the package should expect about 10 to 17 ps less setup slack on the
long boundary paths than the package's SPEF gives.

The same script run by OpenSTA (``make handoff-timing TIMER=sta``), which
reads the Liberty without any LEF, gave setup +16.6 ps at SS and +211.5 ps
at FF, and the same hold figures. The difference lies on the ports' paths.
The two timers take different reference registers for the port budgets
(``at_mean_arrival`` has its own code for each), so the input delay of
``rx3_valid`` starts at 589.5 ps in OpenSTA and at 591.6 ps in the router's
timer.

4. Failing inputs
=================

Each target was run once on a bad input and failed:

* ``make handoff`` without ``doc/integration.rst`` stopped with no rule for it.
* The manifest script with an empty SDC, a missing file, a malformed entry and
  a file that nobody expects listed each of them and exited with 1.
* ``make handoff`` on a flat timing folder without one bank report stopped at
  the copy.
* ``make handoff-timing-SS`` on a package without the top's SPEF stopped with
  the timer's read error.

5. Not run
==========

The package's session timed the func mode only, at SS and FF, and not the
shift mode or TT. No check reads the package's GDS or LEF. The manifest's
hashes were not compared with the files that sign-off read.

6. Final layout (H2)
====================

``make handoff`` and ``make handoff-timing`` ran again on the layouts built
from commit 55fc010 (runs R10 and R11), whose flow extraction now equals
sign-off's (record X1). The package holds 66 files. The fresh session reads
the top's worst setup at SS and hold at FF as sign-off does, within 0.9 ps:

==============  ==============  ==============  ==============
Figure          H2, package     R11, sign-off   Flat, F5
==============  ==============  ==============  ==============
Setup, SS       +9.8 ps         +9.7 ps         +9.5 ps
Hold, FF        +5.7 ps         +4.8 ps         +5.7 ps
==============  ==============  ==============  ==============

The 10 to 17 ps that section 3 advised users to allow on long boundary paths
no longer applies to this package.

