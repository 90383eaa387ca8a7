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

# Branch offsets
# Flat and extracted at SS, each register branch's boundary registers come
# out this much earlier against the banks' port registers than the tree
# stage's estimate and the bank's view have them, in ps, so each branch aims
# that much later. Read off the trim's measurement of the routed layout
# against the tree stage's report.
set branch_offset      {west 8.9 east 1.5}

# Register trees
# Below the register branches every sink is reached through the same number
# of stages. Leaves take at most 16 clock pins and 20 fF, which the smallest
# buffers drive within the tree's 45 ps aim at SS, and each stage above at
# most 16 inputs and 45 fF, within reach of a BUFx16f. Cluster wire is
# priced at M4 and M5's 0.18 fF/um.
set leaf_count            16
set leaf_load             20.0
set stage_count           16
set stage_load            45.0
set tree_wire_capacitance 0.18
set light_gate_count      4
set leaf_sizes  {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                 BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set stage_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                 BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# The first-stage cell of a gate of four registers or fewer may be a delay
# cell, since such a gate comes early.
set light_sizes {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
                 BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
# A first-stage cell of boundary clusters may also be a small buffer or a
# delay cell, so that a compact cluster near the crossbar can be held back.
set boundary_stage_sizes {HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
                          BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                          BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Stage nets are held to the trunk's layers and priced on them.
set tree_layers M6-M7

# Fabric clock
# The tree builder builds the fabric clock's tree, held to 10 ps of skew,
# from the three largest SLVT buffers.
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
