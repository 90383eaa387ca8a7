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
# sign-off of both placed levels, and the project's own floorplan, spare-cell,
# scan, four-state, SRAM gate and power window checks.
SIGNOFF := signoff
CI_DIR  := $(BUILD)/ci

ci:
	scripts/run_checks.sh $(CI_DIR) \
	  function-bank  "$(SIGNOFF) run signoff/soria_bank.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function-bank -j 8" \
	  function-top   "$(SIGNOFF) run signoff/soria_fh.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function-top -j 8" \
	  place-bank     "$(MAKE) place-bank check-place-bank" \
	  equiv-bank     "$(MAKE) equiv-bank-place" \
	  early-bank     "$(SIGNOFF) run signoff/soria_bank.toml --early $(BUILD)/soria_bank/5_place.def --out $(CI_DIR)/early-bank -j 8" \
	  place-top      "$(MAKE) views-bank place-top check-place-top" \
	  early-top      "$(SIGNOFF) run signoff/soria_fh.toml --early $(BUILD)/soria_fh/5_place.def --out $(CI_DIR)/early-top -j 8" \
	  floorplan      "$(MAKE) check-floorplan" \
	  spares         "$(MAKE) check-spares-place check-spares-faults" \
	  scan-bank      "$(MAKE) scan-sim-bank" \
	  scan-top       "$(MAKE) scan-sim-top" \
	  xcheck         "$(MAKE) xcheck" \
	  sram-gate      "$(MAKE) sram-gate-test sram-gate-test-open" \
	  power-window   "$(MAKE) power-window"

include tools/tools.mk
-include flow/flow.mk
-include flow/insertion.mk
-include flow/hold_cells.mk
-include flow/trunk_picture.mk
-include flow/power.mk
-include flow/spares.mk

# The top as shipped, for the checks below
SHIPPED_TOP_DIR ?= $(TOP_DIR)

# Floorplan and scan targets of both placed levels
# OpenROAD reads the two DEFs into databases of their own, which the router
# cannot do in one run.
.PHONY: check-floorplan

CHECK_BANK_DEF ?= $(BUILD)/$(BANK)/5_place.def
CHECK_TOP_DEF  ?= $(BUILD)/$(TOP)/5_place.def

