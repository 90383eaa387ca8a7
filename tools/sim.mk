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
