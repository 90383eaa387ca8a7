# =============================================================================
# flow.mk : layout stages from floorplan to GDS and views
# =============================================================================

OPENROAD     ?= openroad
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build

BANK_DIR := $(BUILD)/soria_bank
TOP_DIR  := $(BUILD)/soria_fh

# Bank views for the top, written from the routed bank
BANK_VIEWS := $(BANK_DIR)/views
BANK_LEF   := $(BANK_VIEWS)/soria_bank.lef
BANK_LIB   := $(BANK_VIEWS)/soria_bank_slow.lib

# Bank abstract and slow view from the placed bank, for early trials
BANK_ABSTRACT_LEF := $(BANK_DIR)/soria_bank.lef
BANK_ABSTRACT_LIB := $(BANK_DIR)/soria_bank_slow.lib

flow_sdc = $(firstword $(wildcard constraints/$(1).flow.sdc) constraints/$(1).func.sdc)

# The flow's SDC and the files that it sources
flow_sdcs = $(wildcard constraints/$(1).flow.sdc constraints/$(1).func.sdc constraints/$(1).drivers.sdc)

flow_env = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(call flow_sdc,$(1)) OPENROAD=$(OPENROAD)

# One layout stage: level, stage, script, further inputs, block views
define layout_stage
$(BUILD)/$(1)/$(2).odb: $(3) $(4) flow/common.tcl flow/extract.tcl flow/$(1)/settings.tcl $(call flow_sdcs,$(1)) $(5)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call flow_env,$(1)) BLOCK_LEFS="$(filter %.lef,$(5))" BLOCK_LIBS="$(filter %.lib,$(5))" \
	  $(PNR) -no_init -no_splash -threads 4 -exit $(3) >$(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

$(eval $(call layout_stage,soria_bank,2_floorplan,flow/soria_bank/floorplan.tcl,$(BANK_DIR)/1_synth.v,))
$(eval $(call layout_stage,soria_bank,3_pdn,flow/soria_bank/pdn.tcl,$(BANK_DIR)/2_floorplan.odb,))
$(eval $(call layout_stage,soria_bank,4_scan,flow/scan.tcl,$(BANK_DIR)/3_pdn.odb,))
$(eval $(call layout_stage,soria_bank,5_place,flow/place.tcl,$(BANK_DIR)/4_scan.odb flow/stitch.tcl flow/spares.tcl flow/soria_bank/spares.tcl,))

$(eval $(call layout_stage,soria_bank,6_cts,flow/cts.tcl,$(BANK_DIR)/5_place.odb flow/soria_bank/clock_tree.tcl flow/restitch.tcl flow/corners.tcl,))
$(eval $(call layout_stage,soria_bank,7_route,flow/route.tcl,$(BANK_DIR)/6_cts.odb flow/corners.tcl,))
# Leaf trim on the routed bank, in three rounds: each corner's measurement
# with the views' constraints, then the ECO
# $(1) stage measured, $(2) corner
define leaf_measure
$(BANK_DIR)/reports/leaf_trim_$(1)_$(2).txt: $(BANK_DIR)/$(1).odb flow/soria_bank/leaf_measure.tcl flow/common.tcl \
    flow/corners.tcl flow/extract.tcl flow/soria_bank/settings.tcl constraints/soria_bank.func.sdc
	LEVEL=soria_bank LEVEL_DIR=$(BANK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/soria_bank.func.sdc SORIA_SDC_VIEWS=1 \
	  STAGE=$(1) CORNER=$(2) OPENROAD=$(OPENROAD) $(PNR) -no_init -no_splash -threads 4 -exit flow/soria_bank/leaf_measure.tcl \
	  >$(BANK_DIR)/logs/leaf_measure_$(1)_$(2).log 2>&1 || { tail -40 $(BANK_DIR)/logs/leaf_measure_$(1)_$(2).log; exit 1; }
endef

# $(1) stage read, $(2) stage written
define leaf_trim
$(BANK_DIR)/$(2).odb: $(BANK_DIR)/$(1).odb $(BANK_DIR)/reports/leaf_trim_$(1)_SS.txt $(BANK_DIR)/reports/leaf_trim_$(1)_FF.txt \
    flow/soria_bank/leaf_trim.tcl flow/common.tcl flow/corners.tcl flow/extract.tcl flow/soria_bank/settings.tcl \
    $(call flow_sdc,soria_bank)
	$(call flow_env,soria_bank) STAGE=$(1) OUTPUT=$(2) \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/soria_bank/leaf_trim.tcl >$(BANK_DIR)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BANK_DIR)/logs/$(2).log; exit 1; }
