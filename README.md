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

**Status: both levels signed off under the limits of the RTL freeze.** The
figures below come from the layouts built from commit 55fc010. The bank's
whole sign-off run gives SIGNOFF PASS with 28 checks passed (run R10), and
the top's SIGNOFF PASS with 29 (run R11), both with `--record` into
`runs/signoff.csv`. Each SDC states its design rules (data and clock-path
transition, fanout), and the project's clock-slew check reads every clock
pin of both levels against them. The flat timing across both levels meets
every path and holds the boundary clocks of the two levels within 18.6 ps at
SS and 22.0 ps at FF. The final top netlist is proved equal to the RTL,
including the 44 hash registers that sign-off's RTL comparison leaves on
random cycles, and the project's own target, floorplan, scan and four-state
checks pass. `signoff/pending` is empty. Release 1.0 is recorded below.
Still open: two of the four further DRC draws of the top (seeds 3 and 4; see
`runs/c2_closure.rst`). The RTL is frozen at commit
d5a3c86. Each figure names the run that made it, recorded in `runs/`.

## Release 1.0

Release 1.0 is commit a056646. `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of it rebuilt both levels and gave SIGNOFF PASS under the release
bars on the bank (29 checks passed) and the top (30 passed), with the
project's checks `10 passed, 0 failed` and every figure as in the table below
(run REL1, `runs/rel1_release.rst`, verdicts in `runs/release_1.0_verdicts.txt`).
The hand-off package is made by `make handoff` (see Hand-off below). Later
commits change only the placement gate of `make ci`, documents and records.

## Targets and results

The table gives each target of the requirements, the figure measured, and the
run that measured it (see the run log in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 0.8 ns, slack >= 0 | bank +20.9 ps; top +9.7 ps; flat +9.5 ps | sign-off R10, R11; `make flat-timing` (F5) |
| Hold at SS and FF | slack >= 0 | bank +6.8 ps; top +4.8 ps; flat +5.7 ps (inside a bank +7.8 ps) | sign-off R10, R11; `make flat-timing` (F5) |
| Uncontended latency, every bank | <= 18 cycles, identical | 10 cycles, spread 0 | testbench `workload` |
| Sustained lookups, uniform keys | >= 2 per cycle | 3.999 per cycle | testbench `workload` |
| Lookups on distinct banks | 4 per cycle | 4.00 per cycle | testbench `distinct` |
| Die aspect | 1.6 | 1.6000 (557.28 x 348.30 um) | `make check-targets` |
| Partition utilization | 54% | 54.1% at floorplan, 55.4% routed | `make check-targets` (F5 layout) |
| Channels between banks | <= 10 um | 9.936 um | `make check-targets` |
| Layers | bank M1-M6, top to M7, M8/M9 power | bank M2-M6, top M2-M7 | sign-off `routing` |
| SLVT share | <= 28% per level | bank 5.6%, top 19.3% | `make check-targets` (F5 layout) |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.45%; top VDD 1.53%, VSS 1.41% | sign-off `ir` (R10, R11) |
| Boundary registers across levels | within 30 ps | 18.6 ps at SS, 22.0 ps at FF | `make flat-timing` (F5) |
| Die area, bank and top | <= 14,500 and 194,200 um2 | 14,496.6 and 194,100.6 um2 | sign-off `goals` (R10, R11) |
| Clock-pin slew | <= 90 ps (SDC), 60 ps at TT (sign-off) | bank 61.6 ps, top 76.1 ps at SS; sign-off reads 29.2 ps (bank) and 20.9 ps (top) at TT | `make check-clock-slew` (K1); sign-off `clocks` (R10, R11) |
| Scan | 37 chains at the top | 37 chains flushed, 0 bits wrong | `make scan-sim-top` |

## Build and test

The test command is `make ci`. It runs the sign-off command's function checks
on both levels (lock, design, testbench, coverage, mutants), the bank's flow through
placement with its gate, the equivalence of the placed bank with the RTL, the
early sign-off of both placed levels, and the project's own floorplan, scan
and four-state checks. It ends with a line `checks: N passed, M failed`.

`make signoff` rebuilds both levels from the RTL to GDS and timing views and
runs the sign-off command on the bank and then on the top, followed by the
flat timing across both levels, the project's own target checks, the
clock-slew check (`make check-clock-slew`), the equivalence of the final top
netlist with the RTL (`make equiv-top-final`), and the floorplan, scan and
four-state checks. `make signoff SIGNOFF_FLAGS=--release` applies the
sign-off command's release bars.
`make layout` stops after the GDS. The top's layout has a clock trim stage
between routing and the finish (`make trim-top`), which reads both levels
flat and sizes the buffer at each bank's clock pin (see `runs/t1_clock_trim.rst`).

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
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | run log, run records, layout pictures, recorded figures |
| `tools/` | everything that names the team's tools |

## Hand-off

The east-edge pin order of the event lanes, which the strategy block's owners
need, is given in the specification, section Floorplan, East-edge pin order.
`make layout flat-timing handoff` collects into `build/handoff/` the GDS, LEF,
Liberty at three corners, final netlist, SPEF and SDCs of both levels, the
flat timing reports and the integration notes (`doc/integration.rst`), with a
manifest of sizes and SHA-256 sums. Its SDCs are generated from the layouts
packaged, with the port budgets' reference pins written out, and read without
the sign-off command. `make handoff-timing` times both levels in both modes
from that package alone (run H3). The integration notes give what the chip needs
from the block, from its outline and clock arrival to its power feed and
timing views.