check-floorplan: $(BUILD)/$(BANK)/5_place.odb $(BUILD)/$(TOP)/5_place.odb $(BANK_LEF) scripts/check_floorplan.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BANK_DEF=$(CHECK_BANK_DEF) TOP_DEF=$(CHECK_TOP_DEF) BANK_LEF=$(BANK_LEF) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl >$(BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -v '^\[INFO ODB' $(BUILD)/check_floorplan.log; exit $$status

include tools/scan_sim.mk

# Flat timing of both levels
# One session for each mode and corner, side by side, each with the top's and
# the banks' final netlists and parasitics. Each also holds the clock skew
# between the boundary registers of the two levels to its limit.
.PHONY: flat-timing

TIMER         ?= sta
FLAT_DIR      ?= $(BUILD)/flat_timing
FLAT_SDC_DIR  ?= constraints
FLAT_SESSIONS ?= func_SS func_FF shift_SS shift_FF
FLAT_THREADS  ?= 2

# Egress clock gates: seven data slices and a valid bit for each bank
FLAT_EGRESS_GATES ?= 64

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(foreach line,summary egress_gating test_pins,$(FLAT_SESSIONS:%=$(FLAT_DIR)/%/$(line).line))
	@$(MAKE) --no-print-directory -k -j 4 $(FLAT_SESSIONS:%=flat-timing-%); status=$$?; \
	  for session in $(FLAT_SESSIONS); do \
	    cat $(FLAT_DIR)/$$session/summary.line 2>/dev/null || echo "$$session  no result, see $(FLAT_DIR)/$$session/flat.log"; \
	  done >$(FLAT_DIR)/summary.txt; \
	  cat $(FLAT_DIR)/func_*/egress_gating.line >>$(FLAT_DIR)/summary.txt 2>/dev/null; \
	  cat $(FLAT_DIR)/shift_*/test_pins.line >>$(FLAT_DIR)/summary.txt 2>/dev/null; \
	  cat $(FLAT_DIR)/summary.txt; exit $$status

flat-timing-%: scripts/flat_timing.tcl flow/corners.tcl
	@mkdir -p $(FLAT_DIR)/$*
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_DIR=$(FLAT_DIR)/$* FLAT_EGRESS_GATES=$(FLAT_EGRESS_GATES) \
	  FLAT_SDC=$(FLAT_SDC_DIR)/$(TOP).$(word 1,$(subst _, ,$*)).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  BANK_NETLIST=$(BUILD)/$(BANK)/6_final.v BANK_SPEF=$(BUILD)/$(BANK)/6_final.spef \
	  TOP_NETLIST=$(SHIPPED_TOP_DIR)/6_final.v TOP_SPEF=$(SHIPPED_TOP_DIR)/6_final.spef \
	  $(TIMER) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl >$(FLAT_DIR)/$*/flat.log 2>&1 \
	  || { grep -A 20 -e '^Error' -e '^\[ERROR' $(FLAT_DIR)/$*/flat.log | head -20; exit 1; }

# Paths from the test pins
# test_mode and scan_en of each level, timed on its final netlist with the
# level's shift SDC at SS and FF (the bank's view at the top). TEST_PIN_MODE
# names another mode's SDC, for a trial.
.PHONY: test-pin-timing

TEST_PIN_DIR      ?= $(BUILD)/test_pins
TEST_PIN_MODE     ?= shift
TEST_PIN_SESSIONS ?= $(foreach level,$(BANK) $(TOP),$(foreach corner,SS FF,$(level)-$(corner)))

test-pin-timing:
	@mkdir -p $(TEST_PIN_DIR)
	@rm -f $(TEST_PIN_SESSIONS:%=$(TEST_PIN_DIR)/%/summary.line)
	@$(MAKE) --no-print-directory -k -j 4 $(TEST_PIN_SESSIONS:%=test-pin-timing-%); status=$$?; \
	  for session in $(TEST_PIN_SESSIONS); do \
	    cat $(TEST_PIN_DIR)/$$session/summary.line 2>/dev/null || echo "$$session  no result, see $(TEST_PIN_DIR)/$$session/timing.log"; \
	  done >$(TEST_PIN_DIR)/summary.txt; \
	  cat $(TEST_PIN_DIR)/summary.txt; exit $$status

test-pin-timing-%: scripts/test_pin_timing.tcl flow/corners.tcl
	@mkdir -p $(TEST_PIN_DIR)/$*
	@TEST_PIN_LEVEL=$(word 1,$(subst -, ,$*)) TEST_PIN_CORNER=$(word 2,$(subst -, ,$*)) TEST_PIN_OUT=$(TEST_PIN_DIR)/$* \
	  TEST_PIN_SDC=constraints/$(word 1,$(subst -, ,$*)).$(TEST_PIN_MODE).sdc \
	  TEST_PIN_NETLIST=$(BUILD)/$(word 1,$(subst -, ,$*))/6_final.v TEST_PIN_SPEF=$(BUILD)/$(word 1,$(subst -, ,$*))/6_final.spef \
	  TEST_PIN_BANK_LEF=$(BANK_LEF) TEST_PIN_BANK_VIEWS=$(BANK_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(TIMER) -no_init -no_splash -threads 2 -exit scripts/test_pin_timing.tcl >$(TEST_PIN_DIR)/$*/timing.log 2>&1 \
	  || { grep -A 20 -e '^Error' -e '^\[ERROR' -e '^  ' $(TEST_PIN_DIR)/$*/timing.log | head -20; exit 1; }

# Excerpt of the flat timing for runs/
# FLAT_RUN names the run and commit in the excerpt's header.
.PHONY: flat-timing-excerpt

FLAT_RUN ?= flat timing of the layout in build/

flat-timing-excerpt: scripts/flat_timing_excerpt.py
	python3 scripts/flat_timing_excerpt.py $(FLAT_DIR)/func_SS/setup.rpt $(FLAT_DIR)/func_FF/hold.rpt \
	  "$(FLAT_RUN)" runs/flat_timing_excerpt.txt

# Clock-tree slew of both levels
# One session for each level, mode and corner, on the final netlist and
# wires, against the SDC's clock-path limit. SLEW_LIMIT replaces that limit
# for a trial.
.PHONY: check-clock-slew

SLEW_DIR      ?= $(BUILD)/clock_slew
SLEW_SESSIONS ?= $(foreach level,$(BANK) $(TOP),$(foreach mode,func shift,$(foreach corner,SS FF,$(level)-$(mode)-$(corner))))
SLEW_LIMIT    ?=

check-clock-slew:
	@mkdir -p $(SLEW_DIR)
	@rm -f $(SLEW_SESSIONS:%=$(SLEW_DIR)/%/summary.line)
	@$(MAKE) --no-print-directory -k -j 4 $(SLEW_SESSIONS:%=clock-slew-%); status=$$?; \
	  for session in $(SLEW_SESSIONS); do \
	    cat $(SLEW_DIR)/$$session/summary.line 2>/dev/null || echo "$$session  no result, see $(SLEW_DIR)/$$session/slew.log"; \
	  done >$(SLEW_DIR)/summary.txt; \
	  cat $(SLEW_DIR)/summary.txt; exit $$status

slew_word = $(word $(2),$(subst -, ,$(1)))
slew_level_dir = $(if $(filter $(TOP),$(1)),$(SHIPPED_TOP_DIR),$(BUILD)/$(1))

clock-slew-%: scripts/check_clock_slew.tcl flow/corners.tcl
	@mkdir -p $(SLEW_DIR)/$*
	@SLEW_LEVEL=$(call slew_word,$*,1) SLEW_MODE=$(call slew_word,$*,2) SLEW_CORNER=$(call slew_word,$*,3) \
	  SLEW_SDC=constraints/$(call slew_word,$*,1).$(call slew_word,$*,2).sdc SLEW_DIR=$(SLEW_DIR)/$* SLEW_LIMIT=$(SLEW_LIMIT) \
	  SLEW_NETLIST=$(call slew_level_dir,$(call slew_word,$*,1))/6_final.v \
	  SLEW_SPEF=$(call slew_level_dir,$(call slew_word,$*,1))/6_final.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(if $(filter $(TOP)-%,$*),BLOCK_LEFS=$(BANK_LEF) BLOCK_LIBS=$(BANK_LIB)) \
	  $(TIMER) -no_init -no_splash -threads 1 -exit scripts/check_clock_slew.tcl >$(SLEW_DIR)/$*/slew.log 2>&1 \
	  || { grep -A 10 -e '^Error' -e '^\[ERROR' $(SLEW_DIR)/$*/slew.log | head -10; exit 1; }

# Further DRC draws
# The sign-off command's deck runs on a sample of each level's windows; each
# seed draws another sample. The coverage report names the windows drawn by
# the level's last whole run and by each seed, and the rules with markers.
DRC_SEEDS  ?= 1 2 3 4
DRC_JOBS   ?= 4
PYTHON_EXE ?= python3
DRC_DIE_soria_bank := 114.48 126.63
DRC_DIE_soria_fh   := 557.28 348.30

drc-seeds-%:
	@for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/$*.toml --only drc --seed $$seed --out $(BUILD)/drc-seed-$*-$$seed -j $(DRC_JOBS) \
	    >$(BUILD)/drc-seed-$*-$$seed.log 2>&1; tail -1 $(BUILD)/drc-seed-$*-$$seed.log; \
	done

drc-coverage-%: scripts/drc_coverage.py
	$(PYTHON_EXE) scripts/drc_coverage.py --die $(DRC_DIE_$*) --out $(BUILD)/drc_coverage_$*.txt \
	  whole=$(BUILD)/signoff/$* $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(BUILD)/drc-seed-$*-$(seed))

# Targets that sign-off does not measure, on the final layouts
.PHONY: check-targets

TARGETS_BANK_DEF ?= $(BUILD)/$(BANK)/6_final.def
TARGETS_TOP_DEF  ?= $(SHIPPED_TOP_DIR)/6_final.def
TARGETS_REPORT   ?= $(BUILD)/$(BANK)/reports/floorplan.rpt
TARGETS_DIR      ?= $(BUILD)/check_targets

check-targets: scripts/check_targets.tcl
	@mkdir -p $(TARGETS_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) BANK_DEF=$(TARGETS_BANK_DEF) TOP_DEF=$(TARGETS_TOP_DEF) BANK_LEF=$(BANK_LEF) \
	  BANK_FLOORPLAN_REPORT=$(TARGETS_REPORT) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl >$(TARGETS_DIR)/check_targets.log 2>&1; \
	  status=$$?; grep -e '^PASS' -e '^FAIL' -e '^SKIP' -e '^check-targets' -e 'Error' $(TARGETS_DIR)/check_targets.log; exit $$status

# Hand-off package
# Collects the built layouts, their views, constraints and flat timing into
# one folder with a manifest, and builds none of them: run it after layout
# and flat-timing. The flat timing must be newer than the top's netlist, so
# that its reports belong to the layout handed off. HANDOFF_BANK_DIR and
# HANDOFF_TOP_DIR name the layout folders handed off (6_final.* and views/),
# for a top built in another folder.
.PHONY: handoff handoff-sdc

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_BANK_DIR ?= $(BANK_DIR)
HANDOFF_TOP_DIR  ?= $(SHIPPED_TOP_DIR)
HANDOFF_REPORTS  := flat setup hold test_pins $(foreach index,0 1 2 3 4 5 6 7,boundary_u_bank$(index))
HANDOFF_FLAT     := summary.txt $(foreach session,$(FLAT_SESSIONS),$(HANDOFF_REPORTS:%=$(session)/%.rpt))

handoff_dir = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_DIR),$(HANDOFF_BANK_DIR))

