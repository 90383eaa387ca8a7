.. ============================================================================
.. r1_bank_signoff.rst : first routed bank and its sign-off
.. ============================================================================

#######################################
R1: first routed bank through sign-off
#######################################

Run R1 (commit a718bd8) took the bank from placement through the clock tree,
routing and fill to a merged GDS and its timing views, and ran the sign-off
command's timing, layout and deck groups on it. The flow takes about a minute
from placement.

.. code-block:: text

   PASS placement 4/4, grid 7/7, macros 7/7, routing 6/6, lvs 7/7, drc 3/3
   PASS slack 36/36, clocks 10/10, electrical 13/13, sdc 20/20
   PASS constrained 19/19, exceptions 3/3, corners 11/11, parasitics 3/3
   N/A  antenna   the kit has no antenna rules
   ERROR power, ir   the workload test=workload fails on the final netlist
   SIGNOFF FAIL soria_bank (not signed off): 14 passed; failed: power, ir

The slacks by mode and corner are given in the table below, in ps.

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +15.2     +103.0    +148.3    +28.6    +16.8    +4.2
shift  +3,257    +3,330    +3,372    +28.6    +16.8    +4.2
=====  ========  ========  ========  =======  =======  =======

Clock latency is 232 ps at SS, skew 29 ps, port skew 21.8 ps against a limit
of 40 ps, and the clock-pin slew 25.4 ps against 60 ps. Global routing had no
overflow, and the router left no violation.

Three changes came out of this run. The queue entries' clock gates were swapped
for ICGx4, because a gate driving 169 flops through two buffer levels was
clocked about 170 ps early and its enable missed the gating check by 58 ps.
The SRAM clock pins hang on the register tree, each with a buffer fed from the
tree net nearest the registers' mean arrival, which puts them within 4 ps of
it. The hold-buffer strips beside the SRAM pins are removed before fill,
because a first LVS run found 132 n-wells of the channel rows cut off from
their taps.

Power and IR drop did not run, because the workload run failed on the RTL as
well. Run B1 records that failure.
