.. ============================================================================
.. f1_flat_timing.rst : first flat timing across both levels
.. ============================================================================

########################################
F1: flat timing across both levels
########################################

Run F1 (commit 211ac1c) timed the routed top with all eight routed banks flat,
with each level's extracted parasitics, in both modes at SS and FF.

=====  ======  =========  =========  ==========  =========  ===========
Mode   Corner  Setup WNS  Setup TNS  Violations  Hold WNS   Worst skew
=====  ======  =========  =========  ==========  =========  ===========
func   SS      -583.6     -7,238     29          +30.0      43.7
func   FF      +44.7      0          0           +7.6       30.2
shift  SS      +6,776     0          0           -75.6      43.7
shift  FF      +7,405     0          0           -45.8      30.2
=====  ======  =========  =========  ==========  =========  ===========

Paths that cross the boundary met in every session, with 53.9 ps of setup
and 123 ps of hold in the worst case. The failures were elsewhere.

* 25 paths from ``scan_in`` to the first SI pin of a bank chain, worst
  -583.6 ps into bank 3, in the functional mode.
* 4 paths from ``core_rst_n`` through the test-mode reset bypass to the reset
  registers, worst -252 ps, in the functional mode.
* Hold from ``core_rst_n`` to the first synchronizer flop in the shift mode.

With ``scan_en`` and ``test_mode`` held low, none of these paths can carry
data: every scan flop takes D, and the reset registers take the
synchronizer's output. The equivalence proofs of the placed netlists, run with
both pins held low, show that no register depends on these inputs directly.
The functional SDC now declares them false, with that reason, and the shift
mode times them at 10 ns. In the shift mode the synchronizer's output is not
selected, so its flops have no timed path from the pin.

The boundary skew also failed. The widest gap between a bank's port register
and a top boundary register is 34.7 to 43.7 ps at SS and 20.0 to 30.2 ps at
FF, against 30 ps. Most of it is the bank's own spread of port-register
arrivals, 28.6 ps at SS. It stays open in signoff/pending.
