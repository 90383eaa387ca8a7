# =============================================================================
# scan_sim.mk : poppy scan shift runs on the placed and final netlists
# =============================================================================

.PHONY: scan-sim-bank scan-sim-top

SCAN_DIR ?= $(BUILD)/scan

# Cell models
# Yosys writes every cell of the kit's slow Liberty, in each threshold
# flavour, as a model of its function. The clock gate is a state table that
# it leaves out, so that cell's model comes from model/.
scan_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(scan_lib_dir)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib))

SCAN_MODELS := $(SCAN_DIR)/cells.v model/ICGx1_ASAP7_75t_R.sv model/fakeram_256x128.sv
SCAN_BENCH  := tests/scan/scan_shift_pkg.sv tests/scan/scan_shifter.sv

$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/cells.log \
	  -p '$(foreach library,$^,read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@'

# Netlists of the placed databases
$(SCAN_DIR)/%/5_place.v: $(BUILD)/%/5_place.odb tools/equiv/write_netlist.tcl
	mkdir -p $(@D)
	EQUIV_ODB=$< EQUIV_NETLIST=$@ \
	  $(PNR) -no_init -no_splash -threads 4 -exit tools/equiv/write_netlist.tcl >$(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }

# Shift runs
# The top runs with every bank's placed netlist in place of its black box,
# so the bank chains are shifted through the top's ports as well.
scan_run = $(SIM) sim --threads 4 --seed 1 --top $(1) $(2) >$(3) 2>&1; \
  status=$$?; grep -h "scan shift" $(3) || tail -20 $(3); exit $$status

scan-sim-bank: $(SCAN_DIR)/soria_bank/5_place.v $(SCAN_DIR)/cells.v
	$(call scan_run,soria_bank_scan_tb, \
	  $(SCAN_BENCH) tests/scan/soria_bank_scan_tb.sv $< $(SCAN_MODELS) \
	  +chains=$(BUILD)/soria_bank/reports/scan_chains.txt, \
	  $(SCAN_DIR)/soria_bank/scan_sim.log)

scan-sim-top: $(SCAN_DIR)/soria_fh/5_place.v $(SCAN_DIR)/soria_bank/5_place.v $(SCAN_DIR)/cells.v
	$(call scan_run,soria_fh_scan_tb, \
	  $(SCAN_BENCH) tests/scan/soria_fh_scan_tb.sv $< $(SCAN_DIR)/soria_bank/5_place.v $(SCAN_MODELS) \
	  +chains=$(BUILD)/soria_fh/reports/scan_chains.txt \
	  +bank_chains=$(BUILD)/soria_bank/reports/scan_chains.txt, \
	  $(SCAN_DIR)/soria_fh/scan_sim.log)

# Shift runs on the final netlists
# The clock stage reorders the chains by clock arrival, so these runs take
# the final chain lists. The final netlists lose their fill and tap cells,
# which have no pins, and the clock gates of every size share the model of
# the x1 cell, renamed.
.PHONY: scan-sim-bank-final scan-sim-top-final

SCAN_GATES := $(filter-out ICGx1_ASAP7_75t_R,$(foreach size,1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC,$(foreach vt,R L SL,ICGx$(size)_ASAP7_75t_$(vt))))
SCAN_FINAL_MODELS := $(SCAN_MODELS) $(SCAN_GATES:%=$(SCAN_DIR)/gates/%.sv)

$(SCAN_DIR)/gates/%.sv: model/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_R/$*/g' $< >$@

$(SCAN_DIR)/%/6_final.v: $(BUILD)/%/6_final.v
	mkdir -p $(@D)
	grep -v -E '^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $< >$@

scan-sim-bank-final: $(SCAN_DIR)/soria_bank/6_final.v $(SCAN_FINAL_MODELS)
	$(call scan_run,soria_bank_scan_tb, \
	  $(SCAN_BENCH) tests/scan/soria_bank_scan_tb.sv $< $(SCAN_FINAL_MODELS) \
	  +chains=$(BUILD)/soria_bank/reports/scan_chains_final.txt, \
	  $(SCAN_DIR)/soria_bank/scan_sim_final.log)

scan-sim-top-final: $(SCAN_DIR)/soria_fh/6_final.v $(SCAN_DIR)/soria_bank/6_final.v $(SCAN_FINAL_MODELS)
	$(call scan_run,soria_fh_scan_tb, \
	  $(SCAN_BENCH) tests/scan/soria_fh_scan_tb.sv $< $(SCAN_DIR)/soria_bank/6_final.v $(SCAN_FINAL_MODELS) \
	  +chains=$(BUILD)/soria_fh/reports/scan_chains_final.txt \
	  +bank_chains=$(BUILD)/soria_bank/reports/scan_chains_final.txt, \
	  $(SCAN_DIR)/soria_fh/scan_sim_final.log)