endef

$(foreach stage,7_route 7_trim1 7_trim2,$(foreach corner,SS FF,$(eval $(call leaf_measure,$(stage),$(corner)))))
$(eval $(call leaf_trim,7_route,7_trim1))
$(eval $(call leaf_trim,7_trim1,7_trim2))
$(eval $(call leaf_trim,7_trim2,7_trim))
$(eval $(call layout_stage,soria_bank,8_finish,flow/finish.tcl,$(BANK_DIR)/7_trim.odb flow/corners.tcl,))
$(BANK_DIR)/6_final.def: $(BANK_DIR)/8_finish.odb ;

$(eval $(call layout_stage,soria_fh,2_floorplan,flow/soria_fh/floorplan.tcl,$(TOP_DIR)/1_synth.v,$(BANK_LEF) $(BANK_LIB)))
$(eval $(call layout_stage,soria_fh,3_pdn,flow/soria_fh/pdn.tcl,$(TOP_DIR)/2_floorplan.odb,$(BANK_LEF) $(BANK_LIB)))
$(eval $(call layout_stage,soria_fh,4_scan,flow/scan.tcl,$(TOP_DIR)/3_pdn.odb,$(BANK_LEF) $(BANK_LIB)))
$(eval $(call layout_stage,soria_fh,5_place,flow/place.tcl,$(TOP_DIR)/4_scan.odb flow/stitch.tcl flow/spares.tcl flow/soria_fh/spares.tcl,$(BANK_LEF) $(BANK_LIB)))

# The top's later stages also load the bank's fast view, found beside the slow one
BANK_FAST_LIB := $(BANK_VIEWS)/soria_bank_fast.lib

$(eval $(call layout_stage,soria_fh,6_cts,flow/cts.tcl,$(TOP_DIR)/5_place.odb flow/soria_fh/clock_tree.tcl flow/restitch.tcl flow/corners.tcl tools/hooks/clock_tree.tcl tools/hooks/trunk_routing.tcl $(BANK_FAST_LIB),$(BANK_LEF) $(BANK_LIB)))
$(eval $(call layout_stage,soria_fh,7_route,flow/route.tcl,$(TOP_DIR)/6_cts.odb flow/corners.tcl $(BANK_FAST_LIB),$(BANK_LEF) $(BANK_LIB)))

# Boundary leaf trim on the routed top: each corner's measurement of the
# leaves and gates of the boundary registers, then the ECO
$(TOP_DIR)/reports/boundary_trim_7_route_%.txt: $(TOP_DIR)/7_route.odb flow/soria_fh/boundary_measure.tcl flow/common.tcl \
    flow/corners.tcl flow/extract.tcl flow/soria_fh/settings.tcl $(call flow_sdc,soria_fh) $(BANK_FAST_LIB)
	$(call flow_env,soria_fh) BLOCK_LEFS="$(BANK_LEF)" BLOCK_LIBS="$(BANK_LIB)" STAGE=7_route CORNER=$* \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/soria_fh/boundary_measure.tcl >$(TOP_DIR)/logs/boundary_measure_$*.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/logs/boundary_measure_$*.log; exit 1; }

