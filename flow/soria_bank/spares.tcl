# =============================================================================
# spares.tcl : bank spare groups, masters, grid and clearances
# =============================================================================

set spare_flavour         R
set spare_clock           core_clk
set spare_reach           30.0
set spare_pitch           28.0

# Keep clear of the SRAMs' halos and hold-buffer strips, and of the rows
# along the pin edge, where the port registers sit
set spare_macro_clearance 3.2
set spare_pin_clearance   5.0
