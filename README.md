# Soria-FH

Soria-FH is the OPRA options feed decoder of a feed handler ASIC, on ASAP7 at
1.25 GHz. Four 160-bit ingress lanes from the 100GbE framers enter on the west
edge. The top level `soria_fh` decodes each record, builds an 89-bit series
key, hashes it to one of eight lookup banks, and sends it through a 4x8
request crossbar. Each bank `soria_bank` is a hardened partition, placed eight
times, with four 256x128 SRAMs (one per way, 8,192 series in all). It compares
the ways, rescales the price and emits a 112-bit series event on its own lane
at the east edge, 10 cycles after the record was taken, from every bank. Table
writes and counters sit behind 32-bit AHB-Lite on the 500 MHz fabric clock.

![Routed top level (layout run Q7, release 1.3): eight banks around the spine](runs/soria_fh_final_small.png)

**Status: release 1.3 (commit deb1b31) is the released design, signed off
under the release bars in run REL4. Release 1.4, which adds spare cells to both
levels, builds the top's register trees by script and restores the top's clock
gating, is in progress and not signed off.** Its bank is done and signed off
(runs R17 and R18); its top gives SIGNOFF PASS (run R19) but misses several
project targets that release 1.3 met, listed in
`tb/pending` (the one list of open items that the sign-off command reads while
the bench is locked) and in the Release 1.4 section below. Each figure names
the run that made it, recorded in `runs/`. Known weaknesses are listed at the
end.

Each release is rebuilt from its own commit, in a clean clone with the locked
limits beside it, by `make signoff` (add `SIGNOFF_FLAGS=--release` for the
release bars) and then `make handoff handoff-timing`:

| release | commit | what `make signoff` builds there |
|---|---|---|
| 1.0 | a056646 | both levels from the RTL |
| 1.1 | 511ea82 | both levels of release 1.0, then the ECO on the top (`flow/eco1/`, `eco/lane_stalled.patch`) |
| 1.2 | df1a341 | both levels from the RTL, with the designed clock trees |
| 1.3 | deb1b31 | both levels from the RTL, with the SRAM clock gates and the bank's leaf trim |

## Release 1.4 (in progress)

Both levels carry spare cells for a metal-only fix after release: groups of two
inverters, two buffers, a NAND2, a NOR2, an AOI22, an OAI22, an XOR2, two scan
flops and their own tie cells, on a 28 um grid in the bank (14 groups) and a
56 um grid at the top (26 groups), every standard cell within 30 and 60 um of
a complete group (specification, Spare cells; `make check-spares`, in CI on
the placed levels). The spare flops are on the scan chains and have clock
leaves of their own. The top's clock gating of runs Q1, Q2 and Q5 is back in
the RTL, the top's register trees are built by script (specification, Top
register trees), and `make check-power` judges the die's SRAMs on each bank's
own clock edges. The table gives each target of the release with release
1.3's figure and the figure of the current layouts.

| Figure | Target | Release 1.3 | Now | Run |
|---|---|---|---|---|
| Spare groups, reach | every cell within 30 / 60 um | none | 14 / 26 groups, worst 27.1 / 53.9 um | `make check-spares` (N9, G10) |
| Spares in the function | inputs tied, outputs open, on the chains | none | passes; scan shift, equivalence, four-state pass | `make check-spares`, `scan-sim-*-final`, `equiv-top-final`, `xcheck` (G10) |
| Bank register insertion, SS / FF | <= 145.4 / 97.7 ps | 145.1 / 97.6 ps | 143.4 / 96.8 ps | `make check-clock-insertion` (N9) |
| Bank sign-off | SIGNOFF PASS | R16 | PASS, setup +39.1 ps, hold +8.0 ps | sign-off records R17, R18 |
| Top sign-off | SIGNOFF PASS | R15 | PASS, setup +10.2 ps, hold +10.1 ps | sign-off record R19 |
| Test pins in the shift mode, setup SS / hold FF | slack >= 0 | not timed (+5,369.4 / +21.6 ps in A2) | +3,154.5 / +19.3 ps | `make test-pin-timing`, `make flat-timing` (A1) |
| SRAM power of the die | <= 60 mW, each bank's edges | 60.95 mW (8 x bank 0) | 58.24 mW (60.95 mW as 8 x bank 0) | `make check-power` |
| Egress gates' enables from banks 0 and 4, SS | slack >= 0 | not gated | +141.1 ps | `make flat-timing` (G10) |
| Boundary skew, SS / FF | <= 15 ps on two placements | 13.8 / 14.9 ps | **18.4 / 19.4** ps with spares; 12.9 / 13.2 ps without (G6) | `make flat-timing` (G10, G6) |
| Top insertion, SS / FF | no later than 1.3, SS <= 450 ps | 418.2 / 296.6 ps | **453.8 / 327.3** ps | `make check-clock-insertion` (G10) |
| Top clock network | <= 6.02 mW | 7.23 mW | **7.28** mW (estimate 8.33 mW) | power group of G10, `make clock-estimate` |
| Top's own cells | no higher | 46.36 mW | **50.22** mW | power group of G10 |
| SLVT share, top | <= 28%, no worse | 18.6% | **31.8%** | `make check-targets` (G10) |
| Hold-repair cells, die | no worse | 9,800 | **10,717** | `make check-hold-cells` (G10) |
| Clock-pin slew, bank / top, SS | <= 90 ps, no worse | 45.0 / 77.4 ps | **76.7 / 80.4** ps (at the bank's spare stand-ins and the top's bank delay cell) | `make check-clock-slew` (N9, G10) |
| Bank power | no worse but the spares' | 12.76 mW | 13.07 mW (spares 0.28 mW) | `make check-power` (R17) |

