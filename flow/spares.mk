# =============================================================================
# spares.mk : spare-cell check of both levels
# =============================================================================

.PHONY: check-spares-place check-spares check-spares-faults

# Layouts read
# The check reads each DEF as it stands and builds nothing, so that it never
# starts a layout stage. A missing DEF fails it.
SPARES_DIR             ?= $(BUILD)/spares
SPARES_BANK_LEF        ?= $(BANK_LEF)
SPARES_BANK_PLACE_DEF  ?= $(BUILD)/$(BANK)/5_place.def
SPARES_TOP_PLACE_DEF   ?= $(BUILD)/$(TOP)/5_place.def
SPARES_BANK_FINAL_DEF  ?= $(BUILD)/$(BANK)/6_final.def
SPARES_TOP_FINAL_DEF   ?= $(SHIPPED_TOP_DIR)/6_final.def

# One check: DEF, block LEFs, stage, log name
spares_check = mkdir -p $(SPARES_DIR); \
  SPARES_DEF=$(1) BLOCK_LEFS="$(2)" SPARES_STAGE=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl >$(SPARES_DIR)/$(4).log 2>&1; \
  result=$$?; grep -v '^\[INFO ODB' $(SPARES_DIR)/$(4).log; test $$result -eq 0

# Placed levels, for CI
check-spares-place: scripts/check_spares.tcl
	@status=0; \
	  { $(call spares_check,$(SPARES_BANK_PLACE_DEF),,place,$(BANK)_place); } || status=1; \
	  { $(call spares_check,$(SPARES_TOP_PLACE_DEF),$(SPARES_BANK_LEF),place,$(TOP)_place); } || status=1; \
	  exit $$status

# Final levels, for sign-off
check-spares: scripts/check_spares.tcl
	@status=0; \
	  { $(call spares_check,$(SPARES_BANK_FINAL_DEF),,final,$(BANK)_final); } || status=1; \
	  { $(call spares_check,$(SPARES_TOP_FINAL_DEF),$(SPARES_BANK_LEF),final,$(TOP)_final); } || status=1; \
	  exit $$status

# The check on faulted copies of one DEF
# Each fault is written into a copy of the DEF and must fail the check on
# the kind of failure named after it, while the DEF itself passes.
SPARES_FAULT_DEF   ?= $(SPARES_BANK_PLACE_DEF)
SPARES_FAULT_LEFS  ?=
SPARES_FAULT_STAGE ?= place
SPARES_FAULT_DIR   ?= $(SPARES_DIR)/faults
SPARES_FAULTS      ?= group_missing:group input_moved:input input_open:input enable_tied:input \
                      clock_shared:input gate_output:output flop_output:output tie_output:output \
                      reach_group:reach reach_moved:reach

check-spares-faults: scripts/check_spares.tcl
	@mkdir -p $(SPARES_FAULT_DIR)
	@status=0; \
	  SPARES_DEF=$(SPARES_FAULT_DEF) BLOCK_LEFS="$(SPARES_FAULT_LEFS)" SPARES_STAGE=$(SPARES_FAULT_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl >$(SPARES_FAULT_DIR)/clean.log 2>&1 \
	    && echo "ok    clean         passes" \
	    || { echo "FAIL  clean         fails, see $(SPARES_FAULT_DIR)/clean.log"; status=1; }; \
	  for entry in $(SPARES_FAULTS); do \
	    fault=$${entry%%:*}; kind=$${entry#*:}; copy=$(SPARES_FAULT_DIR)/$$fault.def; log=$(SPARES_FAULT_DIR)/$$fault.log; \
	    rm -f $$copy; \
	    if ! SPARES_DEF=$(SPARES_FAULT_DEF) SPARES_FAULT=$$fault SPARES_FAULT_DEF=$$copy BLOCK_LEFS="$(SPARES_FAULT_LEFS)" \
	         SPARES_STAGE=$(SPARES_FAULT_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl \
	         >$(SPARES_FAULT_DIR)/$$fault.write.log 2>&1; then \
	      printf "FAIL  %-13s not written: %s\n" $$fault "$$(grep -v '^\[INFO ODB' $(SPARES_FAULT_DIR)/$$fault.write.log | tail -1)"; \
	      status=1; continue; \
	    fi; \
	    if SPARES_DEF=$$copy BLOCK_LEFS="$(SPARES_FAULT_LEFS)" SPARES_STAGE=$(SPARES_FAULT_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) \
	         $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl >$$log 2>&1; then \
	      printf "FAIL  %-13s passes the check\n" $$fault; status=1; \
	    elif grep -q "^FAIL  [^ ]* *$$kind " $$log; then \
	      printf "ok    %-13s fails on %-6s %s\n" $$fault $$kind "$$(grep -A 1 "^FAIL  [^ ]* *$$kind " $$log | tail -1 | sed 's/^ *//')"; \
	    else \
	      printf "FAIL  %-13s fails, but not on %s, see %s\n" $$fault $$kind $$log; status=1; \
	    fi; \
	  done; \
	  exit $$status
