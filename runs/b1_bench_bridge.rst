.. ============================================================================
.. b1_bench_bridge.rst : first testbench runs against the RTL
.. ============================================================================

#################################
B1: testbench against the bridge
#################################

Run B1, the first runs of the top-level testbench (commit 211ac1c), found two
faults in the AHB bridge, both against the interface specification.

Every run failed its first read of a fabric-side register:

.. code-block:: text

   AHB read of 018 took 1 wait states, limit 0

The slave answered reads of the staging and status registers after one wait
state, while the specification allows wait states only on counter reads. The
read data register now loads in the address phase, and the data of a write in
its data phase is forwarded to a read of the same register.

With that fixed, 11 of the 12 runs passed. The ``bridge_reset`` run failed
where ``fab_rst_n`` fell in the data phase of a commit: the new key missed and
the old key still hit, so the commit had been dropped. The specification says
that the request rises at the commit's address phase and that such a commit
is carried out. The request rose one fabric cycle later, from a pending flag
that the reset cleared. It now rises at the address-phase edge, and only a
commit inside the settling time after a fabric reset is held pending.

After both fixes all 12 runs passed in Verilator and in the simulator, and the
sign-off command's function group passed at both levels:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_lookups_per_kcycle=3999 bench_latency_cycles=10 bench_latency_spread_cycles=0

The mutant check left three survivors at the top and one in the bank. The
tests that answer them are listed in the project's README.
