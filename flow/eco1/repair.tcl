# =============================================================================
# repair.tcl : timing and design rules of the changed paths
# =============================================================================

source flow/eco1/common.tcl

open_eco_stage 1_edit
read_spef $level_dir/eco1_edit.spef

set report [open $reports/eco1_repair.rpt w]
puts $report "LANE_STALLED ECO on the released top: repair on extracted wires"
puts $report ""
report_slack $report "before the repair"
tee -file $reports/eco1_repair_paths.rpt {report_checks -path_delay max -group_path_count 8 -digits 1}
tee -file $reports/eco1_repair_paths.rpt -append {report_checks -path_delay min -group_path_count 8 -digits 1}

# Repair of the ECO's own cells and nets
# Every released cell is held as it is, so the repair can only size the new
# cells and put buffers on the nets that they drive or take. With zero
# margins it acts on the ends that the change made miss, chiefly hold on the
# new registers, whose inputs come straight from the rx pins with a minimum
# input delay of zero. Delay cells are freed for hold as in the flow.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells {eco1_* g_lane*.u_ingress.held_off_q*}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set masters {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Released cells are locked as well, so that no legalizing step of the
# repair can push one aside to make room for a new buffer.
# The released layout holds no locked cell, so every locked cell is unlocked
# again after the legalization.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* $name] && ![string match *held_off_q* $name]} {
    $inst setPlacementStatus LOCKED
  }
}

# Setup and hold are mended only where the extracted wires show a miss.
# Once repair_design has changed a net, the timer estimates the changed wires
# afresh, and a hold repair run then padded a hundred released input paths
# that met hold on extracted wires.
set misses {}
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0} {
    dict set misses setup 1
  }
  if {[sta::worst_slack_scene $scene min] < 0} {
    dict set misses hold 1
  }
}

global_route -start_incremental
repair_design
if {[dict exists $misses setup]} {
  repair_timing -setup -setup_margin 0
}
if {[dict exists $misses hold]} {
  repair_timing -hold -hold_margin 0
}
unset_dont_touch [get_cells *]

# Cells that the repair added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $masters $name]} {
    lappend changed $inst
    puts $report [format "  added   %-48s %s" $name $master]
  } elseif {[dict get $masters $name] ne $master} {
    lappend changed $inst
    puts $report [format "  resized %-48s %s -> %s" $name [dict get $masters $name] $master]
  }
}

# Room for them, as in the edit stage
set window [ord::microns_to_dbu 2.0]
set spots [lmap inst $changed {$inst getLocation}]
set fillers_removed 0
foreach other [$block getInsts] {
  if {![string match FILLER* [[$other getMaster] getName]]} {
    continue
  }
  set box [$other getBBox]
  foreach spot $spots {
    lassign $spot x y
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
      $other setPlacementStatus PLACED
      odb::dbInst_destroy $other
      incr fillers_removed
      break
    }
  }
}

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $reports/eco1_repair_legality.rpt

set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
destroy_wires $nets
global_route -end_incremental
route_changes $reports/eco1_repair_drc.rpt
check_antennas -report_file $reports/eco1_repair_antenna.rpt

puts $report ""
puts $report "[llength $changed] cells added or resized, $fillers_removed fillers taken out"
extract_spef $level_dir/eco1_repair.spef
read_spef $level_dir/eco1_repair.spef
report_slack $report "after the repair"
close $report

# The stage ends here if the repair left a miss
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  foreach {kind sense} {setup max hold min} {
    if {[sta::worst_slack_scene $scene $sense] < 0} {
      error "eco: $kind missed at $corner after the repair"
    }
  }
}

save_stage 2_repair
