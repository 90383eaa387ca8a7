# =============================================================================
# leaf_trim.tcl : late bank leaves resized on the routed database
# =============================================================================
#
# The top's branches are balanced to the bank's latest register, so the bank's
# register insertion must not grow from one release to the next. The tree
# stage sizes each leaf on global-route estimates, and once routed a few
# leaves come out several picoseconds later than their neighbours. Each leaf
# whose latest register misses the goal at SS or FF, as leaf_measure.tcl found
# on the extracted layout, takes the cell that brings it under the goal at both
# corners with the least change, and only the resized leaves' nets are routed
# anew. Setup and hold are then repaired on the new arrivals. A resized leaf's
# new wires, and its new load on the gate above it, move its registers and its
# neighbours' by up to 3.5 ps against the measurement, so the trim runs three
# times, each on the one before (STAGE, the routed stage read, and OUTPUT, the
# stage written). Gates and the delay cells on their inputs are resized alike
# where every leaf below a gate comes late.

source flow/common.tcl
source flow/corners.tcl

set stage  $::env(STAGE)
set output $::env(OUTPUT)
set ::clock_tree_built 1
open_corner_stage $stage {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# Tables of both corners: {leaf {cell {corner {latest mean}}}}
set tables  {}
set current {}
foreach corner {SS FF} {
  set file [open $reports/leaf_trim_${stage}_$corner.txt]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4} {
      error "leaf_trim: unreadable line in leaf_trim_${stage}_$corner.txt: $line"
    }
    lassign $line leaf cell latest mean
    if {[string index $cell end] eq "*"} {
      set cell [string range $cell 0 end-1]
      dict set current $leaf $cell
    }
    dict set tables $leaf $cell $corner [list $latest $mean]
  }
  close $file
}

# A leaf measured at one corner only lies more than the measurement's reach
# below the goal at the other, which no cell can use up.
proc miss {leaf cell} {
  set worst -1e9
  foreach corner {SS FF} {
    if {[dict exists $::tables $leaf $cell $corner]} {
      set latest [lindex [dict get $::tables $leaf $cell $corner] 0]
      set worst [expr {max($worst, $latest - [dict get $::leaf_goal $corner])}]
    }
  }
  return $worst
}

# Choice of cells
# A late leaf takes, among the cells that meet the goal at both corners with
# a margin for its new wires, the one that keeps its registers latest, which
# moves them least and leaves their hold paths as they were. Where none has
# the margin, the latest that meets the goal wins, and where none meets it,
# the least miss.
set margin  1.0
set report  [open $reports/leaf_trim_$output.rpt w]
set changes {}
puts $report [format "%-48s %-22s %-22s %8s %8s" leaf routed chosen "miss" "after"]
dict for {leaf cells} $tables {
  if {![dict exists $current $leaf]} {
    error "leaf_trim: the routed cell of $leaf is not marked"
  }
  set routed [dict get $current $leaf]
  set was [miss $leaf $routed]
  if {$was <= 0.0} {
    continue
  }
  set best ""
  dict for {cell corners} $cells {
    set after [miss $leaf $cell]
    set rank [expr {$after <= -$margin ? 0 : ($after <= 0.0 ? 1 : 2)}]
    if {$best eq "" || $rank < $best_rank
        || ($rank == $best_rank && ($rank < 2 ? $after > $best_after : $after < $best_after))} {
      set best $cell
      set best_after $after
      set best_rank $rank
    }
  }
  puts $report [format "%-48s %-22s %-22s %8.2f %8.2f" $leaf $routed $best $was $best_after]
  if {$best ne $routed} {
    dict set changes $leaf $best
  }
}
puts $report ""

# ECO on the routed database
global_route -start_incremental
set moved {}
set nets  {}
dict for {name cell} $changes {
  set inst [$block findInst $name]
  set master [$db findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "leaf_trim: no instance $name or no cell $cell"
  }
  # The tree's cells are kept as built through repair, not through the trim.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  lappend moved $inst
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}

# Only the resized leaves move: the rest is locked while they are legalized.
proc legalize_only {moved} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $::reports/leaf_trim_${::output}_legality.rpt
}
legalize_only $moved

foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
proc route_changes {} {
  detailed_route \
    -output_drc $::reports/leaf_trim_${::output}_drc.rpt \
    -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer \
    -verbose 1
}
route_changes

proc report_slack {report label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-36s %8.1f ps" "$label, setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $report [format "%-36s %8.1f ps" "$label, hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Data paths on the new clock arrivals
# An earlier leaf shortens the hold paths launched from its registers, so
# setup and hold are repaired again with the routing stage's margins. Cells
# that the repair leaves alone stay where they are.
extract_spef $level_dir/${output}_before_repair.spef
read_spef $level_dir/${output}_before_repair.spef
report_slack $report "after the resize"

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set setup_margin 10
if {[info exists routed_setup_margin]} {
  set setup_margin $routed_setup_margin
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -1
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
legalize_only $repaired
global_route -end_incremental
route_changes
check_antennas -report_file $reports/leaf_trim_${output}_antenna.rpt

# Timing of the level on its new wires
extract_spef $level_dir/$output.spef
read_spef $level_dir/$output.spef
report_slack $report "after the repair"
puts $report "[dict size $changes] leaves resized, [llength $repaired] cells added or resized by the repair"
close $report

save_stage $output
