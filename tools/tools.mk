# =============================================================================
# tools.mk : tool commands and synthesis rules
# =============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

FLOW_HOME ?= /opt/orfs/flow

# Timer of the flat runs
# laypnr takes OpenSTA's commands and times both levels flat in about ten
# seconds a session, where sta takes two minutes.
TIMER := $(PNR)

# Synthesis
BANK_RTL := $(wildcard rtl/common/*.sv rtl/bank/*.sv)
TOP_RTL  := $(BANK_RTL) $(wildcard rtl/top/*.sv)

$(BUILD)/soria_bank/1_synth.v: tools/synth.tcl $(BANK_RTL) $(filter-out %.shift.sdc,$(wildcard constraints/soria_bank.*.sdc))
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) $(SYNTH) tools/synth.tcl soria_bank > $(@D)/1_synth.log 2>&1
	grep -h FLOW-040 $(@D)/1_synth.log

$(BUILD)/soria_fh/1_synth.v: tools/synth.tcl $(TOP_RTL) $(filter-out %.shift.sdc,$(wildcard constraints/soria_fh.*.sdc))
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) $(SYNTH) tools/synth.tcl soria_fh > $(@D)/1_synth.log 2>&1
	grep -h FLOW-040 $(@D)/1_synth.log

include tools/equiv.mk
include tools/sim.mk
include tools/sram_test.mk
