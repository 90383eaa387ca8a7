# =============================================================================
# eco1.mk : LANE_STALLED ECO on the released top, release 1.1
# =============================================================================

# The released top's routed database is the start. Its RTL, bench and model
# change only in a patched copy, which the sign-off configuration of the ECO
# reads, and from which the reference netlist for equivalence is synthesized.
ECO_DIR    := $(BUILD)/soria_fh_eco1
ECO_SOURCE := $(BUILD)/eco1_source
ECO_PATCH  := eco/lane_stalled.patch
ECO_START  := $(TOP_DIR)/8_finish.odb

ECO_BANK_VIEWS := $(BANK_LEF) $(BANK_LIB)

eco_env = LEVEL=soria_fh LEVEL_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(call flow_sdc,soria_fh) \
  OPENROAD=$(OPENROAD) ECO_START=$(ECO_START) BLOCK_LEFS="$(BANK_LEF)" BLOCK_LIBS="$(BANK_LIB)"

# Patched copy of the RTL, bench, model and synthesis inputs
# design.json of the copy names the copy's files; everything else in it is
# the release's.
ECO_COPIED := $(shell find rtl tb model constraints -type f) design.json tools/synth.tcl

$(ECO_SOURCE)/design.json: $(ECO_PATCH) $(ECO_COPIED)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch <$(ECO_PATCH)
	sed -i -E 's#"((rtl|tb|model)/[^"]*)"#"$(ECO_SOURCE)/\1"#' $(ECO_SOURCE)/design.json
	test $$(grep -c '"$(ECO_SOURCE)/' $(ECO_SOURCE)/design.json) -gt 20

.PHONY: eco-source eco-bench-on-release
eco-source: $(ECO_SOURCE)/design.json

# The ECO's bench on the release's RTL
# The copy keeps the patched bench and model and takes the release's RTL
# back. The bench must fail there, since it checks LANE_STALLED exactly.
ECO_RELEASE_RTL := $(BUILD)/eco1_release_rtl

eco-bench-on-release: $(ECO_SOURCE)/design.json
	rm -rf $(ECO_RELEASE_RTL)
	cp -r $(ECO_SOURCE) $(ECO_RELEASE_RTL)
	rm -rf $(ECO_RELEASE_RTL)/rtl
	cp -r rtl $(ECO_RELEASE_RTL)/rtl
	sed -i 's#"$(ECO_SOURCE)/#"$(ECO_RELEASE_RTL)/#' $(ECO_RELEASE_RTL)/design.json
	$(SIGNOFF) run signoff/soria_fh_eco1.toml -D eco_source=$(ECO_RELEASE_RTL) --only bench \
	  --out $(BUILD)/eco1_bench_on_release -j 8 >$(BUILD)/eco1_bench_on_release.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) +bench|^ +fail' $(BUILD)/eco1_bench_on_release.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  bench' $(BUILD)/eco1_bench_on_release.log; then \
	    echo "eco-bench-on-release: the bench fails on the release's RTL, as it must"; \
	  else echo "eco-bench-on-release: the bench did not fail on the release's RTL"; exit 1; fi

# Patched RTL synthesized as the release was (tools/eco.mk)
ECO_SYNTH := $(ECO_SOURCE)/build/soria_fh/1_synth.v

# One ECO stage: stage, script, further inputs
define eco_stage
$(ECO_DIR)/$(1).odb: $(2) $(3) flow/eco1/common.tcl flow/common.tcl flow/corners.tcl flow/extract.tcl flow/soria_fh/settings.tcl \
    $(call flow_sdc,soria_fh) $(ECO_BANK_VIEWS) $(BANK_FAST_LIB)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(eco_env) $(PNR) -no_init -no_splash -threads 4 -exit $(2) >$(ECO_DIR)/logs/$(1).log 2>&1 \
	  || { tail -40 $(ECO_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,1_edit,flow/eco1/edit.tcl,$(ECO_START)))
$(eval $(call eco_stage,2_repair,flow/eco1/repair.tcl,$(ECO_DIR)/1_edit.odb))
$(eval $(call eco_stage,8_finish,flow/eco1/finish.tcl,$(ECO_DIR)/2_repair.odb))
$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(ECO_DIR)/reports/scan_chains.txt: $(ECO_DIR)/8_finish.odb ;

# Merged GDS of the ECO top, as for the released top
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/stream.py $(BANK_DIR)/6_final.gds $(BANK_LEF)
	$(KLAYOUT) -zz -r flow/stream.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$< -rd top=soria_fh -rd out_file=$@ \
	  -rd lefs="$(KIT_LEFS) $(BANK_LEF)" -rd gds="$(KIT_GDS) $(BANK_DIR)/6_final.gds" \
	  -rd allow_empty='fakeram_.*' >$(ECO_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }

# Views of the ECO top, one corner a session
define eco_view
$(ECO_DIR)/views/soria_fh_$(2).lib $(3) &: $(ECO_DIR)/8_finish.odb flow/views.tcl flow/corners.tcl flow/common.tcl flow/extract.tcl constraints/soria_fh.func.sdc $(ECO_BANK_VIEWS)
	@mkdir -p $(ECO_DIR)/views
	LEVEL=soria_fh LEVEL_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/soria_fh.func.sdc SORIA_SDC_VIEWS=1 CORNER=$(1) OPENROAD=$(OPENROAD) \
	  BLOCK_LEFS="$(BANK_LEF)" BLOCK_LIBS="$(BANK_LIB)" \
	  $(PNR) -no_init -no_splash -threads 4 -exit flow/views.tcl >$(ECO_DIR)/logs/views_$(2).log 2>&1 \
	  || { tail -40 $(ECO_DIR)/logs/views_$(2).log; exit 1; }
endef

$(eval $(call eco_view,SS,slow,$(ECO_DIR)/views/soria_fh.lef))
$(eval $(call eco_view,TT,typical,))
$(eval $(call eco_view,FF,fast,))

# Pictures: the whole top and the changed area
$(ECO_DIR)/reports/final.png: $(ECO_DIR)/6_final.def flow/image.tcl
	LEVEL=soria_fh LEVEL_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_STAGE=6_final BLOCK_LEFS="$(BANK_LEF)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl >$(ECO_DIR)/logs/final_image.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/final_image.log; exit 1; }

# Picture of the changed area for runs/: the new cells in red on the GDS
$(ECO_DIR)/reports/eco1_cells.txt: $(ECO_DIR)/6_final.def flow/eco1/cells.tcl
	LEVEL_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(BANK_LEF)" BOXES_FILE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco1/cells.tcl >$(ECO_DIR)/logs/eco1_cells.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco1_cells.log; exit 1; }

runs/soria_fh_eco1_change.png: $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/eco1_cells.txt flow/eco1/picture.py
	$(KLAYOUT) -zz -r flow/eco1/picture.py -rd gds=$(ECO_DIR)/6_final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd boxes_file=$(ECO_DIR)/reports/eco1_cells.txt -rd out_file=$@ >$(ECO_DIR)/logs/eco1_picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco1_picture.log; exit 1; }

.PHONY: eco-edit eco-repair eco-finish eco-views eco eco-picture
eco-edit:   $(ECO_DIR)/1_edit.odb
eco-repair: $(ECO_DIR)/2_repair.odb
eco-finish: $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/final.png
eco-views:  $(ECO_DIR)/views/soria_fh.lef $(foreach corner,slow typical fast,$(ECO_DIR)/views/soria_fh_$(corner).lib)
eco:        eco-source $(ECO_SYNTH) eco-finish eco-views
eco-picture: runs/soria_fh_eco1_change.png
