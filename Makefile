# =============================================================================
# Makefile : Soria-FH build
# =============================================================================

BUILD := build
BANK  := soria_bank
TOP   := soria_fh

.PHONY: synth synth-bank synth-top ci

# Synthesis
synth: synth-bank synth-top

synth-bank: $(BUILD)/$(BANK)/1_synth.v

synth-top: $(BUILD)/$(TOP)/1_synth.v

# Landing checks
# The function checks of both levels, the bank's flow through placement with
# its gate, the equivalence of the placed bank with the RTL, the early
# sign-off of both placed levels, and the project's own floorplan, scan and
# four-state checks.
SIGNOFF := signoff
CI_DIR  := $(BUILD)/ci

ci:
	scripts/run_checks.sh $(CI_DIR) \
	  function-bank  "$(SIGNOFF) run signoff/soria_bank.toml --only lock,design,bench,mutants --out $(CI_DIR)/function-bank -j 8" \
	  function-top   "$(SIGNOFF) run signoff/soria_fh.toml --only lock,design,bench,mutants --out $(CI_DIR)/function-top -j 8" \
	  place-bank     "$(MAKE) place-bank check-place-bank" \
	  equiv-bank     "$(MAKE) equiv-bank-place" \
	  early-bank     "$(SIGNOFF) run signoff/soria_bank.toml --early $(BUILD)/soria_bank/5_place.def --out $(CI_DIR)/early-bank -j 8" \
	  place-top      "$(MAKE) place-top check-place-top" \
	  early-top      "$(SIGNOFF) run signoff/soria_fh.toml --early $(BUILD)/soria_fh/5_place.def --out $(CI_DIR)/early-top -j 8" \
	  floorplan      "$(MAKE) check-floorplan" \
	  scan-bank      "$(MAKE) scan-sim-bank" \
	  scan-top       "$(MAKE) scan-sim-top" \
	  xcheck         "$(MAKE) xcheck"

include tools/tools.mk
-include flow/flow.mk

# Floorplan and scan targets of both placed levels
# OpenROAD reads the two DEFs into databases of their own, which the router
# cannot do in one run.
.PHONY: check-floorplan

CHECK_BANK_DEF ?= $(BUILD)/$(BANK)/5_place.def
CHECK_TOP_DEF  ?= $(BUILD)/$(TOP)/5_place.def

check-floorplan: $(BUILD)/$(BANK)/5_place.odb $(BUILD)/$(TOP)/5_place.odb $(BUILD)/$(BANK)/soria_bank.lef scripts/check_floorplan.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BANK_DEF=$(CHECK_BANK_DEF) TOP_DEF=$(CHECK_TOP_DEF) BANK_LEF=$(BUILD)/$(BANK)/soria_bank.lef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl >$(BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -v '^\[INFO ODB' $(BUILD)/check_floorplan.log; exit $$status

include tools/scan_sim.mk