# Stand-alone SDCs
# Each mode's SDC with its port budgets resolved on the layout handed off, so
# that it needs neither the sign-off helper nor the drivers file.
# HANDOFF_SDC_TOLERANCE replaces the script's bound on the reference pin's
# distance from the mean clock arrival, for a trial.
HANDOFF_SDC_DIR       ?= $(BUILD)/handoff_sdc
HANDOFF_SDC_SESSIONS  := $(foreach level,$(BANK) $(TOP),$(foreach mode,func shift,$(level).$(mode)))
HANDOFF_SDC_TOLERANCE ?=

handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_DIR)
	@rm -f $(HANDOFF_SDC_SESSIONS:%=$(HANDOFF_SDC_DIR)/%.sdc)
	@$(MAKE) --no-print-directory $(HANDOFF_SDC_SESSIONS:%=handoff-sdc-%)

handoff-sdc-%: scripts/handoff_sdc.tcl flow/corners.tcl
	@HANDOFF_LEVEL=$(basename $*) HANDOFF_MODE=$(subst .,,$(suffix $*)) HANDOFF_SDC=constraints/$*.sdc \
	  HANDOFF_NETLIST=$(call handoff_dir,$(basename $*))/6_final.v HANDOFF_SPEF=$(call handoff_dir,$(basename $*))/6_final.spef \
	  HANDOFF_OUT=$(HANDOFF_SDC_DIR)/$*.sdc HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(if $(filter $(TOP).%,$*),BLOCK_LEFS=$(HANDOFF_BANK_DIR)/views/$(BANK).lef BLOCK_LIBS=$(HANDOFF_BANK_DIR)/views/$(BANK)_slow.lib) \
	  $(TIMER) -no_init -no_splash -threads 2 -exit scripts/handoff_sdc.tcl >$(HANDOFF_SDC_DIR)/$*.log 2>&1 \
	  || { grep -A 10 -e '^Error' -e '^\[ERROR' $(HANDOFF_SDC_DIR)/$*.log | head -10; exit 1; }
	@grep '^$(basename $*) ' $(HANDOFF_SDC_DIR)/$*.log

