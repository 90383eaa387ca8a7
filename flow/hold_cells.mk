# =============================================================================
# hold_cells.mk : hold-repair cells by endpoint group, and their count
# =============================================================================

.PHONY: hold-breakdown check-hold-cells

# Layouts read
# The bank's final netlist, wires and DEF, its views for the top, and the top
# as shipped. HOLD_RUN names them in the report's header.
HOLD_BANK_DIR  ?= $(BUILD)/$(BANK)
HOLD_TOP_DIR   ?= $(SHIPPED_TOP_DIR)
HOLD_VIEWS_DIR ?= $(HOLD_BANK_DIR)/views
HOLD_BANK_DEF  ?= $(HOLD_BANK_DIR)/6_final.def
HOLD_TOP_DEF   ?= $(HOLD_TOP_DIR)/6_final.def
HOLD_RUN       ?= layouts in $(HOLD_BANK_DIR) and $(HOLD_TOP_DIR)

# Constraints of the release that built the layouts, each level's func SDC
# with the drivers file beside it, and their origin as the report names it
HOLD_SDC_DIR   ?= constraints
HOLD_SDC_LABEL ?= $(HOLD_SDC_DIR)

HOLD_DIR         ?= $(BUILD)/hold_breakdown
HOLD_REPORT      ?= $(HOLD_DIR)/breakdown.txt
HOLD_THREADS     ?= 1
HOLD_CELLS_LIMIT ?= 13000
HOLD_SESSIONS    = $(foreach level,$(BANK) $(TOP),$(foreach corner,FF SS,$(level)-$(corner)))

hold_word = $(word $(2),$(subst -, ,$(1)))
hold_level_dir = $(if $(filter $(TOP),$(1)),$(HOLD_TOP_DIR),$(HOLD_BANK_DIR))
hold_chains = $(HOLD_DIR)/$(1)/chains.tsv

# Breakdown
# One timer session for each level and corner, four side by side, then the
# report from their chains.
hold-breakdown: scripts/hold_cells.py
	@test -n "$(HOLD_SESSIONS)" || { echo "hold-breakdown: no level named"; exit 1; }
	@mkdir -p $(HOLD_DIR) $(dir $(HOLD_REPORT))
	@rm -f $(foreach session,$(HOLD_SESSIONS),$(call hold_chains,$(session))) $(HOLD_REPORT)
	@$(MAKE) --no-print-directory -k -j 4 $(HOLD_SESSIONS:%=hold-session-%)
	@$(PYTHON_EXE) scripts/hold_cells.py report \
	  --bank-ff $(call hold_chains,$(BANK)-FF) --bank-ss $(call hold_chains,$(BANK)-SS) \
	  --top-ff $(call hold_chains,$(TOP)-FF) --top-ss $(call hold_chains,$(TOP)-SS) \
	  --bank-files "$(HOLD_BANK_DIR)/6_final.v and 6_final.spef, $(BANK).func.sdc from $(HOLD_SDC_LABEL)" \
	  --top-files "$(HOLD_TOP_DIR)/6_final.v and 6_final.spef, $(TOP).func.sdc from $(HOLD_SDC_LABEL), bank views from $(HOLD_VIEWS_DIR)" \
	  --run "$(HOLD_RUN)" --limit $(HOLD_CELLS_LIMIT) --out $(HOLD_REPORT)

hold-session-%: scripts/hold_breakdown.tcl flow/corners.tcl
	@mkdir -p $(HOLD_DIR)/$*
	@HOLD_LEVEL=$(call hold_word,$*,1) HOLD_CORNER=$(call hold_word,$*,2) \
	  HOLD_SDC=$(HOLD_SDC_DIR)/$(call hold_word,$*,1).func.sdc HOLD_OUT=$(call hold_chains,$*) \
	  HOLD_NETLIST=$(call hold_level_dir,$(call hold_word,$*,1))/6_final.v \
	  HOLD_SPEF=$(call hold_level_dir,$(call hold_word,$*,1))/6_final.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(if $(filter $(TOP)-%,$*),BLOCK_LEFS=$(HOLD_VIEWS_DIR)/$(BANK).lef BLOCK_LIBS=$(HOLD_VIEWS_DIR)/$(BANK)_slow.lib) \
	  $(TIMER) -no_init -no_splash -threads $(HOLD_THREADS) -exit scripts/hold_breakdown.tcl >$(HOLD_DIR)/$*/hold.log 2>&1 \
	  || { grep -A 10 -e '^Error' -e '^\[ERROR' $(HOLD_DIR)/$*/hold.log | head -10; exit 1; }
	@grep 'hold cells' $(HOLD_DIR)/$*/hold.log

# Hold-repair cells on the die
# The hold* instances of the final DEFs, the bank's counted eight times, with
# the SRAM-input share from the bank's breakdown at FF, which must belong to
# the same bank.
check-hold-cells: scripts/hold_cells.py
	@$(PYTHON_EXE) scripts/hold_cells.py check --bank-def $(HOLD_BANK_DEF) --top-def $(HOLD_TOP_DEF) \
	  --bank-chains $(call hold_chains,$(BANK)-FF) --limit $(HOLD_CELLS_LIMIT)