Figures in bold miss. The scripted trees held the boundary skew on a placement
without spares (G6), but the spare flops' leaves add a stage to both register
trees and no trim recovered the skew (runs G7 to G10 in
`runs/g1_top_register_trees.rst`). The top's SLVT share, and with it the top's
power, already rises in the placement's repair, by about 4 points with the
gated RTL and 2 with the spare groups.
The bank's runs are in `runs/n1_spare_cells.rst`. Release 1.3 stays buildable
from deb1b31, as the table above gives.

![Current top with spares and scripted register trees (layout run G10)](runs/soria_fh_g10_small.png)

## Release 1.3

Release 1.3 is commit deb1b31, which holds everything that `make signoff`
builds and the figures of both levels recorded in `runs/signoff.csv` by their
own sign-off runs (R16 for the bank, R15 for the top). In a clean clone beside
the locked limits, `make layout` rebuilt both levels from the RTL, equal line
for line to layout run Q7, and `make signoff SIGNOFF_FLAGS=--release` then
gave SIGNOFF PASS on both levels under the release bars, with the project's checks `13 passed, 3 failed` (the
three open items), and `make handoff handoff-timing` passed (run REL4,
`runs/rel4_release.rst`, verdicts in `runs/release_1.3_verdicts.txt`).

Each SRAM wrapper gates the macro's clock with the way's access (write, clear
sweep or lookup grant), since the SRAM's view charges its clock energy on
every edge whatever the access (specification, Clocks, SRAM clock gate). The
sign-off power of both levels is taken over the workload's 2,000-cycle
measuring window, 2,609.6 to 4,209.6 ns, which a probe bound into the locked
bench finds (`make power-window`), and the bank adds 1.61 mW to each SRAM so
that every SRAM counts 3.51 mW or more in the IR analysis (specification,
Power and layers). `make power-breakdown` breaks both levels down by group
(`runs/power_breakdown_1_2.txt` for the baseline, `runs/power_breakdown_1_3.txt`
for the release), and `make check-power` gives the workload figures without
the allowance and fails above the targets or where an SRAM counts under
3.5 mW in the IR's power. A leaf trim on the routed bank holds its latest
register to release 1.2's, because the top's branches are balanced to it.
The table gives each target, release 1.2's figure in the same window, the
shipped figure and the run that measured it. Power figures are at TT in the
window, without the allowance.

