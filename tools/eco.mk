# =============================================================================
# eco.mk : gatesyn, eqcheck and poppy runs of the LANE_STALLED ECO
# =============================================================================

.PHONY: equiv-top-eco-synth equiv-top-eco scan-sim-top-eco xcheck-eco

# Patched RTL synthesized by the release's script, in the copy
$(ECO_SYNTH): $(ECO_SOURCE)/design.json
	mkdir -p $(@D)
	cd $(ECO_SOURCE) && FLOW_HOME=$(FLOW_HOME) $(SYNTH) tools/synth.tcl soria_fh >build/soria_fh/1_synth.log 2>&1
	grep -h FLOW-040 $(@D)/1_synth.log

# Final ECO netlist against the patched RTL, in two proofs
# The synthesis hints lead from the patched RTL to the patched copy's own
# netlist, not to the ECO's, which descends from the release's netlist; with
# either hint set a direct proof found no relation between the registers. So
# the patched netlist is first proved equal to the patched RTL with its hints,
# and the ECO netlist is then proved equal to the patched netlist without
# hints. Both bring out the 44 hash registers by name.
ECO_EQUIV_SYNTH_DIR := $(EQUIV_DIR)/equiv-top-eco-synth
ECO_EQUIV_DIR       := $(EQUIV_DIR)/equiv-top-eco
ECO_EQUIV_RTL       := $(addprefix $(ECO_SOURCE)/,$(EQUIV_RTL_soria_fh))
ECO_EQUIV_INPUTS    := tools/equiv/soria_fh.yaml.in tools/equiv/remove_port.tcl tools/equiv/soria_fh.observe \
  tools/equiv/observe.tcl tools/equiv/check_observed.tcl

# Job file of one proof: folder, with or without hints
define eco_equiv_run
	@{ echo "# Generated from tools/equiv/soria_fh.yaml.in by tools/eco.mk"; \
	  sed -e "s|@LIBERTY_FILES@|$(call equiv_yaml_list,$(EQUIV_LIBS_soria_fh))|" \
	      -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	      -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $(if $(2),,-e "/^hints:/d") tools/equiv/soria_fh.yaml.in; } >$(1)/job.yaml
	cd $(1) && $(EQUIV) --config job.yaml >equiv.out 2>&1; \
	  status=$$?; grep -h -o 'Verdict: .*' $(1)/equiv.out; exit $$status
	tclsh tools/equiv/check_observed.tcl $(1) soria_fh tools/equiv/soria_fh.observe
endef

equiv-top-eco-synth: $(ECO_SYNTH) $(ECO_EQUIV_INPUTS)
	rm -rf $(ECO_EQUIV_SYNTH_DIR)
	mkdir -p $(ECO_EQUIV_SYNTH_DIR)/in
	$(SYNTH) ref --top soria_fh --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS_soria_fh)) $(EQUIV_REF_soria_fh) \
	  --remove-port scan_out --findings $(ECO_EQUIV_SYNTH_DIR)/in/ref.findings -o $(ECO_EQUIV_SYNTH_DIR)/in/ref.v \
	  $(ECO_EQUIV_RTL) >$(ECO_EQUIV_SYNTH_DIR)/ref.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_SYNTH_DIR)/ref.log; exit 1; }
	tclsh tools/equiv/remove_port.tcl soria_fh $(ECO_SYNTH) $(ECO_EQUIV_SYNTH_DIR)/in/netlist.v scan_out
	cp -r $(ECO_SOURCE)/build/soria_fh/1_synth.hints $(ECO_EQUIV_SYNTH_DIR)/in/hints
	tclsh tools/equiv/observe.tcl reference soria_fh $(ECO_EQUIV_SYNTH_DIR)/in/ref.v $(ECO_EQUIV_SYNTH_DIR)/in/ref.v tools/equiv/soria_fh.observe
	tclsh tools/equiv/observe.tcl netlist soria_fh $(ECO_EQUIV_SYNTH_DIR)/in/netlist.v $(ECO_EQUIV_SYNTH_DIR)/in/netlist.v tools/equiv/soria_fh.observe
	$(call eco_equiv_run,$(ECO_EQUIV_SYNTH_DIR),hints)

equiv-top-eco: equiv-top-eco-synth $(ECO_DIR)/6_final.v
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	cp $(ECO_EQUIV_SYNTH_DIR)/in/netlist.v $(ECO_EQUIV_DIR)/in/ref.v
	cp $(ECO_EQUIV_SYNTH_DIR)/in/ref.v.boxes $(ECO_EQUIV_DIR)/in/ref.v.boxes
	grep -v -E '^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $(ECO_DIR)/6_final.v >$(ECO_EQUIV_DIR)/6_final.v
	tclsh tools/equiv/remove_port.tcl soria_fh $(ECO_EQUIV_DIR)/6_final.v $(ECO_EQUIV_DIR)/in/netlist.v scan_out
	tclsh tools/equiv/observe.tcl netlist soria_fh $(ECO_EQUIV_DIR)/in/netlist.v $(ECO_EQUIV_DIR)/in/netlist.v tools/equiv/soria_fh.observe
	$(call eco_equiv_run,$(ECO_EQUIV_DIR),)

# Scan shift of the ECO top through every chain, the changed ones included,
# with the chains as the ECO's finish stage walked them. The final netlist
# loses its fill and tap cells, which have no pins.
$(SCAN_DIR)/soria_fh_eco1/6_final.v: $(ECO_DIR)/6_final.v
	mkdir -p $(@D)
	grep -v -E '^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $< >$@

# The tree stage sized every clock gate of the top up to x4, the same
# function as the x1 cell whose model the placed netlist uses.
$(SCAN_DIR)/soria_fh_eco1/ICGx4_ASAP7_75t_R.sv: model/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_R/ICGx4_ASAP7_75t_R/g' $< >$@

scan-sim-top-eco: $(SCAN_DIR)/soria_fh_eco1/6_final.v $(SCAN_DIR)/soria_bank/5_place.v $(SCAN_DIR)/cells.v \
    $(SCAN_DIR)/soria_fh_eco1/ICGx4_ASAP7_75t_R.sv
	$(call scan_run,soria_fh_scan_tb, \
	  $(SCAN_BENCH) tests/scan/soria_fh_scan_tb.sv $< $(SCAN_DIR)/soria_bank/5_place.v $(SCAN_MODELS) \
	  $(SCAN_DIR)/soria_fh_eco1/ICGx4_ASAP7_75t_R.sv \
	  +chains=$(ECO_DIR)/reports/scan_chains.txt \
	  +bank_chains=$(BUILD)/soria_bank/reports/scan_chains.txt, \
	  $(SCAN_DIR)/soria_fh_eco1/scan_sim.log)

# Four-state run of the patched RTL, in the copy, as xcheck runs the release's
xcheck-eco: $(ECO_SOURCE)/design.json
	mkdir -p $(BUILD)/xcheck_eco
	cd $(ECO_SOURCE) && $(SIM) sim --threads 4 --seed 1 -f tb/bench.f tb/soria_fh_xcheck_tb.sv --top soria_fh_xcheck_tb \
	  >$(CURDIR)/$(BUILD)/xcheck_eco/xcheck.log 2>&1; status=$$?; tail -5 $(CURDIR)/$(BUILD)/xcheck_eco/xcheck.log; exit $$status
