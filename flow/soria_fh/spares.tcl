# =============================================================================
# spares.tcl : top spare groups, masters, grid and clearances
# =============================================================================

set spare_flavour         L
set spare_clock           core_clk
set spare_reach           60.0
set spare_pitch           56.0

# Keep clear of the banks' halos and of the egress registers held at the
# ends of the east rows
set spare_macro_clearance 2.0
set spare_pin_clearance   3.0
