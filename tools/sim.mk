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
