# =============================================================================
# sram_test.mk : poppy runs of the SRAM clock gate bench
# =============================================================================

.PHONY: sram-gate-test sram-gate-test-open

SRAM_GATE_DIR   := $(BUILD)/sram_gate
SRAM_GATE_FILES := rtl/common/soria_clock_gate.sv model/ICGx1_ASAP7_75t_R.sv \
  model/fakeram_256x128.sv tests/sram_gate/soria_sram_gate_tb.sv

# $(1) wrapper source, $(2) log
sram_gate_run = $(SIM) sim --threads 4 --seed 1 $(1) $(SRAM_GATE_FILES) --top soria_sram_gate_tb >$(2) 2>&1

sram-gate-test:
	mkdir -p $(SRAM_GATE_DIR)
	$(call sram_gate_run,rtl/common/soria_sram.sv,$(SRAM_GATE_DIR)/sram_gate.log); \
	  status=$$?; grep -h "sram gate" $(SRAM_GATE_DIR)/sram_gate.log || tail -20 $(SRAM_GATE_DIR)/sram_gate.log; \
	  [ $$status -eq 0 ] && grep -q "^sram gate: PASS" $(SRAM_GATE_DIR)/sram_gate.log

# Wrapper with its gate held open
# Only the gate's enable is tied high, so the macro still sees ce_in and
# we_in as before. The target passes only when the bench reports its own
# failure on an idle cycle, so a run that fails to build does not count.
sram-gate-test-open:
	mkdir -p $(SRAM_GATE_DIR)/open
	sed "/u_gate/,/);/s/\.enable\( *\)(enable)/.enable\1(1'b1)/" rtl/common/soria_sram.sv \
	  >$(SRAM_GATE_DIR)/open/soria_sram.sv
	changed=$$(diff rtl/common/soria_sram.sv $(SRAM_GATE_DIR)/open/soria_sram.sv | grep -c '^>'); \
	  [ "$$changed" -eq 1 ] || { echo "sram-gate-test-open: the gate's enable was not found in the wrapper"; exit 1; }
	$(call sram_gate_run,$(SRAM_GATE_DIR)/open/soria_sram.sv,$(SRAM_GATE_DIR)/open/sram_gate.log); \
	  status=$$?; grep -h "sram gate" $(SRAM_GATE_DIR)/open/sram_gate.log || tail -20 $(SRAM_GATE_DIR)/open/sram_gate.log; \
	  if [ $$status -ne 0 ] && grep -q "sram gate: FAIL" $(SRAM_GATE_DIR)/open/sram_gate.log \
	    && grep -q "sram gate: cycle [0-9]*: no access" $(SRAM_GATE_DIR)/open/sram_gate.log; then \
	    echo "sram-gate-test-open: PASS, the bench fails on the open gate"; \
	  else \
	    echo "sram-gate-test-open: FAIL, the bench did not fail on the open gate"; exit 1; \
	  fi
