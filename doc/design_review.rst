######################
Soria-FH design review
######################

The plan was reviewed before design work, against the requirements alone.
Concrete cases were worked through it step by step, and only faults that a
failing case could show were reported. Findings R1 to R11 come from the
first review and S1 to S5 from a second one. Each was settled in the plan or
in the specification, and each is covered by a test or run. Findings C1 to C4
come from the review of release 1.2's clock distribution and hold recovery,
which changed the architecture and was reviewed alike, findings P1 to P3
from the review of release 1.3's SRAM clock gating and power recovery, and
the findings of the review of release 1.4's spare cells and top register
trees are listed in a table of their own at the end.

Testbench runs are named by their plusargs (``test=NAME``). The top-level
testbench has twelve runs, ``smoke``, ``categories``, ``ways``,
``contention``, ``distinct``, ``burst_write``, ``backpressure``,
``core_reset``, ``fab_reset``, ``reset_random``, ``bridge_reset`` and
``workload``. ``make xcheck`` is the short four-state simulation, and
``make scan-sim-bank`` and ``make scan-sim-top`` are the scan shift
simulations through every chain. ``make check-floorplan`` holds both placed
levels to their floorplan and scan targets, and ``make flat-timing`` is the
flat timing with extracted parasitics across both levels. Sign-off checks
carry the names that the sign-off command gives them.


========
Findings
========

