# =============================================================================
# settings.tcl : top layers and scan chains
# =============================================================================

# M1 holds the cells' pins and rails, so signals route from M2
set signal_layers M2-M7
set clock_layers  M4-M7

# Bank clock pins
# The bank's view gives the insertion of its latest register. Its port
# registers are clocked on average 12 ps earlier, which the branch delays of
# the clock stage allow for.
set block_clock_pins {u_bank*/core_clk}
set block_clock_lag  12

# Clock trunk
# Repeaters 100 um apart keep each stage of the M6 and M7 runs within the
# tree's 45 ps aim at SS (specification, Top clock trunk). The bank pins'
# drivers stand 6 um from the pins, inside the spine, and the clock trim
# resizes them.
set trunk_master       BUFx24_ASAP7_75t_SL
set branch_master      BUFx24_ASAP7_75t_SL
set bank_driver_master BUFx12f_ASAP7_75t_SL
set bank_driver_offset 6.0
set trunk_pitch        100.0
set trunk_layers       M6-M7
# Delay cells for the branches are SLVT like the rest of the clock network,
# so that a branch's delay scales from SS to FF as the others do.
set delay_masters      {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                        BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Branch offset
# Routed and extracted, the banks' long M6 branches come out 20 ps (SS) and
# 9 ps (FF) later against the top's short register trees than the tree
# stage's estimate has them (specification, Clock trunk), so the register
# branches aim that much later at SS.
set branch_offset      20.0

# Trees below the taps
# The top's boundary registers must lie within 15 ps of the banks' port
# registers, so the trees below the taps are held to 10 ps of skew. They are
# built of SLVT buffers like the trunk, which keeps the top's insertion
# within its 450 ps at SS. Only the three largest sizes are offered, since
# a weak buffer in the middle of a tree costs more than its load saves.
set clock_tree_skew    10
set clock_tree_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# The trunk routes on M6 and M7, so clock wires are estimated with M6's
# resistance before routing.
set clock_wire_layer   M6

# Bank clock trim
# After routing, the flat measurement sizes the first cell of each register
# branch and each bank's clock driver for the least boundary skew
# (clock_trim.tcl), and the finish starts from that ECO.
set register_branches {west east}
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
