# =============================================================================
# check_place.tcl : placed-design gate for constraints, macros, supplies
# =============================================================================

source flow/common.tcl

# Constraint reading
# Every object that the SDC names must exist. A pattern that matches nothing is
# only a warning to the timer, so the SDC is read again with the object
# queries counting misses. Queries with -quiet are left out: the SDC reader
# makes them itself to find what [current_design] names.
read_views
read_db $level_dir/5_place.odb

set misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query _plain_$query
  proc $query {args} [format {
    set found [_plain_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::misses "%1$s $args"
    }
    return $found
  } $query]
}
read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename _plain_$query $query
}

set failures {}
foreach miss $misses {
  lappend failures "constraint matches nothing: $miss"
}

# Timing set-up
# Unconstrained endpoints, unclocked registers, loops and clock conflicts are
# all listed by the timer's set-up check, and each line it prints fails.
estimate_parasitics -placement
with_output_to_variable setup_text {check_setup -verbose}
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing set-up: [string trim $line]"
  }
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro not fixed: [$inst getName]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro outside the die: [$inst getName]"
  }
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Verdict
set report [open $reports/check_place.rpt w]
foreach failure $failures {
  puts $report $failure
}
close $report
puts "check_place: [llength $failures] failures (see $reports/check_place.rpt)"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  exit 1
}
