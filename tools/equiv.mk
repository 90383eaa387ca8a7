# =============================================================================
# equiv.mk : eqcheck of the netlists against the RTL
# =============================================================================

.PHONY: equiv equiv-bank-synth equiv-bank-place equiv-top-synth equiv-top-place equiv-top-final

# eqcheck refuses a path through a symbolic link, so it runs in the real
# folder behind build/, with its inputs one folder below.
equiv_build   := $(shell readlink -m $(BUILD))
EQUIV_DIR     ?= $(equiv_build)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1200

# Slow corner libraries
# Every flavour that repair may place. The first file sets the units, so the
# macro comes last.
equiv_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS_soria_fh := $(foreach vt,LVT RVT SLVT,$(addprefix $(equiv_lib_dir)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib))
EQUIV_LIBS_soria_bank := $(EQUIV_LIBS_soria_fh) $(equiv_lib_dir)/fakeram_256x128.lib

# RTL in the order that synthesis reads it
equiv_packages := rtl/common/soria_pkg.sv rtl/common/soria_hash_pkg.sv
EQUIV_RTL_soria_bank := $(equiv_packages) \
  $(filter-out $(equiv_packages),$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/bank/*.sv))
EQUIV_RTL_soria_fh := $(EQUIV_RTL_soria_bank) $(sort $(wildcard rtl/top/*.sv))

# Reference options
EQUIV_REF_soria_bank :=
EQUIV_REF_soria_fh   := --blackbox soria_bank

# Netlists under test
EQUIV_BANK_SYNTH_NETLIST ?= $(BUILD)/soria_bank/1_synth.v
EQUIV_BANK_PLACE_NETLIST ?= $(EQUIV_DIR)/equiv-bank-place/5_place.v
EQUIV_TOP_SYNTH_NETLIST  ?= $(BUILD)/soria_fh/1_synth.v
EQUIV_TOP_PLACE_NETLIST  ?= $(EQUIV_DIR)/equiv-top-place/5_place.v
EQUIV_TOP_FINAL_NETLIST  ?= $(EQUIV_DIR)/equiv-top-final/6_final.v

# Placed netlist: target, level
define equiv_placed
$(EQUIV_DIR)/$(1)/5_place.v: $(BUILD)/$(2)/5_place.odb tools/equiv/write_netlist.tcl
	mkdir -p $$(@D)
	EQUIV_ODB=$$< EQUIV_NETLIST=$$@ \
	  $(PNR) -no_init -no_splash -threads $(EQUIV_THREADS) -exit tools/equiv/write_netlist.tcl >$$(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $$(@D)/write_netlist.log; exit 1; }
endef

$(eval $(call equiv_placed,equiv-bank-place,soria_bank))
$(eval $(call equiv_placed,equiv-top-place,soria_fh))

# Final netlist without its fill and tap cells
# They have no pins and no timing view, and make up 2,158,073 of the top's
# 2,208,017 instances. Only instances with an empty pin list are dropped.
$(EQUIV_DIR)/equiv-top-final/6_final.v: $(BUILD)/soria_fh/6_final.v
	mkdir -p $(@D)
	grep -v -E '^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $< >$@

# Job file values
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_yaml_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))

# Registers proved by name
# A job that names a list here brings each listed register out on an output
# of both copies, and fails unless the report shows it compared.
EQUIV_OBSERVE_equiv-top-final := tools/equiv/soria_fh.observe

# One check: target, level, netlist
# The reference is the RTL with the scan outputs taken off, since the chains
# are stitched after synthesis; the copy of the netlist loses them too.
define equiv_check
$(1): $(3) $(BUILD)/$(2)/1_synth.v tools/equiv/$(2).yaml.in tools/equiv/remove_port.tcl $(EQUIV_RTL_$(2)) \
  $(if $(EQUIV_OBSERVE_$(1)),$(EQUIV_OBSERVE_$(1)) tools/equiv/observe.tcl tools/equiv/check_observed.tcl)
	rm -rf $(EQUIV_DIR)/$(1)/in
	mkdir -p $(EQUIV_DIR)/$(1)/in

	$(SYNTH) ref --top $(2) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS_$(2))) $(EQUIV_REF_$(2)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v \
	  $(EQUIV_RTL_$(2)) >$(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }

	tclsh tools/equiv/remove_port.tcl $(2) $(3) $(EQUIV_DIR)/$(1)/in/netlist.v scan_out
	cp -r $(BUILD)/$(2)/1_synth.hints $(EQUIV_DIR)/$(1)/in/hints
	$(if $(EQUIV_OBSERVE_$(1)),tclsh tools/equiv/observe.tcl reference $(2) $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_OBSERVE_$(1)))
	$(if $(EQUIV_OBSERVE_$(1)),tclsh tools/equiv/observe.tcl netlist $(2) $(EQUIV_DIR)/$(1)/in/netlist.v $(EQUIV_DIR)/$(1)/in/netlist.v $(EQUIV_OBSERVE_$(1)))

	@{ echo "# Generated from tools/equiv/$(2).yaml.in by tools/equiv.mk"; \
	  sed -e "s|@LIBERTY_FILES@|$(call equiv_yaml_list,$(EQUIV_LIBS_$(2)))|" \
	      -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	      -e "s|@WALL_S@|$(EQUIV_WALL_S)|" tools/equiv/$(2).yaml.in; } >$(EQUIV_DIR)/$(1)/job.yaml

	cd $(EQUIV_DIR)/$(1) && $(EQUIV) --config job.yaml >equiv.out 2>&1; \
	  status=$$$$?; grep -h -o 'Verdict: .*' $(EQUIV_DIR)/$(1)/equiv.out; exit $$$$status
	$(if $(EQUIV_OBSERVE_$(1)),tclsh tools/equiv/check_observed.tcl $(EQUIV_DIR)/$(1) $(2) $(EQUIV_OBSERVE_$(1)))
endef

$(eval $(call equiv_check,equiv-bank-synth,soria_bank,$(EQUIV_BANK_SYNTH_NETLIST)))
$(eval $(call equiv_check,equiv-bank-place,soria_bank,$(EQUIV_BANK_PLACE_NETLIST)))
$(eval $(call equiv_check,equiv-top-synth,soria_fh,$(EQUIV_TOP_SYNTH_NETLIST)))
$(eval $(call equiv_check,equiv-top-place,soria_fh,$(EQUIV_TOP_PLACE_NETLIST)))
$(eval $(call equiv_check,equiv-top-final,soria_fh,$(EQUIV_TOP_FINAL_NETLIST)))

equiv: equiv-bank-synth equiv-bank-place equiv-top-synth equiv-top-place equiv-top-final