$(TOP_DIR)/7_leaf.odb: $(TOP_DIR)/7_route.odb $(TOP_DIR)/reports/boundary_trim_7_route_SS.txt $(TOP_DIR)/reports/boundary_trim_7_route_FF.txt \
    flow/soria_fh/boundary_trim.tcl flow/common.tcl flow/corners.tcl flow/extract.tcl flow/soria_fh/settings.tcl \
    $(call flow_sdc,soria_fh) $(BANK_FAST_LIB) $(BANK_LEF) $(BANK_LIB)
	$(call flow_env,soria_fh) BLOCK_LEFS="$(BANK_LEF)" BLOCK_LIBS="$(BANK_LIB)" STAGE=7_route OUTPUT=7_leaf \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/soria_fh/boundary_trim.tcl >$(TOP_DIR)/logs/7_leaf.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/logs/7_leaf.log; exit 1; }

# Bank clock trim on the routed top after the boundary leaf trim: its
# netlist and wires, a flat measurement of each bank's clock driver at SS
# and at FF, then the ECO
TRIM_FROM  := 7_leaf
TRIM_READS := $(TOP_DIR)/$(TRIM_FROM).v $(TOP_DIR)/$(TRIM_FROM).spef $(TOP_DIR)/reports/clock_trim_drivers.txt

$(TRIM_READS) &: $(TOP_DIR)/$(TRIM_FROM).odb flow/clock_trim_prep.tcl flow/common.tcl flow/extract.tcl flow/soria_fh/settings.tcl
	$(call flow_env,soria_fh) BLOCK_LEFS="$(BANK_LEF)" BLOCK_LIBS="$(BANK_LIB)" STAGE=$(TRIM_FROM) \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/clock_trim_prep.tcl >$(TOP_DIR)/logs/clock_trim_prep.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/logs/clock_trim_prep.log; exit 1; }

$(TOP_DIR)/reports/clock_trim_%.txt: $(TRIM_READS) flow/clock_trim_measure.tcl flow/corners.tcl constraints/soria_fh.func.sdc \
    $(BANK_DIR)/6_final.v $(BANK_DIR)/6_final.spef
	CORNER=$* PLATFORM_DIR=$(PLATFORM_DIR) BANK_NETLIST=$(BANK_DIR)/6_final.v BANK_SPEF=$(BANK_DIR)/6_final.spef \
	  TOP_NETLIST=$(TOP_DIR)/$(TRIM_FROM).v TOP_SPEF=$(TOP_DIR)/$(TRIM_FROM).spef TOP_SDC=constraints/soria_fh.func.sdc \
	  DRIVERS=$(TOP_DIR)/reports/clock_trim_drivers.txt OUT=$@.part \
	  $(TIMER) -no_init -no_splash -threads 2 -exit flow/clock_trim_measure.tcl >$(TOP_DIR)/logs/clock_trim_$*.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/logs/clock_trim_$*.log; exit 1; }
	mv $@.part $@

$(TOP_DIR)/7_trim.odb: flow/clock_trim.tcl $(TOP_DIR)/$(TRIM_FROM).odb $(TOP_DIR)/reports/clock_trim_SS.txt $(TOP_DIR)/reports/clock_trim_FF.txt \
    flow/corners.tcl $(BANK_FAST_LIB) flow/common.tcl flow/extract.tcl flow/soria_fh/settings.tcl $(call flow_sdc,soria_fh) $(BANK_LEF) $(BANK_LIB)
	$(call flow_env,soria_fh) BLOCK_LEFS="$(BANK_LEF)" BLOCK_LIBS="$(BANK_LIB)" STAGE=$(TRIM_FROM) \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/clock_trim.tcl >$(TOP_DIR)/logs/7_trim.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/logs/7_trim.log; exit 1; }
