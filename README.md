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

![Routed top level (layout built from commit 55fc010, signed off in run R11): eight banks around the spine](runs/soria_fh_final_small.png)

**Status: release 1.1 is the released design. Main holds the work on
release 1.2, which rebuilds the core clock of both levels and recovers hold
padding, and is not signed off yet.** Release 1.1 changed one register,
`LANE_STALLED`, which counts the records held off at each lane's port
(interface specification, Counters and Revisions). It shipped as an ECO on
the release 1.0 top's routed database. On main that change is part of the
RTL, model and bench, and the top is built from the RTL again. Open items
stand in `tb/pending`, the one list of open items that the sign-off command
reads while the bench is locked.

Each release is rebuilt from its own commit, in a clean clone with the locked
limits beside it, by `make signoff` (add `SIGNOFF_FLAGS=--release` for the
release bars) and then `make handoff handoff-timing`:

| release | commit | what `make signoff` builds there |
|---|---|---|
| 1.0 | a056646 | both levels from the RTL |
| 1.1 | 511ea82 | both levels of release 1.0, then the ECO on the top (`flow/eco1/`, `eco/lane_stalled.patch`) |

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
release 1.1 as shipped (the bank of run R10 and the ECO top of run E2), and
the run that measured it (see the run log in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 0.8 ns, slack >= 0 | bank +20.9 ps; top +9.8 ps; flat +9.6 ps | sign-off R10, R12, REL2; `make flat-timing` (F6, REL2) |
| Hold at SS and FF | slack >= 0 | bank +6.8 ps; top +5.6 ps; flat +4.7 ps (inside a bank +7.8 ps) | sign-off R10, R12, REL2; `make flat-timing` (F6, REL2) |
| Uncontended latency, every bank | <= 18 cycles, identical | 10 cycles, spread 0 | testbench `workload` (R12) |
| Sustained lookups, uniform keys | >= 2 per cycle | 3.999 per cycle | testbench `workload` |
| Lookups on distinct banks | 4 per cycle | 4.00 per cycle | testbench `distinct` |
| Die aspect | 1.6 | 1.6000 (557.28 x 348.30 um) | `make check-targets` (E2 layout) |
| Partition utilization | 54% | 54.1% at floorplan, 55.4% routed | `make check-targets` (F5 layout) |
| Channels between banks | <= 10 um | 9.936 um | `make check-targets` (E2 layout) |
| Layers | bank M1-M6, top to M7, M8/M9 power | bank M2-M6, top M2-M7 | sign-off `routing` |
| SLVT share | <= 28% per level | bank 5.6%, top 19.3% (9,878 of 51,137 cells) | `make check-targets` (E2 layout) |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.45%; top VDD 1.53%, VSS 1.41% | sign-off `ir` (R10, R12, REL2) |
| Boundary registers across levels | within 30 ps | 18.6 ps at SS, 22.0 ps at FF | `make flat-timing` (F6, REL2) |
| Die area, bank and top | <= 14,500 and 194,200 um2 | 14,496.6 and 194,100.6 um2 | sign-off `goals` (R10, R12, REL2) |
| Clock-pin slew | <= 90 ps (SDC), 60 ps at TT (sign-off) | bank 61.6 ps, top 76.1 ps at SS; sign-off reads 29.2 ps (bank) and 20.9 ps (top) at TT | `make check-clock-slew` (K2); sign-off `clocks` (R10, R12) |
| ECO, frozen figures | goals of `soria_fh_eco1.toml` | 24 cells added, 9 removed, 0 resized, 0 moved, 71 nets rerouted | sign-off `frozen`, `goals` (R12, REL2) |
| Scan | 37 chains at the top | 37 chains flushed, 0 of 30,832 bits wrong | `make scan-sim-top-eco` (E2 layout, REL2) |

## Build and test

The test command is `make ci`. It runs the sign-off command's function checks
on both levels (lock, design, testbench, coverage, mutants), the bank's flow through
placement with its gate, the equivalence of the placed bank with the RTL, the
early sign-off of both placed levels, and the project's own floorplan, scan
and four-state checks. For the ECO it makes the patched copy
(`make eco-source`), runs the sign-off command's lock, design and testbench
checks on it (`signoff/soria_fh_eco1.toml`), and runs that testbench on the
release 1.0 RTL, where it must fail (`make eco-bench-on-release`). It ends
with a line `checks: N passed, M failed`.

`make signoff` rebuilds both levels of release 1.0 from the RTL to GDS and
timing views, applies the ECO to the top (`make eco`: the edit, repair and
finish stages of `flow/eco1/` on the released top's final database, GDS and
views into `build/soria_fh_eco1`), and runs the sign-off command on the bank
and then on the top as shipped (`signoff/soria_fh_eco1.toml`), followed by
the project's own checks on the shipped layouts: the flat timing across both
levels, the target checks, the clock-slew check, the equivalence of the ECO
netlist with the patched RTL (`make equiv-top-eco`), the floorplan check, the
scan shift through every chain of the bank and of the ECO top, and the
four-state run of the patched RTL. `make signoff SIGNOFF_FLAGS=--release`
applies the sign-off command's release bars. `SHIPPED_TOP_DIR=build/soria_fh`
points the project's own checks at the release 1.0 top. `make layout` stops
after the GDS and views of both releases. The release 1.0 top's layout has a
clock trim stage between routing and the finish (`make trim-top`), which
reads both levels flat and sizes the buffer at each bank's clock pin (see
`runs/t1_clock_trim.rst`).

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
| `flow/` | layout scripts, one per stage, and their make rules; `flow/eco1/` holds the release 1.1 ECO |
| `eco/` | the release 1.1 patch of the RTL, model and testbench |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | run log, run records, layout pictures, recorded figures |
| `tools/` | everything that names the team's tools |

## Hand-off

The east-edge pin order of the event lanes, which the strategy block's owners
need, is given in the specification, section Floorplan, East-edge pin order.
`make layout flat-timing handoff` collects into `build/handoff/` the GDS, LEF,
Liberty at three corners, final netlist, SPEF and SDCs of the bank and of the
top as shipped (the ECO top), the flat timing reports and the integration
notes (`doc/integration.rst`), with a manifest of sizes and SHA-256 sums. Its
SDCs are generated from the layouts packaged, with the port budgets'
reference pins written out, and read without the sign-off command. `make
handoff-timing` times both levels in both modes from that package alone: the
release 1.1 package reads +9.9 ps of setup at SS and +4.7 ps of hold at FF
for the top, and +20.8 and +6.7 ps for the bank (run H4). The integration
notes give what the chip needs from the block, from its outline and clock
arrival to its power feed and timing views.

## Known weaknesses

- Two mutants of the sign-off command's draw survive the testbench, and
  neither has been proved equivalent by a formal run. Mutant 14 stops the
  reset of bank 3's table-clear set counter: the table is still cleared whole
  and `core_ready` waits for all eight banks, so nothing changes at the
  ports. Mutant 24 gives lane 3's launch register a reset value of 1 for
  bank 4: the stray request always meets a bank that is still in reset, one
  register further down the spine. The reasons and the simulation traces are
  in `runs/b2_bench_release_1_1.rst`.
- The top's worst hold is +5.6 ps at FF (run R12), on the ingress head
  registers from the rx pins, whose minimum input delay is zero.
- The testbench's workload run stalls little, so the exact `LANE_STALLED`
  check rests mainly on the contention, backpressure, burst and reset runs.
