# =============================================================================
# route.tcl : global route, repair, detailed route
# =============================================================================

source flow/common.tcl
source flow/corners.tcl

# Port budgets count from the built tree
set ::clock_tree_built 1
open_corner_stage 6_cts {SS FF}

# Delay cells for hold, as in the tree stage
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# A route that overflows stops the stage here.
global_route -guide_file $level_dir/route.guide \
  -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
tee -file $reports/route_global.rpt {report_wns -digits 1}
tee -file $reports/route_global.rpt -append {report_worst_slack -min -digits 1}

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold 5 -max_buffer_percent 50

# Slack given back for power
# Repair takes SLVT cells wherever they gain time, which on a level of long
# wires carries the SLVT share past its limit. The cells of paths with slack
# to spare then go back to smaller sizes and slower flavours.
if {[info exists recover_power] && $recover_power} {
  repair_timing -recover_power 100
}

# Design rules again
# Setup repair moves buffers along long nets, which can leave a far load
# behind a few hundred microns of bare wire.
repair_design

detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $reports/route_legality.rpt
estimate_parasitics -global_routing
tee -file $reports/route_global.rpt -append {report_wns -digits 1}
tee -file $reports/route_global.rpt -append {report_worst_slack -min -digits 1}

# Detailed route on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

# Setup and hold on extracted wires
# The repair on global routes takes the long wires from scan_en down to the
# SRAM enables as faster than extraction does. Ends that miss hold on the
# routed wires are mended, and the nets that change are routed anew. A margin
# just under zero keeps the repair off the request pins that meet hold
# narrowly, which it would otherwise pad by the hundred. Setup is mended first
# on the same wires, to 10 ps or the level's own margin, since the slack given
# back for power leaves the long boundary paths with little to spare.
extract_spef $level_dir/route_extracted.spef
read_spef $level_dir/route_extracted.spef
tee -file $reports/route_global.rpt -append {report_worst_slack -min -digits 1}
set setup_margin 10
if {[info exists routed_setup_margin]} {
  set setup_margin $routed_setup_margin
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -1
detailed_placement
global_route -end_incremental
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

save_stage 7_route
