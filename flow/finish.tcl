# =============================================================================
# finish.tcl : fillers, final database, netlist and timing
# =============================================================================

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
# A level may end its routing with an ECO stage of its own, named in its settings.
set routed_stage 7_route
if {[info exists finish_from]} {
  set routed_stage $finish_from
}
open_corner_stage $routed_stage {SS FF}

set block [ord::get_db_block]

# Fillers
# The half-density strips beside the SRAM pins kept room for hold buffers
# while cells were placed. Fillers would leave them empty, which cuts the
# wells of the channel rows off the taps at their ends, so the strips go.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
# Plain fillers in each threshold flavour, so that a gap takes the implant of
# its neighbours. The decap cells carry first-metal shapes that wires placed
# by the router may already pass.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $reports/final_legality.rpt

# Final database and netlist
save_stage 8_finish
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# Timing on extracted wires at both corners
extract_spef $level_dir/6_final.spef $level_dir/6_final.def
read_spef $level_dir/6_final.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_hold.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

set summary [open $reports/final_summary.rpt w]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-24s %8.1f ps" "setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $summary [format "%-24s %8.1f ps" "hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $summary

# Cell counts
set counts {cells 0 flops 0 clock_gates 0 buffers_inverters 0 hold_cells 0 taps 0 fillers 0 slvt 0 macros 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[string match FILLER* $name]} {
    dict incr counts fillers
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
    if {[regexp {^(BUF|INV)} $name]} {
      dict incr counts buffers_inverters
    }
    if {[string match HB* $name]} {
      dict incr counts hold_cells
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
}
set summary [open $reports/final_summary.rpt a]
dict for {kind count} $counts {
  puts $summary [format "%-24s %8d" [string map {_ " "} $kind] $count]
}
puts $summary [format "%-24s %8.1f %%" "slvt share" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "%-24s %8.1f um2" "cell area" $cell_area]
close $summary
tee -file $reports/final_summary.rpt -append {report_design_area}
