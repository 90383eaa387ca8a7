# =============================================================================
# settings.tcl : bank layers and scan chains
# =============================================================================

# M1 holds the cells' pins and rails, so signals route from M2
set signal_layers M2-M6
set clock_layers  M4-M6

# Chains as {clock scan_in scan_out}, one per chain
set scan_chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
  {core_clk scan_in[2] scan_out[2]}
  {core_clk scan_in[3] scan_out[3]}
}

# Flops that stay off the chains (instance name patterns)
set scan_excluded {}

# Leaf trim
# The top's branches are balanced to the bank's latest register, so after
# routing each leaf is held to release 1.2's latest register arrival at SS
# and FF (147.65 and 98.96 ps, read alike from its routed views), less
# 0.35 ps (leaf_trim.tcl). The finish starts from that ECO.
set leaf_goal   {SS 147.3 FF 98.6}
set finish_from 7_trim
