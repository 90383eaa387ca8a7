# =============================================================================
# flat_timing.tcl : both levels timed flat, with boundary clock skew
# =============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set sdc        $::env(FLAT_SDC)
set out_dir    $::env(FLAT_DIR)
set platform   $::env(PLATFORM_DIR)
set skew_limit 15.0
file mkdir $out_dir

# Physical views
# The router's timer links through its database, which needs the cells' LEF,
# and keeps the bank instances only with -hier. OpenSTA needs neither.
set in_router [expr {[info commands read_lef] ne ""}]
if {$in_router} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
}

# Libraries of one corner
set vt_flavours {RVT LVT SLVT}
source flow/corners.tcl
foreach library [corner_libraries $corner] {
  read_liberty $library
}

# Both netlists, linked flat
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {$in_router} {
  link_design -hier soria_fh
} else {
  link_design soria_fh
}

# Every bank must come from its netlist, never from a timing view.
set banks {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_bank$index]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "flat_timing: u_bank$index is not linked from the bank netlist"
  }
  lappend banks u_bank$index
}

# Parasitics
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# Constraints
# The top's SDC counts its port budgets from the mean clock arrival at its
# own registers, as the top's sign-off sees them beside the banks' timing
# views. Flat, the banks' registers would join that mean, so the clock is
# held out of the banks while the SDC is read and let in again after.
set bank_clock_entries {}
foreach bank $banks {
  foreach pin [get_pins -of_objects [get_nets $bank/core_clk]] {
    if {![get_property $pin is_hierarchical]} {
      lappend bank_clock_entries $pin
    }
  }
}
set_disable_timing $bank_clock_entries
set ::clock_tree_built 1
read_sdc $sdc
set top_mean [mean_clock_arrival core_clk]
unset_disable_timing $bank_clock_entries
set_propagated_clock [all_clocks]
set all_mean [mean_clock_arrival core_clk]

# The SRAMs' view is typical only. The banks' SDC derates it by 10 %, and
# the top's SDC has no SRAM to name, so the derate is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set problems {}
set report   $out_dir/flat.rpt
set file     [open $report w]
puts $file "Flat timing of soria_fh with eight soria_bank netlists, mode $mode, corner $corner"
puts $file "SDC [file normalize $sdc]"
puts $file [format "core_clk mean arrival %.1f ps at the top's registers, %.1f ps at all registers" $top_mean $all_mean]
puts $file ""

# Annotation
# A driver without parasitics must drive nothing: the unused SRAM read bits
# and spare adder outputs have no net in the SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
if {![regexp {Found (\d+) partially} $annotation -> partial]} {
  set partial unknown
}
puts $file "Parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads, $partial partially annotated"
if {[llength $loaded] > 0 || $partial ne "0"} {
  lappend problems "[llength $loaded] loaded drivers without parasitics, $partial partial"
  puts $file "  [join [lrange $loaded 0 9] "\n  "]"
}

# Registers of the boundary
# Bank port registers take a bank input at D or drive a bank output. Top
# boundary registers launch into a bank input or capture a bank output.
# Clock gates and SRAMs are no sinks of the tree and are left out.
proc owner {name} {
  if {[regexp {^(u_bank\d+)/} $name -> bank]} {
    return $bank
  }
  return top
}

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

# Mean of the early and late arrival of the rising clock edge
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Earliest, latest and mean arrival of some clock pins, and those unclocked
proc span {pins} {
  set times {}
  set unclocked {}
  foreach pin $pins {
    set time [clock_arrival $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return [list "" "" "" $unclocked]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $unclocked]
}

proc span_text {count early late mean} {
  return [format "%5d %7.1f-%-7.1f %7.1f" $count $early $late $mean]
}

# Registers the clock reaches
# OpenSTA passes no clock through a clock gate whose enable is held at 1, as
# in shift, and leaves the registers behind it untimed. Every register must
# see its clock.
set bank_clocks {}
set bank_data   {}
set unclocked   0
foreach pin [all_registers -clock_pins] {
  dict lappend bank_clocks [owner [get_full_name $pin]] $pin
  if {[clock_arrival $pin] eq ""} {
    incr unclocked
  }
}
foreach pin [all_registers -data_pins] {
  dict lappend bank_data [owner [get_full_name $pin]] $pin
}
puts $file "Registers: $unclocked clock pins without a clock arrival"
if {$unclocked > 0} {
  lappend problems "$unclocked register clock pins unclocked"
}

# Setup and hold over the whole die
proc violators {side} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
      incr count
    }
  }
  return $count
}

