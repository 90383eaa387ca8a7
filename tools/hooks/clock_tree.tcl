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
# and leaves the level's own trunk as it is.
if {[info exists clock_tree_nets]} {
  clock_tree_synthesis -clk_nets $clock_tree_nets -buf_list $clock_tree_buffers \
    -max_skew $clock_tree_skew -latency_as_skew -max_slew $clock_tree_slew
} else {
  clock_tree_synthesis -max_skew $clock_tree_skew -latency_as_skew -max_slew $clock_tree_slew
}

# Below the taps of a level's own trunk the builder builds each named net's
# tree apart, so the trees behind clock gates come out later than the rest.
# repair_clock_tree evens them out under the same bound.
if {[info exists clock_tree_nets]} {
  repair_clock_tree -max_skew $clock_tree_skew
}