$(eval $(call layout_stage,soria_fh,8_finish,flow/finish.tcl,$(TOP_DIR)/7_trim.odb flow/corners.tcl $(BANK_FAST_LIB),$(BANK_LEF) $(BANK_LIB)))
$(TOP_DIR)/6_final.def: $(TOP_DIR)/8_finish.odb ;
$(TOP_DIR)/6_final.gds: $(BANK_DIR)/6_final.gds $(BANK_LEF)

# Bank abstract and slow timing view from the placed bank
$(BANK_ABSTRACT_LEF) $(BANK_ABSTRACT_LIB) &: $(BANK_DIR)/5_place.odb flow/abstract.tcl flow/common.tcl constraints/soria_bank.func.sdc
	LEVEL=soria_bank LEVEL_DIR=$(BANK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/soria_bank.func.sdc SORIA_SDC_VIEWS=1 \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/abstract.tcl >$(BANK_DIR)/logs/abstract.log 2>&1 \
	  || { tail -40 $(BANK_DIR)/logs/abstract.log; exit 1; }

# Pictures, drawn by OpenROAD from the DEF
$(BUILD)/%/reports/place.png: $(BUILD)/%/5_place.odb flow/image.tcl
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(if $(filter soria_fh,$*),$(BANK_LEF))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl >$(BUILD)/$*/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/image.log; exit 1; }

# Merged GDS, the cells kept as instances and the SRAMs as black boxes
KLAYOUT    ?= klayout
KIT_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef
KIT_GDS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def flow/stream.py
	$(KLAYOUT) -zz -r flow/stream.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$< -rd top=$* -rd out_file=$@ \
	  -rd lefs="$(KIT_LEFS) $(if $(filter soria_fh,$*),$(BANK_LEF))" \
	  -rd gds="$(KIT_GDS) $(if $(filter soria_fh,$*),$(BANK_DIR)/6_final.gds)" \
	  -rd allow_empty='fakeram_.*' >$(BUILD)/$*/logs/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/6_gds.log; exit 1; }

$(BUILD)/%/reports/final.png: $(BUILD)/%/6_final.def flow/image.tcl
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_STAGE=6_final \
	  BLOCK_LEFS="$(if $(filter soria_fh,$*),$(BANK_LEF))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl >$(BUILD)/$*/logs/final_image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/final_image.log; exit 1; }

# Small picture of a final layout for the README, kept in runs/
PICTURE_WIDTH ?= 1200

runs/%_final_small.png: $(BUILD)/%/6_final.def flow/image.tcl
	@mkdir -p $(BUILD)/$*/logs
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_STAGE=6_final \
	  IMAGE_WIDTH=$(PICTURE_WIDTH) IMAGE_FILE=$@ BLOCK_LEFS="$(if $(filter soria_fh,$*),$(BANK_LEF))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl >$(BUILD)/$*/logs/small_image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/small_image.log; exit 1; }

