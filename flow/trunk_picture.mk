# =============================================================================
# trunk_picture.mk : picture of the top's core_clk trunk
# =============================================================================

.PHONY: trunk-picture

KLAYOUT       ?= klayout
PICTURE_WIDTH ?= 1200

# Cell sizes come from the kit's cell LEFs, the bank outline and clock pin
# from the bank's own view.
TRUNK_PICTURE_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BANK_LEF)

trunk-picture: runs/soria_fh_clock_trunk.png

runs/soria_fh_clock_trunk.png: $(BUILD)/soria_fh/6_final.def flow/trunk_picture.py
	$(KLAYOUT) -zz -r flow/trunk_picture.py -rd def_file=$< -rd lefs="$(TRUNK_PICTURE_LEFS)" \
	  -rd out_file=$@ -rd width=$(PICTURE_WIDTH)
