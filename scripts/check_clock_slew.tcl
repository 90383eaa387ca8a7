# =============================================================================
# check_clock_slew.tcl : clock-tree slew of one level, mode and corner
# =============================================================================

set level    $::env(SLEW_LEVEL)
set mode     $::env(SLEW_MODE)
set corner   $::env(SLEW_CORNER)
set sdc      $::env(SLEW_SDC)
set out_dir  $::env(SLEW_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

# Limit
# The SDC's clock-path transition limit, unless one is given for a trial.
if {[info exists ::env(SLEW_LIMIT)] && $::env(SLEW_LIMIT) ne ""} {
  set limit $::env(SLEW_LIMIT)
  set limit_source "given"
} else {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $text -> limit]} {
    error "check_clock_slew: $sdc sets no clock-path transition limit"
  }
  set limit_source $sdc
}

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

# Final netlist and wires
read_verilog $::env(SLEW_NETLIST)
link_design $level
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# Every pin of the clock network
# A pin that a clock reaches as a clock, not as data: the clock ports, both
# sides of tree buffers and inverters, clock gates and muxes, and the clock
# pins of registers, SRAMs and hardened blocks.
set checked 0
set over    {}
set worst   -1.0
set worst_pin ""
set pins [concat [get_ports -quiet *] [get_pins -hierarchical *]]
foreach pin $pins {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    error "check_clock_slew: no slew at clock pin [get_full_name $pin]"
  }
  incr checked
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if {$checked == 0} {
  error "check_clock_slew: no clock pin found"
}

# Report
set report [open $out_dir/clock_slew.rpt w]
puts $report "Clock-tree slew of $level, mode $mode, corner $corner"
puts $report "limit $limit ps ($limit_source), $checked clock pins"
puts $report [format "%-60s %9s" pin "slew (ps)"]
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts $report [format "%-60s %9.1f" {*}$entry]
}
close $report

set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
set line [format "%-10s %-5s %-2s  %6d clock pins  worst %6.1f ps  limit %5.1f ps  %4d over  %-44s %s" \
  $level $mode $corner $checked $worst $limit [llength $over] $worst_pin $verdict]
set file [open $out_dir/summary.line w]
puts $file $line
close $file
puts $line
if {$verdict ne "PASS"} {
  exit 1
}
