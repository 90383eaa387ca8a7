# =============================================================================
# clock_trim_measure.tcl : boundary clock arrivals for each bank clock driver
# =============================================================================
#
# One corner a session. Both levels are read flat, the routed top with its
# extracted wires and every bank from its netlist and SPEF, as the flat timing
# of the finished layout reads them. For each bank, the top's buffer that
# drives the bank's clock pin is given each candidate cell in turn, and the
# clock arrivals at the bank's port registers and at the top's registers on
# the same paths are written down. The trim stage picks from these tables.
#
# Environment: CORNER (SS or FF), PLATFORM_DIR, BANK_NETLIST, BANK_SPEF,
# TOP_NETLIST, TOP_SPEF, TOP_SDC, DRIVERS (bank and driver per line), OUT.

set corner   $::env(CORNER)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

set vt_flavours {RVT LVT SLVT}
source flow/corners.tcl
foreach library [corner_libraries $corner] {
  read_liberty $library
}

read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier soria_fh

set banks {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_bank$index]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "clock_trim_measure: u_bank$index is not linked from the bank netlist"
  }
  lappend banks u_bank$index
}

read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# Constraints as the flat timing reads them
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Bank drivers
set drivers {}
set file [open $::env(DRIVERS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set drivers [lindex $line 0] [lindex $line 1]
  }
}
close $file
foreach bank $banks {
  if {![dict exists $drivers $bank]} {
    error "clock_trim_measure: no clock driver listed for $bank"
  }
}

proc owner {name} {
  if {[regexp {^(u_bank\d+)/} $name -> bank]} {
    return $bank
  }
  return top
}

# Register clock pins of one level among some cells, clock gates and SRAMs left out
proc registers {cells level} {
  set clock_pins {}
  foreach cell $cells {
    if {[owner [get_full_name $cell]] ne $level} {
      continue
    }
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
      continue
    }
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
  }
  return $clock_pins
}

