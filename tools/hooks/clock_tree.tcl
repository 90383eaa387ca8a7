# =============================================================================
# clock_tree.tcl : laypnr clock tree with bounded skew
# =============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it. The bound keeps the registers at the ports within reach of the mean
# arrival that the port budgets count from.
clock_tree_synthesis -max_skew 20
