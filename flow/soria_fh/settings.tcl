# =============================================================================
# settings.tcl : top layers and scan chains
# =============================================================================

# M1 holds the cells' pins and rails, so signals route from M2
set signal_layers M2-M7
set clock_layers  M4-M7

# Bank clock pins
# The tree builder reaches a bank's clock pin early by the insertion delay in
# the bank's view, which is the latency of its latest register (227 ps at SS
# and 128 ps at FF, at a 30 ps edge). The bank's port registers are clocked
# on average 13 ps (SS) and 11 ps (FF) before its latest one, so the pin is
# clocked 12 ps later than the view alone would ask, which centres them on
# the top's boundary registers.
set block_clock_pins {u_bank*/core_clk}
set block_clock_lag  12

# Bank clock trim
# After routing, the flat measurement sizes each bank's clock driver for the
# least boundary skew (clock_trim.tcl), and the finish starts from that ECO.
set finish_from 7_trim

# Slack given back for power on global routes
set recover_power 1

# Chains as {clock scan_in scan_out}; the banks own scan_in[31:0]
set scan_chains {
  {core_clk scan_in[32] scan_out[32]}
  {core_clk scan_in[33] scan_out[33]}
  {core_clk scan_in[34] scan_out[34]}
  {core_clk scan_in[35] scan_out[35]}
  {fab_clk  scan_in[36] scan_out[36]}
}

# Synchronizer flops stay off the chains
set scan_excluded {*_sync.*}