# Earliest and latest of the mean of early and late rising arrival
proc span {pins} {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "clock_trim_measure: [get_full_name $pin] has no clock arrival"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {[llength $times] == 0} {
    error "clock_trim_measure: an empty register set"
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Candidate cells: buffer sizes in the three threshold flavours
set candidates {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
  foreach vt {R L SL} {
    lappend candidates ${size}_ASAP7_75t_$vt
  }
}

# Register branches of the trunk
# A top register belongs to the branch whose first cell moves its clock most
# when that cell is made a delay cell. Every branch moves every register a
# little, through the load on the root's net. A small buffer as the probe
# moved by under 1 ps at FF the registers of a branch that began with a large
# buffer driving a delay cell.
set branches {}
dict for {name driver} $drivers {
  if {![string match u_bank* $name]} {
    dict set branches $name [get_cells $driver]
  }
}
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set top_clock_pins [registers [get_cells *] top]
set member_of {}
set moved_by  {}
dict for {branch cell} $branches {
  set original [get_full_name [get_lib_cells -of_objects $cell]]
  set before [lmap pin $top_clock_pins {arrival $pin}]
  replace_cell $cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
  foreach pin $top_clock_pins time $before {
    set name  [get_full_name $pin]
    set moved [expr {abs([arrival $pin] - $time)}]
    if {$moved > 1.0 && (![dict exists $moved_by $name] || $moved > [dict get $moved_by $name])} {
      dict set member_of $name $branch
      dict set moved_by $name $moved
    }
  }
  replace_cell $cell [lindex [get_lib_cells $original] 0]
}

# Earliest and latest of some top clock pins, by branch
proc branch_spans {pins} {
  set spans {}
  foreach branch [dict keys $::branches] {
    set members [lmap pin $pins {expr {[dict exists $::member_of [get_full_name $pin]] && [dict get $::member_of [get_full_name $pin]] eq $branch ? $pin : [continue]}}]
    if {[llength $members] == 0} {
      lappend spans 0.0 0.0
    } else {
      lappend spans {*}[span $members]
    }
  }
  return $spans
}

set all_bank_registers {}
set all_top_registers  {}
set out [open $::env(OUT) w]
puts $out "# Clock arrivals in ps at corner $corner, the mean of early and late, at each bank's"
puts $out "# port registers and at the top's registers on the same paths, with the bank's"
puts $out "# clock driver given each cell; the current cell is marked with *. The top's"
puts $out "# registers are given by register branch ([join [dict keys $branches] {, }]), 0 where a"
puts $out "# branch has none of them."
puts $out "# bank driver cell bank_early bank_late top_early top_late \[branch_early branch_late ...\] driver_slew"
foreach bank $banks {
  set pins_in  {}
  set pins_out {}
  foreach pin [get_pins $bank/*] {
    set name [string range [get_full_name $pin] [string length $bank/] end]
    if {$name in {core_clk test_mode scan_en} || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend pins_in $pin
    } else {
      lappend pins_out $pin
    }
  }
  set bank_registers [lsort -unique [concat \
    [registers [get_fanout -from $pins_in -endpoints_only -flat -only_cells] $bank] \
    [registers [get_fanin -to $pins_out -startpoints_only -flat -only_cells] $bank]]]
  set top_registers [lsort -unique [concat \
    [registers [get_fanin -to $pins_in -startpoints_only -flat -only_cells] top] \
    [registers [get_fanout -from $pins_out -endpoints_only -flat -only_cells] top]]]

  set driver   [get_cells [dict get $drivers $bank]]
  set original [get_full_name [get_lib_cells -of_objects $driver]]
  set output   [get_pins -of_objects $driver -filter "direction == output"]
  foreach candidate $candidates {
    set lib_cell [lindex [get_lib_cells */$candidate] 0]
    replace_cell $driver $lib_cell
    lassign [span $bank_registers] bank_early bank_late
    lassign [span $top_registers] top_early top_late
    set slew [get_property $output slew_max]
    set mark [expr {[string match */$candidate $original] ? "*" : ""}]
    puts $out [format "%-8s %-28s %-26s %8.1f %8.1f %8.1f %8.1f %s %6.1f" $bank \
      [get_full_name $driver] $candidate$mark $bank_early $bank_late $top_early $top_late \
      [join [lmap time [branch_spans $top_registers] {format %8.1f $time}] " "] $slew]
    flush $out
  }
  replace_cell $driver [lindex [get_lib_cells $original] 0]
  lappend all_bank_registers {*}$bank_registers
  lappend all_top_registers {*}$top_registers
}

# Each register branch's first cell given each cell, with the mean arrival at
# its boundary registers and at every bank's port registers
puts $out "# branch name cell branch_mean bank_mean slew"
set bank_mean [expr {[tcl::mathop::+ {*}[lmap pin $all_bank_registers {arrival $pin}]] / [llength $all_bank_registers]}]
dict for {branch cell} $branches {
  set members [lsort -unique [lmap pin $all_top_registers {expr {[dict exists $member_of [get_full_name $pin]] && [dict get $member_of [get_full_name $pin]] eq $branch ? $pin : [continue]}}]]
  if {[llength $members] == 0} {
    error "clock_trim_measure: the $branch branch clocks no boundary register"
  }
  set original [get_full_name [get_lib_cells -of_objects $cell]]
  set output   [get_pins -of_objects $cell -filter "direction == output"]
  # The cell that stands is always measured, a delay cell included.
  set tried $candidates
  if {[lsearch $tried [file tail $original]] < 0} {
    lappend tried [file tail $original]
  }
  foreach candidate $tried {
    replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $members {arrival $pin}]] / [llength $members]}]
    set mark [expr {[string match */$candidate $original] ? "*" : ""}]
    puts $out [format "branch %-6s %-26s %8.1f %8.1f %6.1f" $branch $candidate$mark $mean $bank_mean [get_property $output slew_max]]
    flush $out
  }
  replace_cell $cell [lindex [get_lib_cells $original] 0]
}
close $out