set figures {}
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [violators $side]
  dict set figures $check [list $worst $total $count]
  puts $file [format "%-6s worst %9.1f ps   tns %10.1f ps   %6d violating endpoints" $check $worst $total $count]
  if {$count > 0} {
    lappend problems "$count $check violations"
  }
}
puts $file ""

# Boundary pins of each bank
# The clock pin carries no data. Scan ports, test_mode and scan_en meet the
# tester's pins, not top registers, so their paths are reported apart, in the
# scan columns, and stay out of the skew sets. test_mode and scan_en are held
# by case analysis in the functional mode and timed in the shift mode.
proc pin_name {bank pin} {
  return [string range [get_full_name $pin] [string length $bank/] end]
}

set bank_inputs  {}
set bank_outputs {}
set bank_scan    {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set name [pin_name $bank $pin]
    if {$name eq "core_clk"} {
      continue
    }
    if {[string match scan_* $name] || $name eq "test_mode"} {
      dict lappend bank_scan $bank $pin
    } elseif {[get_property $pin direction] eq "input"} {
      dict lappend bank_inputs $bank $pin
    } else {
      dict lappend bank_outputs $bank $pin
    }
  }
}

# Worst slack of the paths through some pins, or none
proc worst_through {pins side} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figure {value} {
  if {$value eq ""} {
    return [format "%8s" none]
  }
  return [format "%8.1f" $value]
}

# Paths across each bank's edge
puts $file "Worst slack in ps of the paths through each bank's pins, from the top into the"
puts $file "bank, from the bank out to the top and through its scan and test ports, and of hold"
puts $file "inside the bank."
puts $file ""
puts $file [format "%-8s %8s %8s %8s %8s %8s %8s %8s" bank "in set" "in hold" "out set" "out hld" "scan set" "scan hld" "inside"]
set inside_hold ""
foreach bank $banks {
  set slacks {}
  foreach pins [list [dict get $bank_inputs $bank] [dict get $bank_outputs $bank] [dict get $bank_scan $bank]] {
    foreach side {max min} {
      lappend slacks [figure [worst_through $pins $side]]
    }
  }
  set hold ""
  foreach end [find_timing_paths -from [dict get $bank_clocks $bank] -to [dict get $bank_data $bank] -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$hold eq "" || $slack < $hold} {
      set hold $slack
    }
  }
  if {$hold ne "" && ($inside_hold eq "" || $hold < $inside_hold)} {
    set inside_hold $hold
  }
  puts $file [format "%-8s %s %s" $bank [join $slacks " "] [figure $hold]]
}
puts $file ""

