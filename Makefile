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
