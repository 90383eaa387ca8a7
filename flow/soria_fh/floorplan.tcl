# =============================================================================
# floorplan.tcl : top die, bank rows around the spine, edge pins
# =============================================================================

source flow/common.tcl

read_physical_views
read_views
read_verilog $level_dir/1_synth.v
link_design soria_fh
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

proc snap {value step} {
  return [expr {round(round($value / $step) * $step * 1000.0) / 1000.0}]
}

# Banks in name order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks       [lsort -dictionary $banks]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Die
# The spine carries about 1,500 wires across its busiest cut, between
# columns 2 and 3. Half of its M4 and M6 tracks hold them in 82 um, and
# 95 um leaves margin. Banks and channels stand on a 0.432 um step, where
# sites and M5 tracks meet, so every copy's pins fall on the top's tracks.
# The west and east strips take what the 1.6 aspect leaves, two to one.
set tap          [$db findMaster TAPCELL_ASAP7_75t_R]
set row_height   [ord::dbu_to_microns [[$tap getSite] getHeight]]
set step         0.432
set spine_height [snap 95.0 $row_height]
set channel      [expr {floor(10.0 / $step) * $step}]
set die_height   [expr {2 * $bank_height + $spine_height}]
set die_width    [snap [expr {1.6 * $die_height}] $step]
set strips       [expr {$die_width - 4 * $bank_width - 3 * $channel}]
set west_strip   [snap [expr {$strips * 2.0 / 3.0}] $step]
set spine_bottom $bank_height
set spine_top    [expr {$bank_height + $spine_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bank rows
# Banks 0 to 3 form the north row, mirrored so that their pin edges face the
# spine, and banks 4 to 7 the south row, upright. Column c holds banks c and
# c + 4, west to east.
set bank 0
foreach name $banks {
  set column [expr {$bank % 4}]
  set x [expr {$west_strip + $column * ($bank_width + $channel)}]
  if {$bank < 4} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation MX
  } else {
    place_macro -macro_name $name -location [list $x 0] -orientation R0
  }
  [$block findInst $name] setPlacementStatus FIRM
  incr bank
}

# Taps
# Rows in the channels between banks are narrower than 14 um and get no
# taps, so they are dropped, and the channels hold no cells.
set row_halo 1.08
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       25 \
  -halo_width_x   $row_halo \
  -halo_width_y   $row_halo \
  -row_min_width  14

# Edge pins
proc place_edge_pins {pins x low high} {
  set pitch  0.048
  set offset 0.012
  set spacing [expr {($high - $low) / [llength $pins]}]
  set slot 0
  foreach pin $pins {
    set y [expr {$high - ($slot + 0.5) * $spacing}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer M4 -force_to_die_boundary -location [list $x $y]
    incr slot
  }
  return [llength $pins]
}

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc lane {prefix} {
  return [concat ${prefix}_valid [bus ${prefix}_data 159 0] ${prefix}_ready]
}

# Ingress lanes at the spine's west mouth, north to south, with the core
# clock and reset at the spine's centre line
set mouth [concat [lane rx0] [lane rx1] core_clk core_rst_n [lane rx2] [lane rx3]]

# Bus, fabric clock and test inputs beside the mouth, to the north
set beside [concat \
  ahb_hsel [bus ahb_haddr 31 0] [bus ahb_htrans 1 0] ahb_hwrite [bus ahb_hsize 2 0] \
  [bus ahb_hburst 2 0] [bus ahb_hprot 3 0] [bus ahb_hwdata 31 0] ahb_hready \
  ahb_hreadyout ahb_hresp [bus ahb_hrdata 31 0] \
  fab_clk fab_rst_n test_mode scan_en [bus scan_in 36 0]]
set beside_pitch 0.192

# Event lanes on the east edge in bank order, north to south, with the scan
# outputs between the rows
set events {}
foreach lane {0 1 2 3} {
  lappend events {*}[concat ev${lane}_valid [bus ev${lane}_data 111 0]]
}
lappend events {*}[bus scan_out 36 0]
foreach lane {4 5 6 7} {
  lappend events {*}[concat ev${lane}_valid [bus ev${lane}_data 111 0]]
}

set placed 0
incr placed [place_edge_pins $mouth 0 $spine_bottom $spine_top]
incr placed [place_edge_pins $beside 0 $spine_top [expr {$spine_top + [llength $beside] * $beside_pitch}]]
incr placed [place_edge_pins $events $die_width 2.0 [expr {$die_height - 2.0}]]

set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$ports ne [lsort [concat $mouth $beside $events]] || $placed != [llength $ports]} {
  error "top ports and pin lists differ"
}

# Event output registers beside their pins
# Each register behind an evB pin is placed in its pin's row at the east end
# of the strip and held there. Left to the placer, these registers settle
# halfway between the banks and the pins, where the 320 ps output budget
# fails while their inputs have half a cycle to spare. Each slot is as wide as
# the register's scan twin.
proc register_behind {net} {
  while {$net ne "NULL"} {
    set inputs {}
    set inst   ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set die_east [ord::microns_to_dbu $die_width]
set taken    {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == $die_east} {
    dict set taken [$box yMin] [list $row [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [dict exists $taken [$box yMin]] && [$box xMax] == $die_east} {
    lassign [dict get $taken [$box yMin]] row
    dict set taken [$box yMin] [list $row [$box xMin]]
  }
}

set row_step [ord::microns_to_dbu $row_height]
set egress   0
foreach pin $events {
  set bterm    [$block findBTerm $pin]
  set register [register_behind [$bterm getNet]]
  if {$register eq "" || [string match scan_out* $pin]} {
    continue
  }
  set master [$register getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set master [$db findMaster $twin]
  }
  set box [$bterm getBBox]
  set y   [expr {(([$box yMin] + [$box yMax]) / 2) / $row_step * $row_step}]
  lassign [dict get $taken $y] row east
  set site [[$row getSite] getWidth]
  set x    [expr {(($east - [$master getWidth] - [[$row getBBox] xMin]) / $site) * $site + [[$row getBBox] xMin]}]
  $register setOrient [$row getOrient]
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  dict set taken $y [list $row $x]
  incr egress
}

# Reports
set report [open $reports/floorplan.rpt w]
puts $report [format "%-16s %9.3f x %.3f um (aspect %.3f)" die $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "%-16s %9.3f x %.3f um" bank $bank_width $bank_height]
puts $report [format "%-16s %9.3f um" spine $spine_height]
puts $report [format "%-16s %9.3f um" channel $channel]
puts $report [format "%-16s %9.3f um" "west strip" $west_strip]
puts $report [format "%-16s %9.3f um" "east strip" [expr {$strips - $west_strip}]]
puts $report [format "%-16s %9d" "egress flops" $egress]
foreach name $banks {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  puts $report [format "%-16s %-3s %9.3f %9.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report
report_design_area

save_stage 2_floorplan
