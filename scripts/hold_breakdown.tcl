# =============================================================================
# hold_breakdown.tcl : hold-repair chains of one level by endpoint group
# =============================================================================

set level    $::env(HOLD_LEVEL)
set corner   $::env(HOLD_CORNER)
set sdc      $::env(HOLD_SDC)
set out      $::env(HOLD_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir [file dirname $out]

# Physical views for the router's timer
set in_router [expr {[info commands read_lef] ne ""}]
if {$in_router} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
}

# Libraries of one corner, with the bank's view of that corner at the top
set vt_flavours {RVT LVT SLVT}
source flow/corners.tcl
foreach library [corner_libraries $corner] {
  read_liberty $library
}

# Final netlist, wires and functional constraints
read_verilog $::env(HOLD_NETLIST)
link_design $level
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# Hold cells
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells] == 0} {
  error "hold_breakdown: no hold cell in $::env(HOLD_NETLIST)"
}

proc is_hold {cell} {
  return [string match hold* [get_name $cell]]
}

proc input_pin {cell} {
  set pins [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $pins] != 1} {
    error "hold_breakdown: [get_full_name $cell] has [llength $pins] inputs"
  }
  return $pins
}

proc output_pin {cell} {
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "hold_breakdown: [get_full_name $cell] has [llength $pins] outputs"
  }
  return $pins
}

# Loads of a hold cell: input pins of cells and output ports on its net
proc loads {cell} {
  set net [get_nets -of_objects [output_pin $cell]]
  return [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

# A chain starts at a hold cell whose input is driven by no hold cell.
proc driven_by_hold {cell} {
  set net [get_nets -of_objects [input_pin $cell]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[is_hold [get_cells -of_objects $driver]]} {
      return 1
    }
  }
  return 0
}

# Kinds of load and path end
set register_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set register_pins [get_full_name $pin] 1
}

proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell ref_name] eq "fakeram_256x128"} {
    return sram
  }
  if {[get_property $cell ref_name] eq "soria_bank"} {
    return bank
  }
  if {[get_property $cell is_clock_gate] || [dict exists $::register_pins $name]} {
    return register
  }
  return logic
}

# Port family of a top input
proc port_family {name} {
  switch -glob -- $name {
    rx*       { return rx }
    ahb_*     { return ahb }
    fab_rst_n { return ahb }
    scan_*    { return test }
    test_mode { return test }
    default   { return other_port }
  }
}

# Group of one path through a chain, from where it starts and where it ends
proc group {start_name end_pin} {
  set end_kind [pin_kind $end_pin]
  set from_port [expr {$start_name ne "" && [string first / $start_name] < 0}]
  if {$::level eq "soria_bank"} {
    if {$end_kind eq "sram"} {
      return sram_input
    }
    if {$end_kind eq "register" && $from_port} {
      return bank_input
    }
    return bank_internal
  }
  if {$end_kind eq "bank"} {
    return top_bank
  }
  if {$from_port} {
    return top_[port_family $start_name]
  }
  if {$end_kind eq "port" || [string match u_egress.* [get_full_name $end_pin]]} {
    return egress
  }
  return top_internal
}

# Fallback startpoint of an untimed chain: an input port in its fan-in, if any
proc fanin_start {pin} {
  set first ""
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
    set name [get_full_name $start]
    if {[string first / $name] < 0} {
      return $name
    }
    if {$first eq ""} {
      set first $name
    }
  }
  return $first
}

