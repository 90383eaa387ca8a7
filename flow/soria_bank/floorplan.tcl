# =============================================================================
# floorplan.tcl : bank outline, SRAM pairs, north pins, taps
# =============================================================================

source flow/common.tcl

read_physical_views
read_views
read_verilog $level_dir/1_synth.v
link_design soria_bank
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

proc area_of {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000.0) / 1000.0}]
}

# Content of the outline
set srams       {}
set sram_area   0.0
set cell_area   0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [area_of $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set scan_growth [expr {$scan_growth + [area_of [$db findMaster $twin]] - [area_of $master]}]
  }
}

# Hold buffers at SRAM inputs
# The macros ask for about 50 ps of hold at every corner, some five buffers
# on each input that logic drives, and their area counts into the outline.
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffers_per_pin 5
set sram_inputs 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set constant 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {!$constant} {
      incr sram_inputs
    }
  }
}
set hold_area [expr {$buffers_per_pin * $sram_inputs * [area_of $hold_buffer]}]

# Outline at 54 % utilization, 132 high to 121 wide
set utilization 0.54
set aspect      [expr {132.0 / 121.0}]
set tap         [$db findMaster TAPCELL_ASAP7_75t_R]
set site        [$tap getSite]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]
set tap_distance 25.0
set content     [expr {$cell_area + $scan_growth + $hold_area + $sram_area}]
set first_width [expr {sqrt($content / $utilization / $aspect)}]
set tap_count   [expr {$first_width * $aspect / $row_height * (ceil($first_width / $tap_distance) + 2)}]
set content     [expr {$content + $tap_count * [area_of $tap]}]
set core_width  [snap [expr {sqrt($content / $utilization / $aspect)}] 0.432]
set core_height [snap [expr {$content / $utilization / $core_width}] $row_height]

# Pins sit in a margin above the core, clear of the straps
set pin_margin [expr {4 * $row_height}]
set die_height [expr {$core_height + $pin_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $core_width $die_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM pairs along the south edge
# Each pair faces its pin edges across a compare channel: the west way is
# turned (R180, pins east), the east way is flipped (MX, pins west), and the
# backs of neighbouring pairs abut. Both orientations bring the read data pins
# to the top of the macro, beside the compare and event logic in the north
# band, and leave the address and control pins at the bottom, whose paths
# from the arbiter have slack to spare. Macros stay flush with the core edge,
# because row pieces under 14 um beside a macro get no taps.
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set way_names   [lsort -dictionary [lmap sram $srams {$sram getName}]]
set pair_count  [expr {([llength $way_names] + 1) / 2}]
set slot_width  [snap [expr {$core_width / $pair_count}] $site_width]
set pin_edges   {}
set way 0
foreach name $way_names {
  set slot_west [expr {($way / 2) * $slot_width}]
  if {$way % 2 == 0} {
    place_macro -macro_name $name -location [list $slot_west 0] -orientation R180
    lappend pin_edges [expr {$slot_west + $sram_width}] east
  } else {
    set slot_east [expr {min($slot_west + $slot_width, $core_width)}]
    place_macro -macro_name $name -location [list [expr {$slot_east - $sram_width}] 0] -orientation MX
    lappend pin_edges [expr {$slot_east - $sram_width}] west
  }
  [$block findInst $name] setPlacementStatus FIRM
  incr way
}

# Room for hold buffers at the SRAM pins
# A strip along each pin edge, inside the end caps of the rows, is held to
# half density. It is wide enough for the hold buffers of that SRAM's inputs
# and never under 2 um.
set row_halo      1.08
set end_cap       [ord::dbu_to_microns [$tap getWidth]]
set strip_density 50
set strip_area    [expr {$hold_area / [llength $srams] / (1.0 - $strip_density / 100.0)}]
set strip_width   [expr {ceil(max(2.0, $strip_area / $sram_height) / $site_width) * $site_width}]
foreach {edge side} $pin_edges {
  if {$side eq "east"} {
    set start [expr {ceil(($edge + $row_halo) / $site_width - 1e-6) * $site_width + $end_cap}]
    set strip [list $start 0 [expr {$start + $strip_width}] $sram_height]
  } else {
    set end   [expr {floor(($edge - $row_halo) / $site_width + 1e-6) * $site_width - $end_cap}]
    set strip [list [expr {$end - $strip_width}] 0 $end $sram_height]
  }
  create_blockage -region $strip -max_density $strip_density
}

# Taps
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       $tap_distance \
  -halo_width_x   $row_halo \
  -halo_width_y   $row_halo \
  -row_min_width  14

# North pins in a fixed west to east order
# The top relies on this order for every copy of the bank. Requests are
# interleaved bit by bit across the four lanes, so each queue bit and its
# arbitration mux lie together. The clock pin and scan_en, which reach every
# flop, take the middle of the edge.
set pin_order {}
foreach lane {0 1 2 3} {
  lappend pin_order req${lane}_valid
}
for {set bit 168} {$bit >= 0} {incr bit -1} {
  foreach lane {0 1 2 3} {
    lappend pin_order "req${lane}_data\[$bit\]"
  }
}
lappend pin_order ev_valid ev_miss
for {set bit 111} {$bit >= 0} {incr bit -1} {
  lappend pin_order "ev_data\[$bit\]"
}
foreach lane {0 1 2 3} {
  lappend pin_order "req_credit\[$lane\]"
}
lappend pin_order tw_valid "tw_way\[1\]" "tw_way\[0\]"
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend pin_order "tw_set\[$bit\]"
}
for {set bit 107} {$bit >= 0} {incr bit -1} {
  lappend pin_order "tw_data\[$bit\]"
}
lappend pin_order tw_done table_ready core_rst_n test_mode
foreach chain {0 1 2 3} {
  lappend pin_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set placed [lsort [concat $pin_order core_clk scan_en]]
if {$ports ne $placed} {
  error "bank ports and pin order differ"
}

set pin_layer    M5
set track_pitch  0.048
set track_offset 0.012
set corner_keep  2.0
set pins         [linsert $pin_order [expr {[llength $pin_order] / 2}] core_clk scan_en]
set pin_spacing  [expr {($core_width - 2 * $corner_keep) / [llength $pins]}]
set slot 0
foreach pin $pins {
  set x [expr {$corner_keep + ($slot + 0.5) * $pin_spacing}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $pin -layer $pin_layer -force_to_die_boundary -location [list $x $die_height]
  incr slot
}

# Reports
set report [open $reports/floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "cells of the netlist" $cell_area]
puts $report [format "%-28s %10.1f um2" "scan flop growth" $scan_growth]
puts $report [format "%-28s %10.1f um2 (%d inputs)" "hold buffers at SRAMs" $hold_area $sram_inputs]
puts $report [format "%-28s %10.1f um2" "SRAMs" $sram_area]
puts $report [format "%-28s %10.1f um2" "taps (estimate)" [expr {$tap_count * [area_of $tap]}]]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $core_width $die_height]
puts $report [format "%-28s %10.3f um" "hold buffer strip" $strip_width]
foreach name $way_names {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  puts $report [format "%-40s %-3s %8.3f %8.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report
report_design_area

save_stage 2_floorplan
