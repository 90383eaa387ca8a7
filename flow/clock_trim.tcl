# =============================================================================
# clock_trim.tcl : bank clock drivers sized for boundary skew, on the routed top
# =============================================================================
#
# The first cells of the trunk's register branches are sized first, for the
# least worst boundary skew over every bank at the worse of SS and FF. The
# bank drivers are then sized as below, against the branches so moved.
#
# The specification's clock budget holds each bank's port registers and the
# top's registers on the same paths within 15 ps of each other at SS and FF.
# The tree builder reaches each bank's clock pin through a buffer of its own,
# and on the routed layout of run R5 those pins came 11 ps apart at SS, while
# the bank's internal latency also follows the slew at its pin (23 to 37 ps
# there), so that the boundary skew reached 35.6 ps at SS. The flat measurement
# (clock_trim_measure.tcl) tried every buffer size and threshold flavour on
# each bank's driver with both levels' extracted wires; here each driver takes
# the cell with the least boundary skew, the worse of SS and FF. The change is
# an ECO on the routed database: only the resized drivers move, and only
# their two nets are routed anew. Setup and hold are then repaired again on
# the new clock arrivals, as the routing stage repaired them on the old.

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
open_corner_stage $::env(STAGE) {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# Driver slew kept at SS, in ps, so that a weak driver does not trade a sharp
# clock for a few ps of skew
set slew_limit 45.0

# Tables of both corners: {bank {cell {corner {bank_early bank_late spans slew}}}},
# where spans holds the top's earliest and latest registers of each register
# branch, and {branch {cell {corner {mean bank_mean slew}}}}
set tables   {}
set branches {}
set drivers  {}
set current  {}
foreach corner {SS FF} {
  set file [open $reports/clock_trim_$corner.txt]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[lindex $line 0] eq "branch"} {
      if {[llength $line] != 6} {
        error "clock_trim: unreadable line in clock_trim_$corner.txt: $line"
      }
      lassign $line word branch cell mean bank_mean slew
      if {[string index $cell end] eq "*"} {
        set cell [string range $cell 0 end-1]
        dict set current $branch $cell
      }
      dict set branches $branch $cell $corner [list $mean $bank_mean $slew]
      continue
    }
    if {[llength $line] < 8 || [llength $line] % 2} {
      error "clock_trim: unreadable line in clock_trim_$corner.txt: $line"
    }
    lassign $line bank driver cell bank_early bank_late top_early top_late
    set slew  [lindex $line end]
    set spans [lrange $line 7 end-1]
    if {[llength $spans] == 0} {
      set spans [list $top_early $top_late]
    }
    if {[string index $cell end] eq "*"} {
      set cell [string range $cell 0 end-1]
      dict set current $bank $cell
    }
    dict set tables $bank $cell $corner [list $bank_early $bank_late $spans $slew]
    dict set drivers $bank $driver
  }
  close $file
}
if {[dict size $tables] != 8} {
  error "clock_trim: tables cover [dict size $tables] banks, not 8"
}

# The first cell of each register branch, as the preparation listed it
set branch_cells {}
set file [open $reports/clock_trim_drivers.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2 && ![string match u_bank* [lindex $line 0]]} {
    dict set branch_cells [lindex $line 0] [lindex $line 1]
  }
}
close $file

set report [open $reports/clock_trim.rpt w]
set changes {}

# Boundary skew of one bank's entry at one corner, the branches shifted as
# given: the worse of the two gaps between the bank's and the top's spans
proc boundary_skew {entry corner {shifts ""}} {
  if {$shifts eq ""} {
    set shifts $::shifts
  }
  lassign $entry bank_early bank_late spans
  set early {}
  set late  {}
  set index 0
  foreach {first last} $spans {
    set shift 0.0
    if {[dict size $::branches] > 0} {
      set shift [dict get $shifts $corner [lindex [dict keys $::branches] $index]]
    }
    if {$first != 0.0 || $last != 0.0} {
      lappend early [expr {$first + $shift}]
      lappend late  [expr {$last + $shift}]
    }
    incr index
  }
  return [expr {max($bank_late - [tcl::mathfunc::min {*}$early], [tcl::mathfunc::max {*}$late] - $bank_early)}]
}

