# =============================================================================
# write_netlist.tcl : Verilog netlist of a layout database
# =============================================================================

read_db $::env(EQUIV_ODB)

# Tap cells have no logic and no timing view
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(EQUIV_NETLIST)
