# =============================================================================
# boundary_trim.tcl : boundary clock cells resized on the routed top
# =============================================================================
#
# The tree stage balances the boundary registers on placement estimates, and
# once routed some of their clusters come out several picoseconds apart,
# unlike at SS and FF. Each stage cell, leaf or gate whose boundary
# registers lie off the mean of all boundary registers at either corner, as
# boundary_measure.tcl found on the extracted layout, takes the cell that
# brings them nearest at the worse corner, from the top of the tree down,
# each cell counting the change already chosen above it. Each bank meets
# the west branch's registers and its own egress registers, so both
# branches aim alike; the banks' own drivers are left to the clock trim.
# Only the resized cells' nets are routed anew, and setup and hold are then
# repaired on the new arrivals (STAGE, the routed stage read, and OUTPUT,
# the stage written).

source flow/common.tcl
source flow/corners.tcl

set stage  $::env(STAGE)
set output $::env(OUTPUT)
set ::clock_tree_built 1
open_corner_stage $stage {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# Tables of both corners: {driver {cell {corner {mean slew}}}} and the
# mean of all boundary registers at each corner
set tables   {}
set current  {}
set branches {}
set sums     {}
set parents  {}
foreach corner {SS FF} {
  set file [open $reports/boundary_trim_${stage}_$corner.txt]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[lindex $line 0] eq "branch"} {
      if {[llength $line] != 4} {
        error "boundary_trim: unreadable line in boundary_trim_${stage}_$corner.txt: $line"
      }
      lassign [dict get [dict merge [dict create $corner {0.0 0}] $sums] $corner] sum count
      dict set sums $corner [list [expr {$sum + [lindex $line 2] * [lindex $line 3]}] [expr {$count + [lindex $line 3]}]]
      continue
    }
    if {[llength $line] != 7} {
      error "boundary_trim: unreadable line in boundary_trim_${stage}_$corner.txt: $line"
    }
    lassign $line branch driver cell mean slew count parent
    if {[string index $cell end] eq "*"} {
      set cell [string range $cell 0 end-1]
      dict set current $driver $cell
    }
    dict set branches $driver $branch
    dict set parents $driver $parent
    dict set tables $driver $cell $corner [list $mean $slew]
  }
  close $file
}
if {[dict size $tables] == 0 || [dict size $sums] != 2} {
  error "boundary_trim: the tables list no driver or lack a corner's branch means"
}
set aims {}
dict for {corner entry} $sums {
  dict set aims $corner [expr {[lindex $entry 0] / [lindex $entry 1]}]
}

# Shift of a driver's registers at one corner by the cells chosen above it
proc inherited {driver corner} {
  set parent [dict get $::parents $driver]
  if {$parent eq "-"} {
    return 0.0
  }
  if {![dict exists $::shifts $parent $corner]} {
    error "boundary_trim: $parent, above $driver, was not chosen first"
  }
  return [expr {[inherited $parent $corner] + [dict get $::shifts $parent $corner]}]
}

# Worse corner's distance from the mean of all boundary registers
proc miss {driver cell} {
  set worst 0.0
  foreach corner {SS FF} {
    if {![dict exists $::tables $driver $cell $corner]} {
      error "boundary_trim: $cell on $driver lacks corner $corner"
    }
    set mean [expr {[lindex [dict get $::tables $driver $cell $corner] 0] + [inherited $driver $corner]}]
    set aim  [dict get $::aims $corner]
    set worst [expr {max($worst, abs($mean - $aim))}]
  }
  return $worst
}

# Depth of a driver below the topmost measured cell
proc depth {driver} {
  set parent [dict get $::parents $driver]
  return [expr {$parent eq "-" ? 0 : 1 + [depth $parent]}]
}

# Choice of cells
# A driver within the tolerance of the mean at both corners stays. Another
# takes the cell of least miss whose edge at SS stays within the tree's slew
# aim; the routed cell stays unless another gains the step, since a resized
# cell's new wires move its registers by about a picosecond. A leaf moves at
# most two sizes: a BUFx2 leaf made a BUFx12f came 21 ps later than
# measured, once legalized and routed anew.
# The first-stage cell of a light gate drives that gate's clock pin alone,
# a micron away, and may take a delay cell of up to 60 ps edge there, where
# only the gate's own delay feels it.
set leaf_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
proc near_size {routed cell} {
  set from [lsearch $::leaf_steps [lindex [split $routed _] 0]]
  set to   [lsearch $::leaf_steps [lindex [split $cell _] 0]]
  return [expr {$from < 0 || abs($to - $from) <= 2}]
}
set tolerance  2.0
set step       0.5
set light_slew 60.0
set report  [open $reports/boundary_trim_$output.rpt w]
set changes {}
set shifts  {}
puts $report [format "%-48s %-22s %-22s %8s %8s" driver routed chosen miss after]
foreach driver [lsort -command {apply {{a b} {expr {[depth $a] - [depth $b]}}}} [dict keys $tables]] {
  set cells [dict get $tables $driver]
  if {![dict exists $current $driver]} {
    error "boundary_trim: the routed cell of $driver is not marked"
  }
  set routed [dict get $current $driver]
  foreach corner {SS FF} {
    dict set shifts $driver $corner 0.0
  }
  set was [miss $driver $routed]
  if {$was <= $tolerance} {
    continue
  }
  set best $routed
  set best_miss $was
  set slew_limit [expr {[string match *_tree_1_* $driver] ? $light_slew : $clock_tree_slew}]
  dict for {cell corners} $cells {
    if {[lindex [dict get $corners SS] 1] > $slew_limit || ![near_size $routed $cell]} {
      continue
    }
    set after [miss $driver $cell]
    if {$after < $best_miss - ($best eq $routed ? $step : 0.0)} {
      set best $cell
      set best_miss $after
    }
  }
  puts $report [format "%-48s %-22s %-22s %8.2f %8.2f" $driver $routed $best $was $best_miss]
  if {$best ne $routed} {
    dict set changes $driver $best
    foreach corner {SS FF} {
      dict set shifts $driver $corner [expr {[lindex [dict get $cells $best $corner] 0] - [lindex [dict get $cells $routed $corner] 0]}]
    }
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
    error "boundary_trim: no instance $name or no cell $cell"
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

# Only the resized cells move: the rest is locked while they are legalized.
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
  check_placement -verbose -report_file_name $::reports/boundary_trim_${::output}_legality.rpt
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
    -output_drc $::reports/boundary_trim_${::output}_drc.rpt \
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
# Setup and hold are repaired again with the routing stage's margins. Cells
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
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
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
check_antennas -report_file $reports/boundary_trim_${output}_antenna.rpt

report_slack $report "after the repair"
puts $report "[dict size $changes] leaves and gates resized, [llength $repaired] cells added or resized by the repair"
close $report

save_stage $output
