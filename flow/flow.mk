# =============================================================================
# flow.mk : layout stages from floorplan to detailed placement
# =============================================================================

OPENROAD     ?= openroad
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build

BANK_DIR := $(BUILD)/soria_bank
TOP_DIR  := $(BUILD)/soria_fh

# Bank views for the top
BANK_LEF := $(BANK_DIR)/soria_bank.lef
BANK_LIB := $(BANK_DIR)/soria_bank_slow.lib

flow_sdc = $(firstword $(wildcard constraints/$(1).flow.sdc) constraints/$(1).func.sdc)

flow_env = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(call flow_sdc,$(1))

# One layout stage: level, stage, script, further inputs, block views
define layout_stage
$(BUILD)/$(1)/$(2).odb: $(3) $(4) flow/common.tcl flow/$(1)/settings.tcl $(call flow_sdc,$(1)) $(5)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call flow_env,$(1)) BLOCK_LEFS="$(filter %.lef,$(5))" BLOCK_LIBS="$(filter %.lib,$(5))" \
	  $(PNR) -no_init -no_splash -threads 4 -exit $(3) >$(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

$(eval $(call layout_stage,soria_bank,2_floorplan,flow/soria_bank/floorplan.tcl,$(BANK_DIR)/1_synth.v,))
$(eval $(call layout_stage,soria_bank,3_pdn,flow/soria_bank/pdn.tcl,$(BANK_DIR)/2_floorplan.odb,))
$(eval $(call layout_stage,soria_bank,4_scan,flow/scan.tcl,$(BANK_DIR)/3_pdn.odb,))
$(eval $(call layout_stage,soria_bank,5_place,flow/place.tcl,$(BANK_DIR)/4_scan.odb flow/stitch.tcl,))

$(eval $(call layout_stage,soria_fh,2_floorplan,flow/soria_fh/floorplan.tcl,$(TOP_DIR)/1_synth.v,$(BANK_LEF) $(BANK_LIB)))
$(eval $(call layout_stage,soria_fh,3_pdn,flow/soria_fh/pdn.tcl,$(TOP_DIR)/2_floorplan.odb,$(BANK_LEF) $(BANK_LIB)))
$(eval $(call layout_stage,soria_fh,4_scan,flow/scan.tcl,$(TOP_DIR)/3_pdn.odb,$(BANK_LEF) $(BANK_LIB)))
$(eval $(call layout_stage,soria_fh,5_place,flow/place.tcl,$(TOP_DIR)/4_scan.odb flow/stitch.tcl,$(BANK_LEF) $(BANK_LIB)))

# Bank abstract and slow timing view from the placed bank
$(BANK_LEF) $(BANK_LIB) &: $(BANK_DIR)/5_place.odb flow/abstract.tcl flow/common.tcl constraints/soria_bank.func.sdc
	LEVEL=soria_bank LEVEL_DIR=$(BANK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/soria_bank.func.sdc SORIA_SDC_VIEWS=1 \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/abstract.tcl >$(BANK_DIR)/logs/abstract.log 2>&1 \
	  || { tail -40 $(BANK_DIR)/logs/abstract.log; exit 1; }

# Pictures, drawn by OpenROAD from the DEF
$(BUILD)/%/reports/place.png: $(BUILD)/%/5_place.odb flow/image.tcl
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(if $(filter soria_fh,$*),$(BANK_LEF))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl >$(BUILD)/$*/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/image.log; exit 1; }

.PHONY: floorplan-bank pdn-bank scan-bank place-bank abstract-bank
.PHONY: floorplan-top pdn-top scan-top place-top place

floorplan-bank: $(BANK_DIR)/2_floorplan.odb
pdn-bank:       $(BANK_DIR)/3_pdn.odb
scan-bank:      $(BANK_DIR)/4_scan.odb
place-bank:     $(BANK_DIR)/5_place.odb $(BANK_DIR)/reports/place.png
abstract-bank:  $(BANK_LEF) $(BANK_LIB)

floorplan-top:  $(TOP_DIR)/2_floorplan.odb
pdn-top:        $(TOP_DIR)/3_pdn.odb
scan-top:       $(TOP_DIR)/4_scan.odb
place-top:      $(TOP_DIR)/5_place.odb $(TOP_DIR)/reports/place.png

place: place-bank place-top

# Placed-design gate: constraints that match nothing, timing set-up, macros, supplies
.PHONY: check-place-bank check-place-top

check-place-bank: $(BANK_DIR)/5_place.odb flow/check_place.tcl
	$(call flow_env,soria_bank) $(PNR) -no_init -no_splash -threads 4 -exit flow/check_place.tcl

check-place-top: $(TOP_DIR)/5_place.odb flow/check_place.tcl
	$(call flow_env,soria_fh) BLOCK_LEFS="$(BANK_LEF)" BLOCK_LIBS="$(BANK_LIB)" \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/check_place.tcl
