# =============================================================================
# edit.tcl : held-off registers added, stall registers removed
# =============================================================================

source flow/eco1/common.tcl

open_eco_stage start

set report [open $reports/eco1_edit.rpt w]
puts $report "LANE_STALLED ECO on the released top: netlist edits"
puts $report ""

# Nets of the core reset, inverted or not
# The new registers clear in reset, as the others of the lane do. The reset
# register's output is followed through the buffers and inverters of its tree,
# and each net is marked with the reset's polarity on it.
set reset_flop [$block findInst {u_reset.core_reset_q$_DFF_P_}]
if {$reset_flop eq "NULL"} {
  error "eco: no core reset register"
}
set reset_nets {}
set pending [list [list [[$reset_flop findITerm QN] getNet] 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net asserted_high
  if {[dict exists $reset_nets $net]} {
    continue
  }
  dict set reset_nets $net $asserted_high
  foreach load [net_loads $net] {
    set master [[[$load getInst] getMaster] getName]
    set output [[$load getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master]} {
      lappend pending [list [$output getNet] $asserted_high]
    } elseif {[regexp {^INV} $master]} {
      lappend pending [list [$output getNet] [expr {!$asserted_high}]]
    }
  }
}

# Net low in reset nearest to a point, among the tree's nets of few loads
proc reset_low_net_near {x y} {
  set best NULL
  set best_distance 0
  dict for {net asserted_high} $::reset_nets {
    if {$asserted_high || [llength [net_loads $net]] > 24} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set delay_master  [$db findMaster HB4xp67_ASAP7_75t_R]
set hold_master   [$db findMaster HB2xp67_ASAP7_75t_R]
set invert_master [$db findMaster INVx1_ASAP7_75t_R]
set and_master    [$db findMaster AND3x1_ASAP7_75t_R]
set flop_master   [$db findMaster SDFHx1_ASAP7_75t_R]

global_route -start_incremental

set added   {}
set removed {}
set touched {}
for {set lane 0} {$lane < 4} {incr lane} {
  set ready_flop [$block findInst "g_lane\\\[$lane\\\].u_ingress.ready_q\$_DFF_P_"]
  set reset_copy [$block findInst "u_reset.ready_reset_q\\\[$lane\\\]\$_DFF_P_"]
  set stall_flop [$block findInst "u_crossbar.g_lane\\\[$lane\\\].stall_q\$_DFF_P_"]
  if {$ready_flop eq "NULL" || $reset_copy eq "NULL" || $stall_flop eq "NULL"} {
    error "eco: lane $lane lacks its ready, ready-reset or stall register"
  }

  # rxL_ready before its port buffer: the AND of the ready register and the
  # inverted ready-reset copy
  set ready_inverted [[$ready_flop findITerm QN] getNet]
  set rx_ready NULL
  foreach load [net_loads $ready_inverted] {
    if {![regexp {^INV} [[[$load getInst] getMaster] getName]]} {
      continue
    }
    foreach gate_input [net_loads [[[$load getInst] findITerm Y] getNet]] {
      set gate [$gate_input getInst]
      set reset_copy_out [[$reset_copy findITerm QN] getNet]
      if {[string match AND2* [[$gate getMaster] getName]] \
          && ([[$gate findITerm A] getNet] eq $reset_copy_out || [[$gate findITerm B] getNet] eq $reset_copy_out)} {
        set rx_ready [[$gate findITerm Y] getNet]
      }
    }
  }
  if {$rx_ready eq "NULL"} {
    error "eco: lane $lane: no AND gate of ready_q and ready_reset_q"
  }

  # rxL_valid behind its input buffer
  set valid_port [[$block findBTerm rx${lane}_valid] getNet]
  set valid_loads [net_loads $valid_port]
  if {[llength $valid_loads] != 1 || ![is_buffer [[lindex $valid_loads 0] getInst]]} {
    error "eco: rx${lane}_valid does not end on one input buffer"
  }

  lassign [$ready_flop getLocation] x y
  set reset_low [reset_low_net_near $x $y]
  if {$reset_low eq "NULL"} {
    error "eco: no net of the reset tree is low in reset"
  }

  # rxL_valid through cells of its own, so that the released input paths
  # keep their load. The pin's minimum input delay is zero, so they are two
  # delay cells in series that give the path its hold time: with a plain
  # buffer it was 30 ps short at SS and FF, and with one HB4 up to 2 ps short
  # at FF, where setup at SS had 125 ps or more to spare. They sit beside the
  # new register, because their weak outputs would give a long wire a slow
  # edge.
  set valid_delay [odb::dbInst_create $block $delay_master "eco1_lane${lane}_valid_delay"]
  set valid_hold  [odb::dbInst_create $block $hold_master "eco1_lane${lane}_valid_hold"]
  set valid_between [odb::dbNet_create $block "eco1_lane${lane}_valid_delayed"]
  set rx_valid [odb::dbNet_create $block "eco1_lane${lane}_valid"]
  foreach inst [list $valid_delay $valid_hold] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  [$valid_delay findITerm A] connect $valid_port
  [$valid_delay findITerm Y] connect $valid_between
  [$valid_hold findITerm A] connect $valid_between
  [$valid_hold findITerm Y] connect $rx_valid

  # New cells beside the ready register
  set invert [odb::dbInst_create $block $invert_master "eco1_lane${lane}_ready_invert"]
  set gate   [odb::dbInst_create $block $and_master "eco1_lane${lane}_held_off_and"]
  set flop   [odb::dbInst_create $block $flop_master "g_lane\\\[$lane\\\].u_ingress.held_off_q\$_DFF_P_"]
  foreach inst [list $invert $gate $flop] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  set ready_low [odb::dbNet_create $block "eco1_lane${lane}_ready_low"]
  set held_off_d [odb::dbNet_create $block "eco1_lane${lane}_held_off_d"]

  # held_off_q takes rx_valid & ~rx_ready outside reset
  [$invert findITerm A] connect $rx_ready
  [$invert findITerm Y] connect $ready_low
  [$gate findITerm A] connect $ready_low
  [$gate findITerm B] connect $reset_low
  [$gate findITerm C] connect $rx_valid
  [$gate findITerm Y] connect $held_off_d
  [$flop findITerm D] connect $held_off_d
  [$flop findITerm CLK] connect [[$ready_flop findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$ready_flop findITerm SE] getNet]

  # Chain: the new register follows the ready register in its chain, and the
  # stall register's place in its own chain closes up. Both lie on the same
  # chain in every lane, so no chain changes length.
  set ready_next  [chain_load $ready_inverted]
  set stall_out   [[$stall_flop findITerm QN] getNet]
  set stall_next  [chain_load $stall_out]
  set stall_prior [[$stall_flop findITerm SI] getNet]
  $ready_next disconnect
  [$flop findITerm SI] connect $ready_inverted
  $stall_next disconnect
  $stall_next connect $stall_prior

  # The counter's enable logic moves from the stall register to the new one,
  # whose output also carries the ready register's chain on
  set stall_d [[$stall_flop findITerm D] getNet]
  [$stall_flop findITerm QN] disconnect
  [$flop findITerm QN] connect $stall_out
  $ready_next connect $stall_out
  puts $report [format "lane %d  new %s at %.3f %.3f um" $lane [$flop getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts $report "        D from rx_valid [$valid_port getName] by [$valid_delay getName], rx_ready [$rx_ready getName], reset low [$reset_low getName]"
  puts $report "        chain [term_name $ready_next] now after the new register; [term_name $stall_next] after [$stall_prior getName]"

  lappend removed "[$stall_flop getName] [[$stall_flop getMaster] getName]"
  foreach pin {CLK SE} {
    lappend touched [[[$stall_flop findITerm $pin] getNet] getName]
  }
  odb::dbInst_destroy $stall_flop
  remove_unloaded $stall_d removed

  foreach net [list $valid_port $valid_between $rx_ready $rx_valid $reset_low $ready_low $held_off_d $ready_inverted $stall_out $stall_prior \
      [[$ready_flop findITerm CLK] getNet] [[$ready_flop findITerm SE] getNet]] {
    lappend touched [$net getName]
  }
}

# Room for the new cells
# The released layout is filled, so the fillers within a few microns of each
# new group are taken out, and only the new cells are legalized.
set window [ord::microns_to_dbu 2.0]
set fillers_removed 0
set spots [lmap inst $added {$inst getLocation}]
foreach other [$block getInsts] {
  if {![string match FILLER* [[$other getMaster] getName]]} {
    continue
  }
  set box [$other getBBox]
  foreach spot $spots {
    lassign $spot x y
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
      odb::dbInst_destroy $other
      incr fillers_removed
      break
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/eco1_edit_legality.rpt

# Nets that lost a load to a removed cell are routed anew as well
set touched_nets {}
foreach name [lsort -unique [concat $touched $::inputs_of_removed]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched_nets $net
  }
}
destroy_wires $touched_nets
global_route -end_incremental
route_changes $reports/eco1_edit_drc.rpt

puts $report ""
puts $report "[llength $added] cells added, [llength $removed] removed, $fillers_removed fillers taken out"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  added   %-48s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach entry $removed {
  puts $report [format "  removed %-48s %s" {*}$entry]
}

# Timing on the new wires
extract_spef $level_dir/eco1_edit.spef
read_spef $level_dir/eco1_edit.spef
report_slack $report "after the edit"
close $report

save_stage 1_edit
