# =============================================================================
# common.tcl : shared steps of the LANE_STALLED ECO stages
# =============================================================================

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
set db    [ord::get_db]
set block [ord::get_db_block]

# A stage of the ECO, or the released database it starts from
proc open_eco_stage {name} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  if {$name eq "start"} {
    read_db $::env(ECO_START)
  } else {
    read_db $::level_dir/$name.odb
  }
  read_constraints
  set ::block [ord::get_db_block]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Net connections
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Scan pins that a load reaches through buffers alone, or {} where any
# branch reaches another pin
proc scan_pins_behind {term} {
  set inst [$term getInst]
  if {[[$term getMTerm] getName] eq "SI"} {
    return [list $term]
  }
  if {![is_buffer $inst]} {
    return {}
  }
  set found {}
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
    return {}
  }
  foreach load [net_loads $output] {
    set behind [scan_pins_behind $load]
    if {$behind eq {}} {
      return {}
    }
    lappend found {*}$behind
  }
  return $found
}

# The load of a flop's output net that carries the chain on, directly or
# through buffers that serve the chain alone
proc chain_load {net} {
  set links {}
  foreach load [net_loads $net] {
    if {[scan_pins_behind $load] ne {}} {
      lappend links $load
    }
  }
  if {[llength $links] != 1} {
    error "eco: [llength $links] chain links on [$net getName]: [lmap link $links {term_name $link}]"
  }
  return [lindex $links 0]
}

# Cells that only fed a removed cell go too, back to a register, a port or a
# cell with other loads. The names of their input nets are kept, because
# those nets lose a load and are routed anew.
set inputs_of_removed {}
proc remove_unloaded {net removed_name} {
  upvar $removed_name removed
  if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      lappend inputs [$term getNet]
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  foreach input $inputs {
    lappend ::inputs_of_removed [$input getName]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input removed
  }
}

# Wires of the given nets are taken up, so that the incremental global route
# and the detailed route lay them anew
proc destroy_wires {nets} {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc report_slack {report label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-40s %8.1f ps" "$label, setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $report [format "%-40s %8.1f ps" "$label, hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Detailed route of what the ECO changed
proc route_changes {drc_report} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
}