proc number {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Early arrival at a pin, rise and fall
proc early_arrival {pin} {
  return [list [number [get_property $pin arrival_min_rise]] [number [get_property $pin arrival_min_fall]]]
}

# Each chain from its first cell
# A chain may branch. Its members are found forward through hold cells, and
# its loads are the first pins that are not hold cells, with the number of
# hold cells in front of each.
set chains {}
set seen   [dict create]
foreach cell $hold_cells {
  if {[driven_by_hold $cell]} {
    continue
  }
  set members {}
  set ends    {}
  set queue   [list [list $cell 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry member depth
    set name [get_full_name $member]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend members $name
    foreach load [loads $member] {
      set load_name [get_full_name $load]
      if {[string first / $load_name] >= 0 && [is_hold [get_cells -of_objects $load]]} {
        lappend queue [list [get_cells -of_objects $load] [expr {$depth + 1}]]
      } else {
        lappend ends [list $load $depth]
      }
    }
  }
  lappend chains [list $cell $members $ends]
}
if {[dict size $seen] != [llength $hold_cells]} {
  error "hold_breakdown: [expr {[llength $hold_cells] - [dict size $seen]}] hold cells belong to no chain"
}

# Worst hold path through each load of each chain
# The pad is the early arrival at the load less that at the chain's input,
# the cells' and wires' delay through the chain as hold sees it. An untimed
# load (a false path or a constant) is grouped by its fan-in alone.
set file [open $out.part w]
puts $file [join {record level corner chain cells depth loads group groups start end bit slack pad} \t]
set untimed 0
foreach chain $chains {
  lassign $chain first members ends
  set first_pin [input_pin $first]
  set chain_input [get_full_name $first_pin]
  set best ""
  set groups {}
  set chain_pad ""
  set chain_depth 0
  foreach entry $ends {
    lassign $entry load depth
    set load_name [get_full_name $load]
    set paths [find_timing_paths -through $first_pin -through $load -path_delay min \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] > 0} {
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      set end_pin [get_property $path endpoint]
      set slack [number [get_property $path slack]]
      set input_time ""
      set load_time ""
      foreach point [get_property $path points] {
        set point_name [get_full_name [get_property $point pin]]
        if {$point_name eq $chain_input} {
          set input_time [get_property $point arrival]
        } elseif {$point_name eq $load_name} {
          set load_time [get_property $point arrival]
        }
      }
      set pad ""
      if {$input_time ne "" && $load_time ne ""} {
        set pad [expr {$load_time - $input_time}]
      }
    } else {
      incr untimed
      set start [fanin_start $first_pin]
      set end_pin $load
      set slack ""
      set pad ""
      if {[string first / $load_name] >= 0} {
        set times {}
        foreach input_time [early_arrival $first_pin] load_time [early_arrival $load] {
          if {$input_time ne "" && $load_time ne ""} {
            lappend times [expr {$load_time - $input_time}]
          }
        }
        if {[llength $times] > 0} {
          set pad [tcl::mathfunc::min {*}$times]
        }
      }
    }
    set load_group [group $start $end_pin]
    if {$load_group ni $groups} {
      lappend groups $load_group
    }
    if {$pad ne "" && ($chain_pad eq "" || $pad > $chain_pad)} {
      set chain_pad $pad
      set chain_depth $depth
    }

    # The chain takes the group of its worst load.
    set key [expr {$slack eq "" ? 1e9 : $slack}]
    if {$best eq "" || $key < [lindex $best 0]} {
      set best [list $key $load_group $start [get_full_name $end_pin] $slack $load_name]
    }
  }
  if {$best eq ""} {
    set best [list 1e9 unloaded "" "" "" ""]
  }
  lassign $best key chain_group start end slack worst_load
  set bit ""
  if {$chain_group eq "top_bank"} {
    regsub {^u_bank\d+/} $worst_load "" bit
  } elseif {$chain_group eq "bank_input"} {
    set bit $start
  }
  if {$chain_depth == 0} {
    set chain_depth [llength $members]
  }
  set fields [list chain $level $corner [get_full_name $first] [llength $members] $chain_depth [llength $ends] \
    $chain_group [join $groups ,] $start $end $bit]
  lappend fields [expr {$slack eq "" ? "" : [format %.2f $slack]}]
  lappend fields [expr {$chain_pad eq "" ? "" : [format %.2f $chain_pad]}]
  puts $file [join $fields \t]
}

# Hold slack at the bank pins
# The top's figures at each bank input, against the bank view's own hold
# requirement, for the estimate of pads that move from the banks to the top.
if {$level eq "soria_fh"} {
  foreach bank [get_cells -quiet -filter "ref_name == soria_bank" *] {
    foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
      set name [get_full_name $pin]
      regsub {^u_bank\d+/} $name "" bit
      if {$bit in {core_clk test_mode scan_en}} {
        continue
      }
      set slack [number [get_property $pin slack_min]]
      set fields [list pin $level $corner $name "" "" "" "" "" "" "" $bit]
      lappend fields [expr {$slack eq "" ? "" : [format %.2f $slack]}] ""
      puts $file [join $fields \t]
    }
  }
}
close $file
file rename -force $out.part $out

puts [format "%-10s %-2s  %5d hold cells  %5d chains  %4d loads untimed" \
  $level $corner [llength $hold_cells] [llength $chains] $untimed]
