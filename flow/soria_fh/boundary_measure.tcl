# =============================================================================
# boundary_measure.tcl : routed boundary clock cells tried in each cell
# =============================================================================
#
# On the routed top at one corner, every leaf buffer and clock gate that
# clocks boundary registers, the first-stage cell of a light gate, and every
# stage cell above boundary registers alone is tried in each cell of its
# kind, and the mean clock arrival of the boundary registers below it is
# written for each, beside the mean of each branch's boundary registers as
# routed. boundary_trim.tcl reads the tables of both corners. STAGE names
# the routed stage measured.

source flow/common.tcl
source flow/corners.tcl

set corner $::env(CORNER)
set stage  $::env(STAGE)
set ::clock_tree_built 1
open_corner_stage $stage [list $corner]
extract_spef $level_dir/${stage}_$corner.spef
read_spef $level_dir/${stage}_$corner.spef

set db    [ord::get_db]
set block [ord::get_db_block]

# Boundary registers
# As the tree stage finds them: the top's registers that launch into a
# bank's data inputs or capture its data outputs.
set bank_data_inputs  {}
set bank_data_outputs {}
foreach pin [get_pins -of_objects [get_cells u_bank*]] {
  set port [lindex [split [get_full_name $pin] /] end]
  if {$port in {core_clk test_mode scan_en} || [string match scan_* $port]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend bank_data_inputs $pin
  } else {
    lappend bank_data_outputs $pin
  }
}
set boundary_registers {}
foreach cell [concat [get_fanin -to $bank_data_inputs -startpoints_only -flat -only_cells] \
                [get_fanout -from $bank_data_outputs -endpoints_only -flat -only_cells]] {
  set name [get_full_name $cell]
  if {![string match u_bank* $name] && ![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
    dict set boundary_registers $name 1
  }
}
if {[dict size $boundary_registers] == 0} {
  error "boundary_measure: no top register launches into or captures from a bank"
}

proc timer_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc output_of {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# Mean of the early and late rising arrival, as the flat timing reads it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "boundary_measure: [get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the boundary registers below a cell, through tree cells and
# gates, and the count of other registers below it
proc clock_pins_below {inst} {
  set pins  {}
  set other 0
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|HB|ICG)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
      lassign [clock_pins_below $load] below count
      lappend pins {*}$below
      incr other $count
    } elseif {[dict exists $::boundary_registers [timer_name $load]]} {
      lappend pins [get_pins [timer_name $load]/[[$iterm getMTerm] getName]]
    } else {
      incr other
    }
  }
  return [list $pins $other]
}

proc boundary_clock_pins {inst} {
  return [lindex [clock_pins_below $inst] 0]
}

proc driver_of {inst} {
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  return [[[$input getNet] getFirstOutput] getInst]
}

# A light gate, of a few registers, has a first-stage cell of its own, which
# may be a delay cell. Such a cell scales from SS to FF unlike the buffers,
# so the cell is measured in place of its gate.
proc light_cell {gate} {
  set input [[$gate findITerm CLK] getNet]
  set driver [[$input getFirstOutput] getInst]
  if {[llength [$input getITerms]] == 2 && [string match *_tree_1_* [$driver getName]]} {
    return $driver
  }
  return ""
}

proc mean_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {arrival $pin}]] / double([llength $pins])}]
}

# The register branch above a cell, found up the clock net
proc branch_of {inst} {
  while {1} {
    if {[regexp {^(west|east)_branch_} [$inst getName] -> branch]} {
      return $branch
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      error "boundary_measure: [$inst getName] hangs on no register branch"
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
}

# Drivers of boundary registers: leaf buffers and clock gates
set drivers {}
set branch_pins {}
foreach name [dict keys $boundary_registers] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set inst [$block findInst [get_full_name $driver]]
    if {$inst eq "NULL"} {
      error "boundary_measure: no driver found for [get_full_name $pin]"
    }
    if {[string match ICG* [[$inst getMaster] getName]] && [light_cell $inst] ne ""} {
      set inst [light_cell $inst]
    }
    if {![dict exists $drivers [$inst getName]]} {
      dict set drivers [$inst getName] [branch_of $inst]
    }
    dict lappend branch_pins [dict get $drivers [$inst getName]] $pin
  }
}

# Stage cells above boundary registers alone, up to the top of their tree,
# each with the nearest such cell above it as its parent. The trim carries a
# parent's change down to the cells below it.
set parents {}
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set child $name
  while {1} {
    set up [driver_of $inst]
    if {![string match *_tree_* [$up getName]] || [lindex [clock_pins_below $up] 1] > 0} {
      break
    }
    if {![dict exists $parents $child]} {
      dict set parents $child [$up getName]
    }
    if {[dict exists $drivers [$up getName]]} {
      break
    }
    dict set drivers [$up getName] [dict get $drivers $name]
    set child [$up getName]
    set inst $up
  }
}
# Cells of each kind, in the tree's flavour and the next slower one
set leaf_cells {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
  foreach vt {SL L} {
    lappend leaf_cells BUFx${size}_ASAP7_75t_$vt
  }
}
set gate_cells {}
foreach size {1 2 3 4 5} {
  foreach vt {SL L} {
    lappend gate_cells ICGx${size}_ASAP7_75t_$vt
  }
}
set stage_cells {}
foreach size {4f 6f 8 10 12 12f 16f 24} {
  foreach vt {SL L} {
    lappend stage_cells BUFx${size}_ASAP7_75t_$vt
  }
}
set light_cells {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4f BUFx6f BUFx8} {
  foreach vt {SL L} {
    lappend light_cells ${size}_ASAP7_75t_$vt
  }
}

set table [open $reports/boundary_trim_${stage}_$corner.txt.part w]
puts $table "# mean clock arrival in ps at $corner of each branch's boundary registers, and of"
puts $table "# each driver's boundary registers in each cell, with the nearest measured cell"
puts $table "# above it; * marks the routed cell"
dict for {branch pins} $branch_pins {
  puts $table [format "branch %s %.2f %d" $branch [mean_arrival $pins] [llength $pins]]
}
dict for {name branch} $drivers {
  set inst    [$block findInst $name]
  set routed  [[$inst getMaster] getName]
  set pins    [boundary_clock_pins $inst]
  set output  [get_pins [timer_name $inst]/[[[output_of $inst] getMTerm] getName]]
  if {[string match ICG* $routed]} {
    set cells $gate_cells
  } elseif {![string match *_tree_* $name]} {
    set cells $leaf_cells
  } elseif {[string match *_tree_1_* $name] && [llength [[[output_of $inst] getNet] getITerms]] == 2} {
    set cells $light_cells
  } else {
    set cells $stage_cells
  }
  set parent [expr {[dict exists $parents $name] ? [dict get $parents $name] : "-"}]
  if {$routed ni $cells} {
    lappend cells $routed
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach cell $cells {
    $inst swapMaster [$db findMaster $cell]
    puts $table [format "%s %s %s%s %.2f %.2f %d %s" $branch $name $cell [expr {$cell eq $routed ? "*" : ""}] \
      [mean_arrival $pins] [get_property $output slew_max] [llength $pins] $parent]
  }
  $inst swapMaster [$db findMaster $routed]
  $inst setDoNotTouch $kept
}
close $table
file rename -force $reports/boundary_trim_${stage}_$corner.txt.part $reports/boundary_trim_${stage}_$corner.txt
puts "boundary_measure: [dict size $drivers] drivers of [dict size $boundary_registers] boundary registers at $corner"