# Bank views for the top, one corner a session, from constraints without the
# port drivers
define bank_view
$(BANK_VIEWS)/soria_bank_$(2).lib $(3) &: $(BANK_DIR)/8_finish.odb flow/views.tcl flow/corners.tcl flow/common.tcl flow/extract.tcl constraints/soria_bank.func.sdc
	@mkdir -p $(BANK_VIEWS)
	LEVEL=soria_bank LEVEL_DIR=$(BANK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/soria_bank.func.sdc SORIA_SDC_VIEWS=1 CORNER=$(1) OPENROAD=$(OPENROAD) \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/views.tcl >$(BANK_DIR)/logs/views_$(2).log 2>&1 \
	  || { tail -40 $(BANK_DIR)/logs/views_$(2).log; exit 1; }
endef

$(eval $(call bank_view,SS,slow,$(BANK_LEF)))
$(eval $(call bank_view,TT,typical,))
$(eval $(call bank_view,FF,fast,))

# Top views for chip integration, written alike with the banks' views loaded
TOP_VIEWS := $(TOP_DIR)/views

define top_view
$(TOP_VIEWS)/soria_fh_$(2).lib $(3) &: $(TOP_DIR)/8_finish.odb flow/views.tcl flow/corners.tcl flow/common.tcl flow/extract.tcl constraints/soria_fh.func.sdc $(BANK_LEF) $(BANK_LIB)
	@mkdir -p $(TOP_VIEWS)
	LEVEL=soria_fh LEVEL_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/soria_fh.func.sdc SORIA_SDC_VIEWS=1 CORNER=$(1) OPENROAD=$(OPENROAD) \
	  BLOCK_LEFS="$(BANK_LEF)" BLOCK_LIBS="$(BANK_LIB)" \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/views.tcl >$(TOP_DIR)/logs/views_$(2).log 2>&1 \
	  || { tail -40 $(TOP_DIR)/logs/views_$(2).log; exit 1; }
endef

$(eval $(call top_view,SS,slow,$(TOP_VIEWS)/soria_fh.lef))
$(eval $(call top_view,TT,typical,))
$(eval $(call top_view,FF,fast,))

.PHONY: floorplan-bank pdn-bank scan-bank place-bank abstract-bank
.PHONY: cts-bank route-bank trim-bank finish-bank views-bank
.PHONY: floorplan-top pdn-top scan-top place-top place
.PHONY: cts-top route-top leaf-top trim-top finish-top views-top

floorplan-bank: $(BANK_DIR)/2_floorplan.odb
pdn-bank:       $(BANK_DIR)/3_pdn.odb
scan-bank:      $(BANK_DIR)/4_scan.odb
place-bank:     $(BANK_DIR)/5_place.odb $(BANK_DIR)/reports/place.png
abstract-bank:  $(BANK_ABSTRACT_LEF) $(BANK_ABSTRACT_LIB)
cts-bank:       $(BANK_DIR)/6_cts.odb
route-bank:     $(BANK_DIR)/7_route.odb
trim-bank:      $(BANK_DIR)/7_trim.odb
finish-bank:    $(BANK_DIR)/6_final.gds $(BANK_DIR)/reports/final.png
views-bank:     $(BANK_VIEWS)/soria_bank.lef $(foreach corner,slow typical fast,$(BANK_VIEWS)/soria_bank_$(corner).lib)

floorplan-top:  $(TOP_DIR)/2_floorplan.odb
pdn-top:        $(TOP_DIR)/3_pdn.odb
scan-top:       $(TOP_DIR)/4_scan.odb
place-top:      $(TOP_DIR)/5_place.odb $(TOP_DIR)/reports/place.png
cts-top:        $(TOP_DIR)/6_cts.odb
route-top:      $(TOP_DIR)/7_route.odb
leaf-top:       $(TOP_DIR)/7_leaf.odb
trim-top:       $(TOP_DIR)/7_trim.odb
finish-top:     $(TOP_DIR)/6_final.gds $(TOP_DIR)/reports/final.png
views-top:      $(TOP_VIEWS)/soria_fh.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/soria_fh_$(corner).lib)

place: place-bank place-top

.PHONY: picture

picture: runs/soria_fh_final_small.png runs/soria_bank_final_small.png

runs/soria_bank_final_small.png: PICTURE_WIDTH = 600

# Placed-design gate: constraints that match nothing, timing set-up, macros, supplies
.PHONY: check-place-bank check-place-top

check-place-bank: $(BANK_DIR)/5_place.odb flow/check_place.tcl
	$(call flow_env,soria_bank) $(PNR) -no_init -no_splash -threads 4 -exit flow/check_place.tcl

check-place-top: $(TOP_DIR)/5_place.odb flow/check_place.tcl
	$(call flow_env,soria_fh) BLOCK_LEFS="$(BANK_LEF)" BLOCK_LIBS="$(BANK_LIB)" \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/check_place.tcl
