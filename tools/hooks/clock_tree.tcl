# =============================================================================
# clock_tree.tcl : laypnr clock tree with bounded skew
# =============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it. The bound keeps the registers at the ports within reach of the mean
# arrival that the port budgets count from.
#
# A latency that the flow sets on a clock pin is built into the tree as skew
# and then taken off the pin, so that the pin is timed on its real clock.
#
# Without -max_slew the builder aims at the SDC's clock-path limit, which is
# twice the flow's slew target; the looser edges share buffers between bank
# clock pins and spread the banks' arrivals.
#
# Where the level's script names the nets to build on (clock_tree_nets), the
# builder builds below them alone, from the level's cells (clock_tree_buffers),
# and leaves every other clock as the script built it. repair_clock_tree is
# not run then, since it would even out the scripted trees as well.
if {[info exists clock_tree_nets]} {
  clock_tree_synthesis -clk_nets $clock_tree_nets -buf_list $clock_tree_buffers \
    -max_skew $clock_tree_skew -latency_as_skew -max_slew $clock_tree_slew
} else {
  clock_tree_synthesis -max_skew $clock_tree_skew -latency_as_skew -max_slew $clock_tree_slew
}

# The stage nets of a level's scripted register trees keep to the upper
# layers, as its trunk does, so that they are routed as they were priced
# while the trees were balanced. Left to the router, a 126 um stage
# net of the east tree took M5 for half its length where its twin took M7,
# and its registers came 12 ps later.
if {[info exists tree_held_nets] && [llength $tree_held_nets] > 0} {
  set_net_routing -layers $tree_layers $tree_held_nets
}
