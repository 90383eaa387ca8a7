# =============================================================================
# abstract.tcl : bank LEF and slow timing view for the top
# =============================================================================

source flow/common.tcl

open_stage 5_place
estimate_parasitics -placement

# The bank blocks every layer that it uses, M1 to M6, over its whole outline.
write_abstract_lef -bloat_occupied_layers $level_dir/soria_bank.lef

# Written from constraints without the port drivers, which the view writer
# would otherwise count into every arc.
write_timing_model -library_name soria_bank_slow $level_dir/soria_bank_slow.lib
