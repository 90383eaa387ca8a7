# =============================================================================
# finish.tcl : fillers, final database and chains of the ECO top
# =============================================================================

source flow/eco1/common.tcl

open_eco_stage 2_repair

# Fillers in the gaps that the ECO opened, under names of their own so that
# none repeats a released filler's name
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $reports/final_legality.rpt

save_stage 8_finish
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# Scan chains as built
# Each chain is walked from its scan_in port, through buffers, from SI to
# the flop's QN and on, to its scan_out port. The listing has the form of
# the stitch stage's, for the shift simulation.
# Repair may have put a chain link and functional loads behind one buffer,
# so the walk follows every buffer.
proc next_scan_pins {net} {
  set found {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend found $load
    } elseif {[is_buffer $inst]} {
      lappend found {*}[next_scan_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach term [$net getBTerms] {
    if {[$term getName] eq $port} {
      return 1
    }
  }
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[is_buffer $inst] && [reaches_port [[$inst findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

set listing [open $reports/scan_chains.txt w]
puts $listing "# chain clock scan_in scan_out length, then its flops from scan_in to scan_out"
foreach chain $scan_chains {
  lassign $chain clock scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  while {![reaches_port $net $scan_out]} {
    set pins [next_scan_pins $net]
    if {[llength $pins] != 1} {
      error "eco: chain $scan_in: [llength $pins] scan inputs after [$net getName]"
    }
    set flop [[lindex $pins 0] getInst]
    lappend flops [$flop getName]
    if {[llength $flops] > 5000} {
      error "eco: chain $scan_in does not reach $scan_out"
    }
    set net [[$flop findITerm QN] getNet]
  }
  puts $listing "chain $clock $scan_in $scan_out [llength $flops]"
  foreach name $flops {
    puts $listing "  $name"
  }
}
close $listing

# Timing on extracted wires at both corners
extract_spef $level_dir/6_final.spef $level_dir/6_final.def
read_spef $level_dir/6_final.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

set summary [open $reports/final_summary.rpt w]
report_slack $summary "final"

# Cell counts
set counts {cells 0 flops 0 hold_cells 0 fillers 0 eco_fillers 0 slvt 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  if {[string match FILLER* $master]} {
    dict incr counts fillers
    if {[string match ECO1_FILLER_* [$inst getName]]} {
      dict incr counts eco_fillers
    }
    continue
  }
  dict incr counts cells
  if {[regexp {^(SDF|DFF)} $master]} {
    dict incr counts flops
  }
  if {[string match HB* $master]} {
    dict incr counts hold_cells
  }
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
}
dict for {kind count} $counts {
  puts $summary [format "%-40s %8d" [string map {_ " "} $kind] $count]
}
close $summary