| Figure | Target | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|---|
| SRAM power, die | <= 60 mW | 112.6 mW | **60.95** mW | `make check-power` (R15, R16, REL4) |
| Bank power | <= 13.35 mW (6.0 lower) | 19.35 mW | 12.76 mW | `make check-power` (R16, REL4) |
| Die power | <= 153.93 mW (48 lower) | 201.93 mW | 148.43 mW | `make check-power` (R15, R16, REL4) |
| Top clock network | <= 6.02 mW (80%) | 7.52 mW | **7.23** mW | `make check-power`, `make check-clock-power` (R15, REL4) |
| Top's own cells | no higher | 47.17 mW | 46.36 mW | `make check-power` (R15, REL4) |
| Every SRAM in the IR analysis | >= 3.5 mW | 3.49 mW (whole run) | 3.51 mW | `make check-power` (R16, REL4) |
| Static IR drop, bank / top | <= 1.0 / 2.0% | 0.63 / 1.49% | 0.48 / 1.46% | sign-off `ir` (R16, R15, REL4) |
| Bank register insertion, SS / FF | <= 145.4 / 97.7 ps | 145.4 / 97.7 ps | 145.1 / 97.6 ps | `make check-clock-insertion` (REL4) |
| Top insertion, SS / FF | <= 450 / 270 ps | 446.1 / 317.9 ps | 418.2 / **296.6** ps | `make check-clock-insertion` (REL4) |
| Boundary skew, SS / FF | <= 15 ps | 14.2 / 16.8 ps | 13.8 / 14.9 ps | `make flat-timing` (REL4) |
| Hold-repair cells, die (SRAM-input pads) | <= 13,000 | 9,296 (440) | 9,800 (248) | `make check-hold-cells` (REL4) |
| SLVT share, bank / top | <= 28% | 3.0 / 18.8% | 2.7 / 18.6% | `make check-targets` (REL4) |
| Setup at SS / hold at FF, bank | slack >= 0 | +32.9 / +5.1 ps | +33.1 / +6.1 ps | sign-off (R16, REL4) |
| Setup at SS / hold at FF, top | slack >= 0 | +10.2 / +10.1 ps | +15.2 / +10.9 ps | sign-off (R15, REL4) |
| Flat setup at SS / hold at FF | slack >= 0 | +10.0 / +9.5 ps | +15.9 / +9.4 ps | `make flat-timing` (REL4) |
| Clock-pin slew, bank / top, SS | <= 90 ps | 43.0 / 77.8 ps | 45.0 / 77.4 ps | `make check-clock-slew` (REL4) |

Figures in bold miss their target and stand in `tb/pending` with their cause.
Bank 0's ways are accessed on 52.5% of the window's cycles, not the plan's
50%, and the die counts eight times bank 0, so the SRAMs of the die land
0.95 mW over 60 mW. Gating the top's event counters and egress data took its
clock network to 6.26 mW, but no build of it on release 1.3's bank held the
boundary skew, and the top ships with release 1.2's RTL (seven runs in
`runs/p2_power_recovery.rst`). Function, latency, outline, pins and pin order
are release 1.2's, and the hand-off LEF pins are equal to release 1.2's
(`make compare-lef-pins`, 933 and 1,747 pins). The chip must advance
`core_clk` by about 27 ps less at SS and 18 ps less at FF than for release
1.2 (integration notes, Clocks). Release 1.3, like every release before it,
was signed off with `test_mode` and `scan_en` held by case analysis in both
modes, so no sign-off mode timed a path from them, and its layout flow
repaired their hold against `core_clk` only. Rebuilt from deb1b31 and timed
with the present shift SDCs (run A2), it meets them: `scan_en` +5,369.4 ps of
setup at SS and +21.6 ps of hold at FF flat, `test_mode` +7,557.4 and
+39.4 ps. Releases 1.0 to 1.2 were not timed again.

## Release 1.2

Release 1.2 is commit df1a341: commit 8a86eb2, which holds everything that
`make signoff` builds, with the top's figures recorded in `runs/signoff.csv`
by its own sign-off run R13. In a clean clone beside the locked limits, `make
signoff` rebuilt both levels from the RTL and ran the project's checks, and
the sign-off command then gave SIGNOFF PASS under the release bars on the
bank (29 checks) and the top (30 checks), on the clone's layouts (run REL3,
`runs/rel3_release.rst`, verdicts in `runs/release_1.2_verdicts.txt`). The
core clock of the top is a scripted trunk from the pin to a root between
columns 1 and 2, an H-tree to the bank pins and repeated branches to the
top's registers (specification, Clocks), drawn below; the bank's tree is
scripted too. The table gives each target of the release, release 1.1's
figure, the shipped figure and the run that measured it.

