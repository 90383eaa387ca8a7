# =============================================================================
# insertion.mk : clock insertion, clock power and LEF pin checks
# =============================================================================

.PHONY: check-clock-insertion compare-lef-pins

# Clock insertion of both levels
# The latest register or SRAM clock pin behind core_clk, from each level's
# slow and fast views at a 20 ps edge on the pin. The top's figure runs
# through the banks' own trees. The bank has no limit at FF, so that line
# only reports.
INSERTION_BANK_VIEWS ?= $(BUILD)/$(BANK)/views
INSERTION_TOP_VIEWS  ?= $(BUILD)/$(TOP)/views
INSERTION_EDGE       ?= 20
INSERTION_TOP_SS     ?= 450
INSERTION_TOP_FF     ?= 270
INSERTION_BANK_SS    ?= 200

# The check waits for the four views, so that it never reads one that is
# still being written: a reading taken between the slow and the fast view
# of a rebuilt top once paired the new slow view with the old fast one.
INSERTION_VIEW_FILES := $(INSERTION_TOP_VIEWS)/$(TOP)_slow.lib $(INSERTION_TOP_VIEWS)/$(TOP)_fast.lib \
  $(INSERTION_BANK_VIEWS)/$(BANK)_slow.lib $(INSERTION_BANK_VIEWS)/$(BANK)_fast.lib

check-clock-insertion: scripts/check_clock_insertion.py $(INSERTION_VIEW_FILES)
	@python3 scripts/check_clock_insertion.py --clock core_clk --edge $(INSERTION_EDGE) \
	  --view $(TOP)  SS $(INSERTION_TOP_VIEWS)/$(TOP)_slow.lib   $(INSERTION_TOP_SS) \
	  --view $(TOP)  FF $(INSERTION_TOP_VIEWS)/$(TOP)_fast.lib   $(INSERTION_TOP_FF) \
	  --view $(BANK) SS $(INSERTION_BANK_VIEWS)/$(BANK)_slow.lib $(INSERTION_BANK_SS) \
	  --view $(BANK) FF $(INSERTION_BANK_VIEWS)/$(BANK)_fast.lib -

# Pins of the built LEF views against a release's
# RELEASE_BANK_LEF and RELEASE_TOP_LEF name the release's LEFs. Both
# comparisons run before the target fails.
LEF_PINS_BANK ?= $(BUILD)/$(BANK)/views/$(BANK).lef
LEF_PINS_TOP  ?= $(BUILD)/$(TOP)/views/$(TOP).lef

compare-lef-pins: scripts/compare_lef_pins.py
	@test -n "$(RELEASE_BANK_LEF)" && test -n "$(RELEASE_TOP_LEF)" \
	  || { echo "compare-lef-pins: RELEASE_BANK_LEF and RELEASE_TOP_LEF must name the release's LEFs"; exit 1; }
	@status=0; \
	  echo "$(BANK): $(LEF_PINS_BANK) against $(RELEASE_BANK_LEF)"; \
	  python3 scripts/compare_lef_pins.py $(LEF_PINS_BANK) $(RELEASE_BANK_LEF) || status=1; \
	  echo "$(TOP): $(LEF_PINS_TOP) against $(RELEASE_TOP_LEF)"; \
	  python3 scripts/compare_lef_pins.py $(LEF_PINS_TOP) $(RELEASE_TOP_LEF) || status=1; \
	  exit $$status

# Clock network power of both levels
# The clock buffers, inverters, delay cells and gates of both clocks, found
# as the drivers of the final DEF's clock nets, summed from the per-instance
# table of the sign-off command's power run (workload activity, TT). The top
# is held to its limit, the bank only reported.
.PHONY: check-clock-power

CLOCK_POWER_TOP_LIMIT ?= 6.0
CLOCK_POWER_BANK_DEF  ?= $(BUILD)/$(BANK)/6_final.def
CLOCK_POWER_TOP_DEF   ?= $(SHIPPED_TOP_DIR)/6_final.def
CLOCK_POWER_BANK_RUN  ?= $(BUILD)/signoff/$(BANK)
CLOCK_POWER_TOP_RUN   ?= $(BUILD)/signoff/$(TOP)

check-clock-power: scripts/clock_power.py
	@python3 scripts/clock_power.py --def $(CLOCK_POWER_BANK_DEF) --instances $(CLOCK_POWER_BANK_RUN)/power/instances.tsv --level $(BANK)
	@python3 scripts/clock_power.py --def $(CLOCK_POWER_TOP_DEF) --instances $(CLOCK_POWER_TOP_RUN)/power/instances.tsv \
	  --level $(TOP) --limit $(CLOCK_POWER_TOP_LIMIT)
