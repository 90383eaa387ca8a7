# =============================================================================
# sim.mk : poppy four-state run of the top level
# =============================================================================

.PHONY: xcheck

# Every flop starts unknown; the run fails if a control output is still
# unknown once both resets have acted.
xcheck:
	mkdir -p $(BUILD)/xcheck
	$(SIM) sim --threads 4 --seed 1 -f tb/bench.f tb/soria_fh_xcheck_tb.sv --top soria_fh_xcheck_tb \
	  >$(BUILD)/xcheck/xcheck.log 2>&1; status=$$?; tail -5 $(BUILD)/xcheck/xcheck.log; exit $$status

# Measuring window of the workload
# The workload bench runs with the window probe bound into it, and both
# sign-off configurations must take power over the window that it prints.
.PHONY: power-window

POWER_WINDOW_CONFIGS ?= signoff/soria_bank.toml signoff/soria_fh.toml

power-window: scripts/power_window.sv scripts/check_power_window.py
	mkdir -p $(BUILD)/power_window
	$(SIM) sim --threads 4 --seed 1 -f tb/bench.f tb/soria_tb_pkg.sv tb/soria_fh_tb.sv scripts/power_window.sv \
	  --top soria_fh_tb +test=workload >$(BUILD)/power_window/workload.log 2>&1
	python3 scripts/check_power_window.py --log $(BUILD)/power_window/workload.log $(POWER_WINDOW_CONFIGS)

# SRAM clock edges of the workload
# The sign-off command runs the workload in Verilator, and poppy draws the
# bench's random stalls differently with the same seed (bank 0 had 995
# accesses in the window against the power run's 1,050), so the edges are
# counted in a Verilator run of the same bench and seed, with both probes.
VERILATOR       ?= verilator
SRAM_EDGES_DIR  := $(BUILD)/power_window/sram_edges
SRAM_EDGES_SEED ?= 1

$(BUILD)/power_window/sram_edges.txt: $(TOP_RTL) $(wildcard model/*.sv) tb/bench.f tb/soria_tb_pkg.sv tb/soria_fh_tb.sv \
  scripts/power_window.sv scripts/sram_edges.sv
	rm -rf $(SRAM_EDGES_DIR) $@
	mkdir -p $(SRAM_EDGES_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 --Mdir $(SRAM_EDGES_DIR)/obj \
	  --top-module soria_fh_tb -o bench -Irtl/common -Irtl/bank -Irtl/top -Imodel -Itb \
	  -f tb/bench.f tb/soria_tb_pkg.sv tb/soria_fh_tb.sv scripts/power_window.sv scripts/sram_edges.sv \
	  >$(SRAM_EDGES_DIR)/build.log 2>&1
	$(SRAM_EDGES_DIR)/obj/bench +verilator+seed+$(SRAM_EDGES_SEED) +test=workload >$(SRAM_EDGES_DIR)/workload.log 2>&1
	grep -q '^BENCH PASS' $(SRAM_EDGES_DIR)/workload.log
	grep -E '^(POWER_WINDOW|SRAM_EDGES) ' $(SRAM_EDGES_DIR)/workload.log >$@.part
	mv $@.part $@

.PHONY: sram-edges
sram-edges: $(BUILD)/power_window/sram_edges.txt
