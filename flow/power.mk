# =============================================================================
# power.mk : power breakdown by group and the power check
# =============================================================================

.PHONY: power-breakdown check-power check-power-faults

PYTHON_EXE ?= python3

# Runs read
# The sign-off command's power and IR runs of both levels, with the final
# DEFs that they were made from. A baseline's folders can be named instead.
POWER_BANK_RUN    ?= $(BUILD)/signoff/$(BANK)
POWER_TOP_RUN     ?= $(BUILD)/signoff/$(TOP)
POWER_BANK_DEF    ?= $(BUILD)/$(BANK)/6_final.def
POWER_TOP_DEF     ?= $(BUILD)/$(TOP)/6_final.def
POWER_BANK_CONFIG ?= signoff/$(BANK).toml
POWER_DIR         ?= $(BUILD)/power
POWER_REPORT      ?= $(POWER_DIR)/power_breakdown.txt

# SRAM clock edges
# Counted in the workload's simulation (make sram-edges); the bank's run takes
# its activity from the top's first bank.
POWER_SRAM_EDGES    ?= $(BUILD)/power_window/sram_edges.txt
POWER_ACTIVITY_BANK ?= u_bank0

# Limits, mW, without the IR allowance
# Release 1.3's targets against release 1.2's layouts measured in the same
# window (runs/power_breakdown_1_2.txt): the bank 6.0 mW below its 19.35 mW,
# the die 48 mW below its 201.93 mW (47.17 mW of the top's own cells and
# eight banks), the top's own cells no higher, and its clock network at most
# 80% of its 7.52 mW.
POWER_BANK_MAX      ?= 13.35
POWER_TOP_OWN_MAX   ?= 47.17
POWER_DIE_MAX       ?= 153.93
POWER_TOP_CLOCK_MAX ?= 6.02
POWER_SRAM_DIE_MAX  ?= 60
POWER_SRAM_IR_MIN   ?= 3.5

POWER_CHECK_ARGS = --bank-run $(POWER_BANK_RUN) --top-run $(POWER_TOP_RUN) --top-def $(POWER_TOP_DEF) \
  --bank-config $(POWER_BANK_CONFIG) --sram-edges $(POWER_SRAM_EDGES) --activity-bank $(POWER_ACTIVITY_BANK) \
  --bank-max $(POWER_BANK_MAX) --top-own-max $(POWER_TOP_OWN_MAX) --die-max $(POWER_DIE_MAX) \
  --sram-die-max $(POWER_SRAM_DIE_MAX) --top-clock-max $(POWER_TOP_CLOCK_MAX) --sram-ir-min $(POWER_SRAM_IR_MIN)

# Breakdown of both levels
power-breakdown: scripts/power_breakdown.py scripts/clock_power.py scripts/check_clock_insertion.py
	@mkdir -p $(dir $(POWER_REPORT))
	@$(PYTHON_EXE) scripts/power_breakdown.py --bank-run $(POWER_BANK_RUN) --top-run $(POWER_TOP_RUN) \
	  --bank-def $(POWER_BANK_DEF) --top-def $(POWER_TOP_DEF) --out $(POWER_REPORT)

# Workload power and the SRAMs' load in the IR analysis
check-power: scripts/check_power.py scripts/power_breakdown.py scripts/clock_power.py scripts/check_clock_insertion.py \
  $(POWER_SRAM_EDGES)
	@$(PYTHON_EXE) scripts/check_power.py $(POWER_CHECK_ARGS)

# The check on doctored copies of the same inputs
# Each fault must make the check fail with a line of its own, beyond those
# that the untouched inputs give.
check-power-faults: scripts/check_power_faults.py scripts/check_power.py scripts/power_breakdown.py $(POWER_SRAM_EDGES)
	@$(PYTHON_EXE) scripts/check_power_faults.py --dir $(POWER_DIR)/faults $(POWER_CHECK_ARGS)

# Clock-network estimate of the top before routing
# Each stage's cells and wires at TT and 1.25 GHz, each clock gate at its
# enable rate in the workload window (runs/clock_rates_1_4.txt).
CLOCK_ESTIMATE_DEF   ?= $(BUILD)/$(TOP)/6_cts.def
CLOCK_ESTIMATE_RATES ?= runs/clock_rates_1_4.txt
CLOCK_ESTIMATE_LIBS  := $(foreach vt,SLVT LVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_*.lib.gz) \
                          $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_*.lib)) \
                        $(BANK_VIEWS)/$(BANK)_typical.lib

.PHONY: clock-estimate
clock-estimate: scripts/clock_tree_estimate.py $(CLOCK_ESTIMATE_RATES)
	python3 scripts/clock_tree_estimate.py --def $(CLOCK_ESTIMATE_DEF) --liberty $(CLOCK_ESTIMATE_LIBS) \
	  --rates $(CLOCK_ESTIMATE_RATES) --target $(POWER_TOP_CLOCK_MAX)
