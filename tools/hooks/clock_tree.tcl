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
clock_tree_synthesis -max_skew 20 -latency_as_skew -max_slew $clock_tree_slew