# Clock skew across each bank's edge
puts $file "Clock arrival in ps, the mean of early and late, at each bank's port registers and"
puts $file "at the top's registers on the same paths. Off mean is the farthest top register"
puts $file "from the mean of the bank's, and skew the widest gap between a register of each"
puts $file "level, held to $skew_limit ps."
puts $file ""
set skew_header [format "%-8s %5s %23s   %5s %23s %8s %8s %8s" bank banks "earliest-latest mean" tops "earliest-latest mean" "mean gap" "off mean" skew]
puts $file $skew_header
set worst_skew      -1.0
set worst_skew_bank ""
set top_launch      {}
set top_capture     {}
set skew_rows       {}
foreach bank $banks {
  set inputs  [dict get $bank_inputs $bank]
  set outputs [dict get $bank_outputs $bank]
  set bank_registers [lsort -unique [concat \
    [registers [get_fanout -from $inputs -endpoints_only -flat -only_cells] $bank] \
    [registers [get_fanin -to $outputs -startpoints_only -flat -only_cells] $bank]]]
  dict set top_launch $bank [registers [get_fanin -to $inputs -startpoints_only -flat -only_cells] top]
  dict set top_capture $bank [registers [get_fanout -from $outputs -endpoints_only -flat -only_cells] top]
  set top_registers [lsort -unique [concat [dict get $top_launch $bank] [dict get $top_capture $bank]]]
  lassign [span $bank_registers] bank_early bank_late bank_mean bank_unclocked
  lassign [span $top_registers] top_early top_late top_mean top_unclocked
  set unclocked [expr {[llength $bank_unclocked] + [llength $top_unclocked]}]
  if {$unclocked > 0} {
    lappend problems "$bank: $unclocked boundary registers unclocked"
  }
  if {$bank_early eq "" || $top_early eq ""} {
    lappend problems "$bank: no boundary registers found"
    dict set skew_rows $bank [format "%-8s %s" $bank "no boundary registers"]
    puts $file [dict get $skew_rows $bank]
    continue
  }
  set gap  [expr {$top_mean - $bank_mean}]
  set off  [expr {max($bank_mean - $top_early, $top_late - $bank_mean)}]
  set skew [expr {max($bank_late - $top_early, $top_late - $bank_early)}]
  if {$skew > $worst_skew} {
    set worst_skew      $skew
    set worst_skew_bank $bank
  }
  if {$skew > $skew_limit} {
    lappend problems [format "%s: boundary skew %.1f ps" $bank $skew]
  }
  dict set skew_rows $bank [format "%-8s %s   %s %s %s %s" $bank \
    [span_text [llength $bank_registers] $bank_early $bank_late $bank_mean] \
    [span_text [llength $top_registers] $top_early $top_late $top_mean] \
    [figure $gap] [figure $off] [figure $skew]]
  puts $file [dict get $skew_rows $bank]
}
puts $file ""

# Worst paths
set all_inputs  [concat {*}[dict values $bank_inputs]]
set all_outputs [concat {*}[dict values $bank_outputs]]
set all_scan    [concat {*}[dict values $bank_scan]]
close $file
foreach title {"Top to bank" "Bank to top" "Scan and test ports of the banks"} pins [list $all_inputs $all_outputs $all_scan] {
  foreach side {max min} check {setup hold} {
    set file [open $report a]
    puts $file "=============================================================================="
    puts $file "$title, $check"
    puts $file "=============================================================================="
    close $file
    report_checks -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
  }
}
foreach side {max min} check {setup hold} {
  set file [open $report a]
  puts $file "=============================================================================="
  puts $file "Whole die, $check, violating endpoints"
  puts $file "=============================================================================="
  close $file
  report_checks -path_delay $side -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $report
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
}

# Path reports with every point
set path_fields {slew cap input_pins fanout}

proc report_title {report title} {
  set file [open $report a]
  puts $file "=============================================================================="
  puts $file $title
  puts $file "=============================================================================="
  close $file
}

foreach side {max min} check {setup hold} {
  set report $out_dir/$check.rpt
  set file [open $report w]
  puts $file "Generated by scripts/flat_timing.tcl (make flat-timing): worst $check paths of the whole die, mode $mode, corner $corner"
  puts $file "Ten paths for each path group, one for each endpoint, sorted by slack"
  puts $file ""
  close $file
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields $path_fields -digits 1 >> $report
}

# Boundary of each bank
# Paths are taken between the top's boundary registers and the bank's pins,
# the three worst endpoints of each direction and check.
foreach bank $banks {
  set report $out_dir/boundary_$bank.rpt
  set file [open $report w]
  puts $file "Generated by scripts/flat_timing.tcl (make flat-timing): boundary paths of $bank, mode $mode, corner $corner"
  puts $file ""
  puts $file "Clock arrival in ps at the boundary registers, as in flat.rpt, skew held to $skew_limit ps"
  puts $file ""
  puts $file $skew_header
  puts $file [dict get $skew_rows $bank]
  puts $file ""
  close $file

  set launch  [dict get $top_launch $bank]
  set capture [dict get $top_capture $bank]
  foreach side {max min} check {setup hold} {
    report_title $report "Top registers to $bank, $check"
    if {[llength $launch] > 0} {
      report_checks -from $launch -through [dict get $bank_inputs $bank] -path_delay $side \
        -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields $path_fields -digits 1 >> $report
    }
    report_title $report "$bank to top registers, $check"
    if {[llength $capture] > 0} {
      report_checks -through [dict get $bank_outputs $bank] -to [get_cells -of_objects $capture] -path_delay $side \
        -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields $path_fields -digits 1 >> $report
    }
  }
}

