# =============================================================================
# place.tcl : placement, scan stitching, repair, legalization
# =============================================================================

source flow/common.tcl

open_stage 4_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Target density
# Cells gather near their connections at up to 60 % local density, which
# leaves room beside them for repair and hold buffers and the clock tree. A
# level whose cells fill over half of its rows gets 10 points over its share.
set row_area  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set density [expr {max(0.6, round(100.0 * $cell_area / $row_area + 10.0) / 100.0)}]

global_placement -timing_driven -density $density

source flow/spares.tcl
source flow/stitch.tcl

# Port buffers and electrical repair
# Test ports under case analysis are buffered too, so scan_en gets a tree.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports

# Long wires, up to 500 um along the top's spine, which repair_design buffers
# for slew alone, get repeaters sized for delay.
repair_timing -setup

detailed_placement
check_placement -verbose -report_file_name $reports/place_legality.rpt
estimate_parasitics -placement

# Timing at the slow corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_endpoints.rpt
tee -file $reports/place_summary.rpt {report_wns -digits 1}
tee -file $reports/place_summary.rpt -append {report_tns -digits 1}
tee -file $reports/place_summary.rpt -append {report_design_area}

# scan_en and test_mode hold still in functional operation, so the worst
# path from the other start points is given beside the whole figure.
set starts [concat [all_registers -clock_pins] [delete_from_list [all_inputs] [get_ports {scan_en test_mode}]]]
set worst  [lindex [find_timing_paths -path_delay max -from $starts -group_path_count 1 -sort_by_slack] 0]

# Cell counts
set counts {cells 0 flops 0 clock_gates 0 buffers_inverters 0 taps 0 slvt 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
    if {[regexp {^(BUF|INV)} $name]} {
      dict incr counts buffers_inverters
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
}
set summary [open $reports/place_summary.rpt a]
dict for {kind count} $counts {
  puts $summary [format "%-20s %8d" [string map {_ " "} $kind] $count]
}
puts $summary [format "%-20s %8.1f %%" "slvt share" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "%-20s %8.2f" "placement density" $density]
puts $summary [format "%-20s %8.1f (%s)" "wns without test" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
close $summary

save_stage 5_place