| Figure | Target | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|
| Top `core_clk` insertion, latest sink, SS / FF | <= 450 / 270 ps | 624.5 / 373.8 ps | 446.1 / **317.9** ps | `make check-clock-insertion` (REL3) |
| Bank insertion, latest register or SRAM pin, SS | <= 200 ps | 238.0 ps | 145.4 ps | `make check-clock-insertion` (REL3) |
| Boundary skew, every placement, SS / FF | <= 15 ps | 18.6 / 22.0 ps | 14.2 / **16.8** ps | `make flat-timing` (REL3) |
| Hold-repair cells, die (SRAM-input pads) | <= 13,000 | 26,570 (504) | 9,296 (440) | `make check-hold-cells` (REL3) |
| SLVT share, bank / top | <= 28% | 5.6 / 19.3% | 3.0 / 18.8% | `make check-targets` (REL3) |
| Top clock network power, workload at TT | <= 6.0 mW | 8.34 mW | **7.52** mW | `make check-clock-power` (R13, REL3) |
| Power, workload at TT, bank / top | no higher | 17.34 / 183.97 mW | **17.43** / 183.25 mW | sign-off `power` (L13, R13, REL3) |
| Flat setup at SS / hold at FF | slack >= 0 | +9.6 / +4.7 ps | +10.0 / +9.5 ps | `make flat-timing` (REL3) |
| Clock-pin slew, bank / top, SS | <= 90 ps | 61.6 / 76.1 ps | 43.0 / 77.8 ps | `make check-clock-slew` (REL3) |

Figures in bold miss their target and stand in `tb/pending` with their
cause. Three builds of the trunk and its balance were made for the insertion
and the skew (runs L6, L9 to L11 and L16 in `runs/t3_clock_trunk.rst`). The
two power figures were not worked on beyond one trial of smaller taps in the
bank. The hold cells came down mainly because the clock stage now orders
each scan chain by clock arrival before hold repair, and the bank's input hold budget rose from -11 ps to
+4 ps (`runs/c1_hold_breakdown.rst`). The outline, pins and pin order are
those of release 1.1, and the LEF views now mark `core_clk` and `fab_clk`
as clock pins. The chip must advance `core_clk` by less than for release
1.1 (integration notes, Clocks).

![Top clock trunk over the floorplan (layout run L16): trunk red, H-tree to the bank pins blue, register branches green and orange](runs/soria_fh_clock_trunk.png)

## Release 1.1

Release 1.1 is commit 511ea82. `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of it, beside the locked limits, rebuilt both levels of release
1.0, applied the ECO to the top and gave SIGNOFF PASS under the release bars
on the bank (29 checks passed) and on the top as shipped (31 passed,
`signoff/soria_fh_eco1.toml`), with the project's checks `10 passed, 0
failed` and every recorded figure unchanged (run REL2, `runs/rel2_release.rst`,
verdicts in `runs/release_1.1_verdicts.txt`, the top's check lines in
`runs/signoff_soria_fh_eco1_rel2.txt`). `make handoff handoff-timing` in the
same clone packaged the shipped layouts and timed them from the package
alone (top +9.9 ps setup at SS, +4.7 ps hold at FF). The commits after
511ea82 change records and documents, and add a report on the DRC draws
(`make drc-eco-windows`); nothing that `make signoff` builds or checks.

| Figure | Release 1.0 | Release 1.1 | Runs |
|---|---|---|---|
| Top setup at SS / hold at FF (sign-off) | +9.7 / +4.8 ps | +9.8 / +5.6 ps | R11, REL1; R12, REL2 |
| Flat setup at SS / hold at FF | +9.5 / +5.7 ps | +9.6 / +4.7 ps | F5; F6, REL2 |
| Boundary clock skew, SS / FF | 18.6 / 22.0 ps | 18.6 / 22.0 ps | F5; F6, REL2 |
| Power, workload at TT | 183.97 mW | 183.97 mW | R11; R12, REL2 |
| Static IR drop, VDD / VSS | 1.53 / 1.41% | 1.53 / 1.41% | R11; R12, REL2 |
| Cells added / removed / resized / moved | n/a | 24 / 9 / 0 / 0 | R12, REL2 |
| Nets rerouted | n/a | 71 | R12, REL2 |

The bank is the same layout in both releases. Not run in REL2: the sign-off
command's DRC draws one sample of windows (392 of the top's 1,960); three
further draws (seeds 3, 4 and 5, run D1) on the same layouts passed with
markers only in the stock blocks' rules, and the four draws covered 808 of
the 1,960 windows (`runs/drc_coverage_soria_fh_eco1.txt`,
`runs/c2_closure.rst`). Dynamic IR drop, electromigration and antennas were
not analysed. The change is in the picture below, its new cells in red
(`make eco-picture`, layout of run E2).

![Area of the top changed by the release 1.1 ECO, new cells in red](runs/soria_fh_eco1_change.png)

## Release 1.0

Release 1.0 is commit a056646. `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of it rebuilt both levels and gave SIGNOFF PASS under the release
bars on the bank (29 checks passed) and the top (30 passed), with the
project's checks `10 passed, 0 failed` and every figure as in the table below
(run REL1, `runs/rel1_release.rst`, verdicts in `runs/release_1.0_verdicts.txt`).
The commits after it up to ed3400c change only the placement gate of `make
ci`, documents and records. Release 1.0 stays buildable: `make layout` still
builds its top in `build/soria_fh`, and `SHIPPED_TOP_DIR=build/soria_fh`
runs the project's checks on it.