# Egress gating checks
# The egress gates' enables are the banks' event valids, whose longest routes
# come from column 0 (banks 0 and 4). Each gate's enable is timed from those
# banks in functional mode and its worst slack kept beside the summary.
set egress_enables {}
foreach cell [get_cells * -filter "ref_name =~ ICG*"] {
  if {[string match u_egress.* [get_full_name $cell]]} {
    lappend egress_enables [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  }
}
set column_outputs [concat [dict get $bank_outputs u_bank0] [dict get $bank_outputs u_bank4]]
set report $out_dir/egress_gating.rpt
set file [open $report w]
puts $file "Generated by scripts/flat_timing.tcl (make flat-timing): egress clock gates' enables from u_bank0 and u_bank4, mode $mode, corner $corner"
puts $file ""
close $file
set egress_slack "none"
if {$mode eq "func" && [llength $egress_enables] != $::env(FLAT_EGRESS_GATES)} {
  lappend problems "egress gating: [llength $egress_enables] egress gates found, $::env(FLAT_EGRESS_GATES) expected"
}
if {$mode eq "func" && [llength $egress_enables] > 0} {
  set paths [find_timing_paths -through $column_outputs -to $egress_enables -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend problems "egress gating: no path from u_bank0 or u_bank4 to the [llength $egress_enables] egress gate enables"
  } else {
    set egress_slack [format %.1f [get_property [lindex $paths 0] slack]]
    if {$egress_slack < 0} {
      lappend problems "egress gating: slack $egress_slack ps from banks 0 and 4"
    }
  }
  report_checks -through $column_outputs -to $egress_enables -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $path_fields -digits 1 >> $report
}
set file [open $out_dir/egress_gating.line w]
puts $file [format "%-5s %-2s  egress gates %3d  worst enable slack from banks 0 and 4 %s ps" $mode $corner [llength $egress_enables] $egress_slack]
close $file

# Test pins
# test_mode and scan_en reach the reset bypass, the SRAM enable gates, the
# clock gates' test enables and the scan enable of every flop. The shift mode
# times them as inputs, and every register they reach must have a timed path
# from them there; the functional mode holds them by case analysis.
set report $out_dir/test_pins.rpt
set file [open $report w]
puts $file "Generated by scripts/flat_timing.tcl (make flat-timing): paths from test_mode and scan_en, mode $mode, corner $corner"
puts $file ""
close $file
set test_figures {}
foreach name {test_mode scan_en} {
  set port [get_ports $name]
  set reached [llength [get_fanout -from $port -endpoints_only -flat -only_cells]]
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend slacks none
    } else {
      lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  lassign $slacks setup hold
  if {$mode eq "shift"} {
    if {$setup eq "none" || $hold eq "none"} {
      lappend problems "test pins: no timed path from $name"
    } elseif {$setup < 0 || $hold < 0} {
      lappend problems "test pins: $name setup $setup ps, hold $hold ps"
    }
  }
  lappend test_figures [format "%s %d cells, setup %s, hold %s ps" $name $reached $setup $hold]
  foreach side {max min} check {setup hold} {
    report_title $report "From $name, $check, worst three endpoints"
    report_checks -from $port -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -fields $path_fields -digits 1 >> $report
  }
}
set file [open $out_dir/test_pins.line w]
puts $file [format "%-5s %-2s  test pins  %s" $mode $corner [join $test_figures "; "]]
close $file

# Summary line
lassign [dict get $figures setup] setup_worst setup_total setup_count
lassign [dict get $figures hold] hold_worst hold_total hold_count
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set line [format "%-5s %-2s  setup %7.1f ps tns %9.1f ps %5d viol  hold %6.1f ps tns %8.1f ps %5d viol  bank hold %6s ps  skew %5.1f ps %-7s  %s" \
  $mode $corner $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count \
  [string trim [figure $inside_hold]] $worst_skew $worst_skew_bank $verdict]
set file [open $out_dir/summary.line w]
puts $file $line
close $file

puts $line
foreach problem $problems {
  puts "  $problem"
}
if {[llength $problems] > 0} {
  exit 1
}