The table lists each finding with its failing case, its severity, the fix or
the reason for none, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Software commits a table write while ``core_rst_n`` is held low. No
       acknowledge can come, so the slave either answers OKAY for a write the
       core never takes or stalls the bus for the whole reset. After the
       release a write can reach a bank that the reset pipeline still holds,
       and ``tw_done`` never returns.
     - high
     - A core-ready flag (every bank out of reset with its table cleared) is
       synchronized into ``fab_clk``. While it is low, accesses that need the
       core get ERROR and a held request is withdrawn.
     - ``test=core_reset`` (commit and counter read refused while the flag is
       0, and the first access after it rises), ``test=bridge_reset`` (a core
       reset in each cycle of a commit and of a counter read),
       ``test=reset_random``, sign-off ``crossings``
   * - R2
     - ``fab_rst_n`` falls just after a commit raised its request. Staging
       reset before the core copies it writes a zero or torn word to the
       table, and a toggle handshake turns the reset into a spurious request.
       Counter read data under a core reset fails alike.
     - high
     - Four-phase level handshake. The core copies the staging only after a
       synchronized rising request. Staging, command and read-data registers
       have no reset. A transfer whose request has risen completes intact or
       not at all.
     - ``test=bridge_reset`` (a fabric reset in each cycle of a commit and of a
       counter read, with the words beside the addressed one checked),
       ``test=fab_reset``, ``test=reset_random``
   * - R3
     - Three lanes saturate one bank, so every lane queue stays busy. A table
       write ranked below the lanes never wins and the bus waits for the whole
       burst.
     - medium
     - The table-write holding register has fixed priority at the arbiter. A
       commit leaves busy at 0 again within 13 ``fab_clk`` edges of its address
       phase, whatever the traffic.
     - ``test=burst_write`` (a commit inside a saturating burst of all four
       lanes to one bank, measured at 9 ``fab_clk`` cycles),
       ``test=contention``
   * - R4
     - The first write after ``fab_rst_n`` rises is sampled while a reset
       synchronizer still holds the slave. It ends OKAY and is lost.
     - medium
     - ``fab_rst_n`` is the AHB reset, released synchronously by the fabric,
       used without a synchronizer and timed as an AHB input.
     - ``test=fab_reset`` and ``test=bridge_reset`` (a write and a read in the
       first cycle after each release), sign-off ``constrained`` and ``slack``
       (``fab_rst_n`` timed with the bus)
   * - R5
     - Midpoint registers on the request and credit paths of columns 2 and 3
       stretch the credit loop to 5 or 6 cycles. Four lanes streaming to four
       distinct banks there pass 2.7 to 3.2 lookups per cycle, not 4.
     - medium
     - Midpoint registers removed. Every bank queue is one cycle from the
       launch register and every credit pulse one cycle from the counters, so
       the loop is 4 cycles for every bank.
     - ``test=distinct`` (four lanes streaming to four distinct banks, in six
       pairings that cover every column, four per cycle), ``test=workload``,
       ``make flat-timing`` and sign-off ``slack`` on the launch to column 3
       and column 0 to egress paths
   * - R6
     - No clock budget across the bank boundary. At FF a launch register next
       to bank 0 is followed by queue flops clocked up to 85 ps later, so hold
       fails by about 48 ps on thousands of request inputs.
     - high
     - The top's trunk reaches each bank's clock pin early by the bank's
       insertion delay. Boundary registers of both levels agree within 30 ps
       at SS and FF. SRAM clock pins hang on the bank's register tree. Hold
       budgets come from the closest placement.
     - ``make flat-timing`` at SS and FF in both modes, with the skew between
       boundary registers, and sign-off ``clocks`` and ``slack`` of both
       levels
   * - R7
     - A bank outline of 110 x 123 um at 54% leaves 1,688 um2 for cells after
       the SRAMs, less than the 3,800 scan flops alone need.
     - medium
     - Outline re-estimated from the cells, flops and SRAM hold buffers (121 x
       132 um in the plan). The floorplan script now computes it from the
       synthesized netlist at 54%, 114.48 x 126.63 um in a die of 557.28 x
       348.30 um. Data registers carry no reset.
     - Size and Floorplan sections of the specification,
       ``make check-floorplan`` (bank utilization, keep-outs, macro
       orientation), sign-off ``placement`` of ``soria_bank``
   * - R8
     - After reset a lookup to a set that software has not written reads X
       from every way, so ``evB_valid``, the miss pulse and the counters go
       unknown.
     - medium
     - Each bank clears its table after reset. ``rxN_ready`` and table writes
       wait for it, so a core reset empties the table.
     - ``make xcheck``, ``test=core_reset`` (a lookup in the first cycle after
       ``rxN_ready`` rises misses), ``test=reset_random``
   * - R9
     - ``core_rst_n`` falls within a cycle while ``rxN_ready`` is high. The
       framer retires a record that the reset discards uncounted.
     - low
     - ``rxN_ready`` is its register ANDed with a register of the synchronized
       reset, and the reset acts one edge after ``rxN_ready`` falls (amended
       by S2).
     - ``test=core_reset`` and ``test=reset_random`` (no record taken at the
       edge where the reset acts), sign-off ``crossings``
   * - R10
     - The latency table listed 13 stages and stated 12 cycles, while
       counting its edges gives fewer.
     - low
     - Table recounted from edge 0. The latency is the difference of edge
       numbers (see S5).
     - ``test=workload`` (``FIGURE latency_cycles``), ``test=distinct``,
       sign-off ``goals``
   * - R11
     - A first synthesis of 23,800 cells per bank would make ``WAYS`` of 3
       nearest, giving 24 SRAMs and 6,144 series.
     - low
     - No change to the rule, because the requirements accept 2 to 4 ways.
       ``WAYS`` of 4 gives the 32 SRAMs, and a lower value needs a recorded
       reason.
     - Size section of the specification (7,782 cells per bank at ``WAYS`` of
       4), sign-off ``size``
   * - S1
     - ``core_clk`` enters at the west edge and the trunk takes 183 to 274 ps
       to reach column 3. With the egress registers balanced to the banks'
       port registers they are clocked 333 to 424 ps after the port edge,
       leaving 32 to 123 ps of the 456 ps due for the output path.
       ``rxN_ready`` fares worse.
     - high
     - No added stage. Port budgets count from the mean clock arrival at the
       port registers, which sign-off's timing check uses. The chip's clock
       reaches ``core_clk`` early by the top's insertion delay, and the port
       registers are balanced within 30 ps.
     - Sign-off ``clocks`` and ``slack`` on the routed top,
       ``make flat-timing``
   * - S2
     - Only the core is reset in mid-traffic. The asynchronous assertion drops
       ``rx0_ready`` inside the framer's 360 ps input window and reaches the D
       logic of synchronously reset flops such as ``evB_valid``, so the framer
       or the strategy logic can see a partial transfer or a metastable valid.
     - high
     - Both edges of ``core_rst_n`` pass the synchronizer, and nothing uses
       the pin asynchronously. Ready gating and every reset come from
       registers. The minimum length (8 cycles) includes the added edges.
     - ``test=core_reset``, ``test=reset_random`` (resets at their minimum
       length from a random start state), sign-off ``crossings`` and
       ``constrained``
   * - S3
     - Key K sits in way 0 with series 10. After a fabric reset, software
       writes K again to way 1 with series 5. Both ways hit, and a one-hot
       select returns 10 OR 5 = 15, an unrelated series.
     - medium
     - The lowest hit way wins, in the bank and the model. The interface
       specification states that a fabric reset keeps the table, so software
       must clear old entries before it reloads.
     - ``test=ways`` (a key in two ways and in all four)
   * - S4
     - ``ahb_hreadyout`` is ANDed with the reset, so it is low while
       ``fab_rst_n`` is low, which AHB-Lite forbids.
     - medium
     - The ``ahb_hreadyout`` register resets high with an OKAY response and is
       not gated by a reset. The master drives IDLE, so nothing is taken.
     - ``test=fab_reset``, ``test=bridge_reset`` and ``test=reset_random``
       (``ahb_hreadyout`` high with OKAY in every cycle of a fabric reset),
       ``make xcheck``
   * - S5
     - The plan stated 11 cycles, but its own definition, from edge 0 to the
       edge that launches ``evB_valid``, gives 10. The strategy logic would
       expect every event a cycle late, and the locked goals check only the
       maximum and the spread.
     - medium
     - Latency stated as 10 cycles, the difference of the edge numbers, and
       checked exactly on every uncontended lookup of every bank.
     - ``test=smoke``, ``test=distinct`` and ``test=workload`` (the exact
       latency of every uncontended lookup), sign-off ``goals``
   * - C1
     - The first re-derived input hold budget charged the OCV of the top's
       clock paths below the root to the bank, about -(15 + 16.5) + 19 =
       -12.5 ps at SS and -5.9 ps at FF, no looser than release 1.1's
       -11 ps. Every pad would then be built in all eight copies, and the
       13,000-cell target could not be met.
     - high
     - The bank's input hold budget comes from the 15 ps boundary skew and
       the fastest flop output alone (+4 ps, outputs hold 23 ps). OCV below
       the root is left to the top's own hold repair. Release 1.1's 26,570
       hold cells were first broken down by endpoint group, which showed the
       scan links as the largest group (10,952 in the banks), so the clock
       stage reorders each chain by clock arrival before hold repair.
     - ``make hold-breakdown`` on release 1.1 (``runs/c1_hold_breakdown.rst``)
       and on release 1.2, ``make check-hold-cells``, ``make flat-timing``
       (flat hold in every placement), sign-off ``slack`` on the top
   * - C2
     - The bank's port registers move to a new tree at about 200 ps while the
       SRAM clock taps stay at about 238 ps, so every SRAM input loses about
       38 ps of hold at SS and 21 ps at FF in all eight copies.
     - high
     - The bank's tree is built by script, and each SRAM clock pin gets a
       branch of its own at the depth of the registers, aimed at the mean
       arrival of the registers that launch into it. No SRAM stays on the
       old structure.
     - ``make check-clock-insertion`` (latest register or SRAM clock pin of
       the bank's views), the SRAM-input row of ``make hold-breakdown``,
       sign-off ``slack`` on the bank (the SRAM read path at SS)
   * - C3
     - The SLVT limit is a share of all cells. Removing half the die's hold
       cells shrinks the count by about 9%, and up to 15% in a bank, so a
       share near the ceiling can pass 28% with no SLVT cell added.
     - medium
     - The SLVT share of each level is checked on every layout of the
       release, and the new clock cells, which are SLVT, are counted in it.
     - ``make check-targets`` (SLVT share of each level) in ``make signoff``
   * - C4
     - The insertion by which the chip advances ``core_clk`` falls from
       624.5 ps to at most 450 ps at SS. A chip that keeps release 1.1's
       advance clocks every register about 175 ps (SS) and 104 ps (FF) early,
       which breaks hold at the strategy block on ``evB``.
     - low
     - The new insertion is a hand-off change, stated per corner in the
       integration notes as a change from release 1.1 and carried by the
       timing views.
     - Clock arrival table of the integration notes, ``make
       check-clock-insertion``, ``make handoff handoff-timing``
   * - P1
     - Sign-off power was averaged over the whole workload run, which also
       holds the reset, the table clear and load, the drain and the probes.
       With the SRAM clocks gated, bank 0's ways are enabled on about a third
       of those cycles, so an IR allowance taken from the plan's 1.81 mW per
       SRAM would leave each at about 2.93 mW in the IR analysis, 84% of the
       required load, and the power targets would be met on a run two thirds
       idle.
     - high
     - Both sign-off configurations take power over the workload's 2,000-cycle
       measuring window (2,609.6 to 4,209.6 ns), found by a probe bound into
       the workload bench and stated in the specification. Release 1.2's
       layouts were measured again in that window as the baseline. The bank's
       allowance is derived from the window's SRAM figure, and the project's
       power check fails where any SRAM counts under 3.5 mW in the IR's power.
     - ``make power-window`` (fails on a window moved by one cycle), ``make
       power-breakdown`` of release 1.2 and 1.3 in the window, the SRAM rows
       of ``make check-power``, ``make check-power-faults`` (an SRAM at
       3.4 mW in the IR's power among its faults)
   * - P2
     - The plan had each level add the allowance to every SRAM. At the top
       the SRAMs lie inside the hardened bank, so a key for the SRAM matches
       no instance there, and the bank's key would replace the bank's own-run
       power. The top's IR load would then be about 98 mW instead of about
       183 mW.
     - medium
     - Only the bank's configuration sets the allowance. The top sets none and
       takes each bank's power, allowance included, from the bank's own run.
       The die figure without the allowance subtracts 32 allowances.
     - Sign-off ``ir`` on the top with the banks at full-load power, ``make
       check-power`` (it fails where the top counts a bank at other than the
       bank run's power), the die power with and without the allowance in
       the release record
   * - P3
     - The plan held the bank's insertion to at most 200 ps, while the top's
       branches are balanced to the bank's latest register. A bank at 150 ps
       meets 200 ps, yet either makes every top branch 4.6 ps later (top
       insertion 450.7 ps at SS) or widens the boundary skew to about 18.8 ps
       at SS.
     - medium
     - The bank's latest register stays no later than release 1.2's
       (145.4 ps at SS, 97.7 ps at FF, from the views), and the gated SRAM
       clock pins are balanced to the registers that launch into them. A leaf
       trim on the routed bank resizes the leaves whose registers come later.
     - ``make check-clock-insertion`` (bank views at SS and FF), the leaf
       trim's reports, ``make flat-timing`` (top insertion and boundary skew)


===========
Release 1.4
===========

The review of release 1.4's spare cells and scripted top register trees
numbered its findings S1 to S5 afresh, and the table keeps those numbers. They
are not the second review's S1 to S5 above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A spare flop left off the chains with its clock pin tied is reported on
       no chain by the chain check, is an unclocked register for the
       placement's ``check_setup`` and the flat timing's clock-arrival check,
       and breaks full scan. Put on a chain, its scan input and output are
       connected, which a spare check that bars every connected output fails.
     - high
     - Every spare flop has D tied, SE on ``scan_en`` and its own clock leaf,
       and joins a ``core_clk`` chain before the chains are reordered and hold
       is repaired. The spare check allows exactly those scan links, through
       hold buffers or inverter pairs, and measures the 30 and 60 um reach.
     - ``make check-spares-place`` (CI) and ``make check-spares`` (final),
       ``make check-spares-faults`` (ten faults, each failing on its kind),
       ``make scan-sim-bank-final`` and ``scan-sim-top-final`` through every
       chain with the spares, the placement's ``check_setup``
   * - S2
     - Spare flops hung on the nearest register leaf add about 1.1 ps per fF
       to that leaf at SS, where the bank's register insertion has 0.3 ps left
       at SS and 0.1 ps at FF, and at the top a spine group has no register
       leaf within 110 um but the boundary registers, with 0.1 ps of skew left
       at FF.
     - medium
     - Spare flops have leaves of their own, placed before the bank's leaf
       trim and the top's trim: in the bank a branch from the root, at the top
       a leaf of their own in the register tree. Their clock cells count in
       every insertion, skew and power figure.
     - ``make check-clock-insertion`` (bank 143.4 / 96.8 ps at SS / FF, run
       N9), ``make flat-timing`` (boundary skew), ``make check-power``
   * - S3
     - Leaf drivers below each clock gate move the gate's clock pin 22 to
       71 ps earlier at SS, and the egress gates' enables come from the banks'
       event valids on the route of the worst flat setup path, so their
       gating check fails from bank 0.
     - medium
     - A gate is the leaf of its own registers, sized for their load and
       counted as its cluster's last stage, with no buffer below it. The
       egress gates' enables are timed flat from banks 0 and 4.
     - ``make flat-timing`` (``egress_gating.rpt`` and the summary's egress
       line, failing on a negative slack or a count other than 64 gates)
   * - S4
     - The 6.02 mW target of the top's clock network had no estimate. Gating
       alone gave 6.78 and 6.39 mW, the counters' gates seldom close, and the
       rest must come from a tree that the plan makes larger.
     - medium
     - Each stage's power is estimated from its cells and enable rate, spare
       clock cells included, before the layout is built, and a miss stays
       open with its best figure and the estimate.
     - ``scripts/clock_tree_estimate.py`` on the clock stage's layout, the
       measured figure of ``make check-power`` and the release's power record
   * - S5
     - Energy per clock edge plus leakage leaves out the SRAM's other pins and
       read data, about 0.05 mW a bank, and counting accesses rather than
       edges would halve the figure.
     - low
     - The clock part of bank 0's SRAM power is scaled by each SRAM's edge
       count (two for each access), and the other parts are kept as bank 0's
       run gives them: 58.24 mW on the die.
     - ``make check-power`` (the die's SRAMs from each bank's edges beside the
       eight-fold figure), ``make check-power-faults`` (a count that differs
       from the power run's edges fails)