# Files of one level as target:file, for the manifest
handoff_level = finish-$(2):$(1)/$(1).gds finish-$(2):$(1)/$(1).v finish-$(2):$(1)/$(1).spef \
  views-$(2):$(1)/$(1).lef $(foreach corner,slow typical fast,views-$(2):$(1)/$(1)_$(corner).lib) \
  $(foreach mode,func shift,handoff-sdc:$(1)/$(1).$(mode).sdc)

define handoff_copy
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(call handoff_dir,$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(call handoff_dir,$(1))/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(call handoff_dir,$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(call handoff_dir,$(1))/views/$(1).lef $(foreach corner,slow typical fast,$(call handoff_dir,$(1))/views/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp $(foreach mode,func shift,$(HANDOFF_SDC_DIR)/$(1).$(mode).sdc) $(HANDOFF_DIR)/$(1)/
endef

handoff: doc/integration.rst scripts/handoff_manifest.py
	test $(FLAT_DIR)/summary.txt -nt $(HANDOFF_TOP_DIR)/6_final.v || { echo "handoff: $(FLAT_DIR) is older than the top's netlist"; exit 1; }
	$(MAKE) --no-print-directory handoff-sdc
	rm -rf $(HANDOFF_DIR)
	$(call handoff_copy,$(BANK))
	$(call handoff_copy,$(TOP))
	@for file in $(HANDOFF_FLAT); do install -D -m 644 $(FLAT_DIR)/$$file $(HANDOFF_DIR)/flat_timing/$$file || exit 1; done
	cp doc/integration.rst $(HANDOFF_DIR)/
	@python3 scripts/handoff_manifest.py $(HANDOFF_DIR) \
	  $(call handoff_level,$(BANK),bank) $(call handoff_level,$(TOP),top) \
	  $(HANDOFF_FLAT:%=flat-timing:flat_timing/%) source:integration.rst \
	  --note "The Liberty views were written without the port driving cells (SORIA_SDC_VIEWS=1), which the func and shift SDCs set." \
	  --note "The kit has one RC rule set, so each level has one extracted SPEF, which serves SS, TT and FF." \
	  --note "The SDCs were generated from these netlists by scripts/handoff_sdc.tcl, and their reference pins name registers of them."

# Each level timed from the package alone, as chip integration would: its
# netlist and SPEF, the bank's views at the top, and the package's SDC of
# each mode, one corner a session
.PHONY: handoff-timing

HANDOFF_TIMING_DIR      ?= $(BUILD)/handoff_timing
HANDOFF_TIMING_SESSIONS ?= $(foreach level,$(TOP) $(BANK),$(foreach mode,func shift,$(foreach corner,SS FF,$(level)-$(mode)-$(corner))))

handoff-timing:
	@mkdir -p $(HANDOFF_TIMING_DIR)
	@rm -f $(HANDOFF_TIMING_SESSIONS:%=$(HANDOFF_TIMING_DIR)/%/summary.line)
	@$(MAKE) --no-print-directory -k $(HANDOFF_TIMING_SESSIONS:%=handoff-timing-%); status=$$?; \
	  for session in $(HANDOFF_TIMING_SESSIONS); do \
	    cat $(HANDOFF_TIMING_DIR)/$$session/summary.line 2>/dev/null || echo "$$session  no result, see $(HANDOFF_TIMING_DIR)/$$session/timing.log"; \
	  done >$(HANDOFF_TIMING_DIR)/summary.txt; \
	  cat $(HANDOFF_TIMING_DIR)/summary.txt; exit $$status

handoff-timing-%: scripts/handoff_timing.tcl
	@mkdir -p $(HANDOFF_TIMING_DIR)/$*
	@HANDOFF_LEVEL=$(word 1,$(subst -, ,$*)) HANDOFF_MODE=$(word 2,$(subst -, ,$*)) HANDOFF_CORNER=$(word 3,$(subst -, ,$*)) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_OUT=$(HANDOFF_TIMING_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(TIMER) -no_init -no_splash -threads 2 -exit scripts/handoff_timing.tcl >$(HANDOFF_TIMING_DIR)/$*/timing.log 2>&1 \
	  || { grep -A 20 -e '^Error' -e '^\[ERROR' $(HANDOFF_TIMING_DIR)/$*/timing.log | head -20; exit 1; }

# Sign-off
# Both levels from the RTL to GDS and views, the sign-off command on the
# bank and then on the top (which needs the bank's passing run), and the
# project's own checks on the final layouts: flat timing with the boundary
# skew, the test pins' paths in the shift mode, targets, clock slew, insertion, clock power, the power breakdown and
# power check with the window they are taken over, hold-repair cells,
# equivalence, floorplan, spare cells, scan shift on the final netlists, the four-state
# run and the SRAM gate bench. Every step runs, and the summary counts the
# failures. SIGNOFF_FLAGS=--release applies the release bars.
.PHONY: signoff layout

SIGNOFF_DIR   := $(BUILD)/signoff-all
SIGNOFF_FLAGS ?=

layout: finish-bank views-bank finish-top views-top

signoff: layout
	scripts/run_checks.sh $(SIGNOFF_DIR) \
	  signoff-bank   "$(SIGNOFF) run signoff/soria_bank.toml -j 8 $(SIGNOFF_FLAGS)" \
	  signoff-top    "$(SIGNOFF) run signoff/soria_fh.toml -j 8 $(SIGNOFF_FLAGS)" \
	  flat-timing    "$(MAKE) flat-timing" \
	  test-pins      "$(MAKE) test-pin-timing" \
	  check-targets  "$(MAKE) check-targets" \
	  clock-slew     "$(MAKE) check-clock-slew" \
	  insertion      "$(MAKE) check-clock-insertion" \
	  clock-power    "$(MAKE) check-clock-power" \
	  power          "$(MAKE) power-breakdown check-power" \
	  power-window   "$(MAKE) power-window" \
	  sram-gate      "$(MAKE) sram-gate-test sram-gate-test-open" \
	  hold-cells     "$(MAKE) hold-breakdown check-hold-cells" \
	  equiv-top      "$(MAKE) equiv-top-final" \
	  floorplan      "$(MAKE) check-floorplan" \
	  spares         "$(MAKE) check-spares" \
	  scan-bank      "$(MAKE) scan-sim-bank-final" \
	  scan-top       "$(MAKE) scan-sim-top-final" \
	  xcheck         "$(MAKE) xcheck"
