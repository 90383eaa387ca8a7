# =============================================================================
# Makefile : Soria-FH build
# =============================================================================

BUILD := build
BANK  := soria_bank
TOP   := soria_fh

.PHONY: synth synth-bank synth-top

# Synthesis
synth: synth-bank synth-top

synth-bank: $(BUILD)/$(BANK)/1_synth.v

synth-top: $(BUILD)/$(TOP)/1_synth.v

include tools/tools.mk
-include flow/flow.mk