## Targets and results

The table gives each target of the requirements, the figure measured on
release 1.3 (the layouts of run Q7, rebuilt in the release run REL4, and the
sign-off runs R15, R16 and REL4), and the run that measured it (see the run
log in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 0.8 ns, slack >= 0 | bank +33.1 ps; top +15.2 ps; flat +15.9 ps | sign-off R16, R15, REL4; `make flat-timing` (REL4) |
| Hold at SS and FF | slack >= 0 | bank +6.1 ps; top +10.9 ps; flat +9.4 ps | sign-off R16, R15, REL4; `make flat-timing` (REL4) |
| Uncontended latency, every bank | <= 18 cycles, identical | 10 cycles, spread 0 | testbench `workload` (R15) |
| Sustained lookups, uniform keys | >= 2 per cycle | 3.999 per cycle | testbench `workload` |
| Lookups on distinct banks | 4 per cycle | 4.00 per cycle | testbench `distinct` |
| Die aspect | 1.6 | 1.6000 (557.28 x 348.30 um) | `make check-targets` (REL4) |
| Partition utilization | 54% | 54.1% at floorplan, 54.6% routed | `make check-targets` (REL4) |
| Channels between banks | <= 10 um | 9.936 um | `make check-targets` (REL4) |
| Layers | bank M1-M6, top to M7, M8/M9 power | bank M2-M6, top M2-M7 | sign-off `routing` |
| SLVT share | <= 28% per level | bank 2.7% (304 of 11,116), top 18.6% (8,773 of 47,216) | `make check-targets` (REL4) |
| Static IR drop, every SRAM at 3.5 mW or more | 1.0% bank, 2.0% top | bank 0.48%; top 1.46% | sign-off `ir` (R16, R15, REL4) |
| Boundary registers across levels | within 15 ps | 13.8 ps at SS, 14.9 ps at FF | `make flat-timing` (REL4) |
| Die area, bank and top | <= 14,500 and 194,200 um2 | 14,497 and 194,101 um2 | sign-off `goals` (R16, R15) |
| Clock-pin slew | <= 90 ps (SDC), 60 ps at TT (sign-off) | bank 45.0 ps, top 77.4 ps at SS | `make check-clock-slew` (REL4); sign-off `clocks` (R16, R15) |
| Scan | 37 chains at the top | 37 chains flushed through both final netlists | `make scan-sim-top-final` (REL4) |

## Build and test

The test command is `make ci`. It runs the sign-off command's function checks
on both levels (lock, design, testbench, coverage, mutants), the bank's flow
through placement with its gate, the equivalence of the placed bank with the
RTL, the early sign-off of both placed levels, and the project's own
floorplan, spare-cell (with its faulted copies), scan and four-state checks,
the SRAM gate bench with its held-open wrapper and the workload window check. It ends with a line
`checks: N passed, M failed`.

`make signoff` rebuilds both levels from the RTL to GDS and timing views,
runs the sign-off command on the bank and then on the top, and then the
project's own checks on the final layouts: the flat timing across both
levels with the boundary skew, the paths from the test pins in the shift
mode (`make test-pin-timing`), the target checks, the clock-slew, clock
insertion and clock power checks, the power breakdown and power check with
the workload window, the SRAM gate bench, the hold-repair cell count, the
equivalence of the top's final netlist with the RTL, the floorplan and spare checks, the
scan shift through every chain of both final netlists and the four-state
run. `make signoff SIGNOFF_FLAGS=--release` applies the sign-off command's
release bars, and `--record` renews `runs/signoff.csv`. `make layout` stops
after the GDS and views. The top's layout has a clock trim stage between
routing and the finish (`make trim-top`), which reads both levels flat and
sizes the first cell of each register branch and the driver of each bank's
clock pin (see `runs/t1_clock_trim.rst` and `runs/t3_clock_trunk.rst`), and
the bank's a leaf trim in three rounds (`make trim-bank`). Since release 1.4
a boundary trim of the top's register trees runs before the clock trim
(`make leaf-top`), and `make clock-estimate` estimates the top's clock network
from its clock stage.

The build needs the `signoff` command on the path, the team's synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`
(which names the tool that runs each step), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the open tools OpenROAD, Yosys,
Verilator and KLayout. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the bank, the top and the wrappers |
| `model/` | reference model, SRAM and clock-gate simulation models |
| `tb/`, `tests/` | top-level testbench, four-state bench, scan shift benches |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations and locked limits |
| `tb/pending` | open items, the one list that the sign-off command reads |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | run log, run records, layout pictures, recorded figures |
| `tools/` | everything that names the team's tools |

## Hand-off

The east-edge pin order of the event lanes, which the strategy block's owners
need, is given in the specification, section Floorplan, East-edge pin order.
`make layout flat-timing handoff` collects into `build/handoff/` the GDS, LEF,
Liberty at three corners, final netlist, SPEF and SDCs of the bank and of the
top, the flat timing reports and the integration notes
(`doc/integration.rst`), with a manifest of sizes and SHA-256 sums. Its SDCs
are generated from the layouts packaged, with the port budgets' reference
pins written out, and read without the sign-off command. `make
handoff-timing` times both levels in both modes from that package alone: the
release 1.3 package reads +15.1 ps of setup at SS and +9.9 ps of hold at FF
for the top, and +28.4 and +5.9 ps for the bank (run REL4). Its LEF pins are
those of release 1.2, and so of release 1.1 (`make compare-lef-pins`). The
integration notes give what the chip needs from the block, from its outline
and clock arrival, which changes with release 1.3, to its power in the
workload window and at full load, its power feed and its timing views.

## Known weaknesses

- Two mutants of the sign-off command's draw survive the testbench, and
  neither has been proved equivalent by a formal run. Mutant 14 stops the
  reset of bank 3's table-clear set counter: the table is still cleared whole
  and `core_ready` waits for all eight banks, so nothing changes at the
  ports. Mutant 24 gives lane 3's launch register a reset value of 1 for
  bank 4: the stray request always meets a bank that is still in reset, one
  register further down the spine. The reasons and the simulation traces are
  in `runs/b2_bench_release_1_1.rst`.
- The clock stage balances the top's register branches against the banks on
  placement estimates, and the tree builder's trees below the taps vary by
  several picoseconds, and by whole levels, from one placement to the next.
  Release 1.3's top meets the boundary skew with 0.1 ps to spare at FF
  (14.9 ps), and the top builds with gated counters and egress data came out
  between 15.2 and 22.6 ps (`runs/p2_power_recovery.rst`). A change to the
  floorplan, the RTL or the bank can move these figures by several ps.
- The power figures rest on the SRAM's typical-only view, which charges its
  clock energy on both edges of each access and almost nothing elsewhere;
  a compiled SRAM could draw otherwise. The die's SRAM figure counts eight times
  bank 0, whose ways are accessed on 52.5% of the window's cycles.
- The `rx` inputs hold 1,990 of the top's 2,136 hold-repair cells. Their
  input delay counts from a reference register, and the timer credits no
  common clock path between that register and the capturing one, so each
  pad covers the OCV of the whole tree.
- The bank's clock stage takes about five minutes, most of it in timing the
  tree on its global routes while its leaves are sized.
- With the gated top RTL of release 1.4 the surviving mutants of the sign-off
  command's draw are numbered 15 and 24 (the draw follows the RTL); they were
  not examined again.
- The synthesis script writes each level's netlist under `build/` of the
  checkout whatever `BUILD` names, so a build folder given on the command line
  must be given that level's synthesis outputs by hand.
- The top's placement repair adds about 2,000 SLVT rebuffer cells with release
  1.4's gated RTL and spare groups (release 1.4's check-targets row in
  `tb/pending`).
- The testbench's workload run stalls little, so the exact `LANE_STALLED`
  check rests mainly on the contention, backpressure, burst and reset runs.
