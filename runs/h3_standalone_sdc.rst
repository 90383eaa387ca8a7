.. ============================================================================
.. h3_standalone_sdc.rst : stand-alone SDCs in the hand-off package
.. ============================================================================

##############################################
H3: stand-alone SDCs in the hand-off package
##############################################

Run H3 collected the hand-off package with ``make handoff`` from the layouts
built from commit 55fc010 (bank of run R10, top of run R11), naming their
folders by ``HANDOFF_BANK_DIR`` and ``HANDOFF_TOP_DIR`` and the flat timing
of run F5 by ``FLAT_DIR``. ``make handoff-timing`` then timed both levels
from the package alone. The scripts are those of the commit that adds this
record.

1. Cause
========

The package's SDCs were copies of the project's, which source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. The package does not hold
that file, so the chip could not read them. Run H2 read them on this machine,
where the file exists, and there the router's timer took as reference at FF
alone ``u_counters.g_bank[4].u_table_write.count_q[24]``, whose early clock
arrival is 1.0 ps later than that of the register sign-off took
(``g_lane[2].u_ingress.stage3_request_q[113]``). The worst hold path at FF,
from ``rx0_data[70]``, therefore read +5.7 ps in H2 against +4.8 ps at
sign-off.

2. Fix
======

``scripts/handoff_sdc.tcl`` reads each level's final netlist and SPEF with
SS and FF loaded together (the bank's views at the top), reads the mode's SDC
on the tree as built, and writes the SDC again with each ``at_mean_arrival``
result as literal ``-clock`` and ``-reference_pin`` options, the clocks
propagated and the driving cells in the file. ``make handoff`` runs it for
both levels and modes and packages its output in place of the project's
SDCs, which leaves 64 files in the package. The manifest lists the four SDCs
under the target ``handoff-sdc``. The drivers files are no longer in it.

The reference pins are the same in both modes:

.. code-block:: text

   soria_bank func  core_clk  u_event.data_q[79]$_DFF_P_/CLK
   soria_fh   func  core_clk  g_lane[2].u_ingress.stage1_partial_b_q[36]$_DFFE_PP_/CLK
   soria_fh   func  fab_clk   u_bridge_fab.staging_data_q[87]$_DFFE_PP_/CLK

Written back by ``write_sdc`` in the router's timer at SS, each generated
SDC gave the same 2,815 (bank) or 5,318 and 5,274 (top) lines as the
project's SDC read with the helper, once the reference pins were masked.

3. Reference against sign-off
=============================

Sign-off took another register at each corner. OpenROAD, the sign-off
command's timer, reading the same netlist, SPEF and SDC with one corner a
session, took exactly sign-off's six registers. In those sessions the
table gives the early and late arrival of the package's reference pin minus
that of sign-off's register, from which the ``-min`` and ``-max`` delays
count, in ps.

======  ============  ======  ==================================================  =======  =======
Level   Clock         Corner  Register sign-off took                              Early    Late
======  ============  ======  ==================================================  =======  =======
bank    ``core_clk``  SS      ``g_lane[0].u_queue.g_entry[2].request_q[97]``      +1.63    -1.80
bank    ``core_clk``  FF      ``g_lane[2].u_queue.g_entry[0].request_q[77]``      -0.14    +0.23
top     ``core_clk``  SS      ``u_counters.g_bank[4].u_hit.count_q[16]``          -1.95    +1.92
top     ``core_clk``  FF      ``g_lane[2].u_ingress.stage3_request_q[113]``       +0.02    -0.08
top     ``fab_clk``   SS      ``u_bridge_fab.staging_data_q[28]``                 +0.97    -1.02
top     ``fab_clk``   FF      ``u_bridge_fab.staging_data_q[87]``                 0.00     0.00
======  ============  ======  ==================================================  =======  =======

The midpoints of the package's pins lie within 0.08 ps of sign-off's at both
corners. At SS the early and late arrivals of registers near the mean spread
further apart, so the two sides differ by up to 1.95 ps there. Sign-off's SS
registers lie 1.76 ps (top ``core_clk``), 0.90 ps (``fab_clk``) and 1.84 ps
(bank) before the mean at FF, so a pin taken at SS alone would not have
served both corners.

4. Figures
==========

.. code-block:: text

   soria_fh   func  SS  setup     9.8 ps  hold   24.3 ps  PASS
   soria_fh   func  FF  setup   210.4 ps  hold    4.7 ps  PASS
   soria_fh   shift SS  setup  6710.4 ps  hold   24.3 ps  PASS
   soria_fh   shift FF  setup  7350.4 ps  hold    4.7 ps  PASS
   soria_bank func  SS  setup    20.8 ps  hold   11.1 ps  PASS
   soria_bank func  FF  setup   137.6 ps  hold    6.7 ps  PASS
   soria_bank shift SS  setup  3240.8 ps  hold   11.1 ps  PASS
   soria_bank shift FF  setup  3357.6 ps  hold    6.7 ps  PASS

The table sets the func mode's worst slacks beside those of H2 and of the
sign-off runs, in ps.

================  ============  ============  ============
Figure            H2, package   H3, package   Sign-off
================  ============  ============  ============
Top, setup SS     +9.8          +9.8          +9.7 (R11)
Top, hold FF      +5.7          +4.7          +4.8 (R11)
Bank, setup SS    not timed     +20.8         +20.9 (R10)
Bank, hold FF     not timed     +6.7          +6.8 (R10)
================  ============  ============  ============

The top's hold path at FF is the same as sign-off's, and its input delay now
starts at 333.7 ps, as at sign-off.

5. Failing inputs
=================

Each check was run once on a bad input and failed:

* ``make handoff-timing`` on a copy of the package that held the project's
  ``soria_fh.func.sdc`` and its drivers file stopped at the SDC's fifth line,
  exit 2:

  .. code-block:: text

     Error: soria_fh.func.sdc, 5 handoff_timing: .../bad_package/soria_fh/soria_fh.func.sdc sources /opt/signoff/sdc.tcl, which is outside the package

* The same with the generated SDC less its ``set_propagated_clock`` line
  stopped with ``leaves core_clk ideal``.
* ``make handoff-sdc HANDOFF_SDC_TOLERANCE=0.01`` stopped at the bank, whose
  reference pin lies 0.073 ps from the mean at SS, and left no SDC.
* The generator on a copy of the bank's SDC that also sources another file
  stopped with ``sources ... which the package does not hold``.

6. Not run
==========

Sign-off was not run on the generated SDCs, and they were read only by the
router's timer and OpenROAD. TT was not timed. OpenROAD with SS and FF loaded
in one session gave the bank a mean at FF 4.2 ps below that of its one-corner
session,
so the generator runs in the router's timer, whose means agree between the
two kinds of session.
