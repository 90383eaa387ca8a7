# =============================================================================
# cts.tcl : the level's clock tree, then repair
# =============================================================================

source flow/common.tcl
source flow/corners.tcl

# Both corners, so that hold is repaired where it is shortest
open_corner_stage 5_place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# Clock structure of the level
# Each level's script builds its tree, then reads the constraints with the
# clock propagated, so that port budgets follow the tree.
source flow/$level/clock_tree.tcl

# Scan chains in clock order, before hold repair pads their links
source flow/restitch.tcl

# Repair at both corners
# Hold keeps 5 ps in hand, since a flat reading across both levels finds hold
# inside a partition some 5 ps worse than the partition alone. The SRAM
# inputs ask 50 ps of hold, so hold repair may add cells up to half the cell
# count, from the kit's delay cells (HB*xp67), which the platform bars.
repair_timing -setup
repair_hold 5 -max_buffer_percent 50
detailed_placement
check_placement -verbose -report_file_name $reports/cts_legality.rpt
estimate_parasitics -placement

# Reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.rpt
tee -file $reports/cts_summary.rpt {report_wns -digits 1}
tee -file $reports/cts_summary.rpt -append {report_worst_slack -min -digits 1}
tee -file $reports/cts_summary.rpt -append {report_tns -digits 1}
tee -file $reports/cts_summary.rpt -append {report_design_area}

save_stage 6_cts