# Register branches first
# The first cells of the branches take the cells that give the least of the
# worst boundary skew over every bank at the worse corner, each bank with the
# driver that suits it best. The cells that stand stay unless others gain
# more than 0.5 ps.
set shifts {}
foreach corner {SS FF} {
  dict for {branch cells} $branches {
    dict set shifts $corner $branch 0.0
  }
}
proc branch_shifts {choice} {
  set shifts {}
  foreach corner {SS FF} {
    foreach branch [dict keys $::branches] cell $choice {
      set cells [dict get $::branches $branch]
      dict set shifts $corner $branch [expr {[lindex [dict get $cells $cell $corner] 0] - [lindex [dict get $cells [dict get $::current $branch] $corner] 0]}]
    }
  }
  return $shifts
}
proc worst_skew {shifts} {
  set worst 0.0
  dict for {bank cells} $::tables {
    set least ""
    dict for {cell corners} $cells {
      if {[lindex [dict get $corners SS] 3] > $::slew_limit} {
        continue
      }
      set skew [expr {max([boundary_skew [dict get $corners SS] SS $shifts], [boundary_skew [dict get $corners FF] FF $shifts])}]
      if {$least eq "" || $skew < $least} {
        set least $skew
      }
    }
    set worst [expr {max($worst, $least)}]
  }
  return $worst
}
set choices [list {}]
dict for {branch cells} $branches {
  set usable {}
  dict for {cell corners} $cells {
    if {![dict exists $corners SS] || ![dict exists $corners FF]} {
      error "clock_trim: $cell on the $branch branch lacks a corner"
    }
    if {[lindex [dict get $corners SS] 2] <= $slew_limit} {
      lappend usable $cell
    }
  }
  set choices [concat {*}[lmap choice $choices {lmap cell $usable {concat $choice [list $cell]}}]]
}
if {[dict size $branches] > 0} {
  set standing [lmap branch [dict keys $branches] {dict get $current $branch}]
  set best $standing
  set best_skew [worst_skew [branch_shifts $standing]]
  set standing_skew $best_skew
  foreach choice $choices {
    set skew [worst_skew [branch_shifts $choice]]
    if {$skew < $best_skew - ($best eq $standing ? 0.5 : 0.0)} {
      set best $choice
      set best_skew $skew
    }
  }
  set shifts [branch_shifts $best]
  puts $report "Register branches: mean arrival at their boundary registers less that at the banks' port registers, in ps"
  puts $report ""
  puts $report [format "%-8s %-22s %6s %6s   %-22s %6s %6s" branch was SS FF now SS FF]
  foreach branch [dict keys $branches] cell $best {
    set cells [dict get $branches $branch]
    set was [dict get $current $branch]
    puts $report [format "%-8s %-22s %6.1f %6.1f   %-22s %6.1f %6.1f" $branch $was \
      {*}[lmap corner {SS FF} {expr {[lindex [dict get $cells $was $corner] 0] - [lindex [dict get $cells $was $corner] 1]}}] \
      $cell {*}[lmap corner {SS FF} {expr {[lindex [dict get $cells $cell $corner] 0] - [lindex [dict get $cells $cell $corner] 1]}}]]
    if {$cell ne $was} {
      dict set changes [dict get $branch_cells $branch] $cell
    }
  }
  puts $report [format "worst boundary skew with the best driver for each bank: %.1f ps, was %.1f ps" $best_skew $standing_skew]
  puts $report ""
}

# Bank drivers: the least of the worse corner's skew; the current cell stays
# unless another gains more than 0.5 ps
puts $report "Bank clock drivers: boundary skew in ps, worse of early and late gaps, at SS and FF"
puts $report ""
puts $report [format "%-8s %-24s %-22s %6s %6s   %-22s %6s %6s" bank driver was SS FF now SS FF]
dict for {bank cells} $tables {
  set was [dict get $current $bank]
  set best $was
  set best_skew [expr {max([boundary_skew [dict get $cells $was SS] SS], [boundary_skew [dict get $cells $was FF] FF])}]
  dict for {cell corners} $cells {
    if {![dict exists $corners SS] || ![dict exists $corners FF]} {
      error "clock_trim: $cell on $bank lacks a corner"
    }
    if {[lindex [dict get $corners SS] 3] > $slew_limit} {
      continue
    }
    set skew [expr {max([boundary_skew [dict get $corners SS] SS], [boundary_skew [dict get $corners FF] FF])}]
    if {$skew < $best_skew - 0.5 || ($best ne $was && $skew < $best_skew)} {
      set best $cell
      set best_skew $skew
    }
  }
  puts $report [format "%-8s %-24s %-22s %6.1f %6.1f   %-22s %6.1f %6.1f" $bank [dict get $drivers $bank] \
    $was {*}[lmap corner {SS FF} {boundary_skew [dict get $cells $was $corner] $corner}] \
    $best {*}[lmap corner {SS FF} {boundary_skew [dict get $cells $best $corner] $corner}]]
  if {$best ne $was} {
    dict set changes [dict get $drivers $bank] $best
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
    error "clock_trim: no instance $name or no cell $cell"
  }
  # The trunk's cells are kept as built through repair, not through the trim.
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

# Only the resized drivers move: the rest is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/clock_trim_legality.rpt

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
    -output_drc $::reports/clock_trim_drc.rpt \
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
# A bank clocked later gives its output paths less time. The routing stage
# repaired setup on extracted wires to the level's margin before the trim, so
# the repair is made again on the trimmed clocks, with the same margin. Cells
# that the repair leaves alone stay where they are.
extract_spef $level_dir/7_trim_before_repair.spef
read_spef $level_dir/7_trim_before_repair.spef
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
set locked {}
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr repaired
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/clock_trim_legality.rpt
global_route -end_incremental
route_changes
check_antennas -report_file $reports/clock_trim_antenna.rpt

# Timing of the level on its new wires
extract_spef $level_dir/7_trim.spef
read_spef $level_dir/7_trim.spef
report_slack $report "after the repair"
puts $report "[dict size $changes] drivers and branch cells resized, $repaired cells added or resized by the repair"
close $report

save_stage 7_trim
