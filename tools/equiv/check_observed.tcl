# =============================================================================
# check_observed.tcl : observed registers among the proved outputs
# =============================================================================

# Usage: tclsh tools/equiv/check_observed.tcl JOB_DIR TOP POINTS
# Exits 1 unless eqcheck's report is a pass that compared every output bit of
# both copies, and each register in POINTS is an output of both.
package require json

lassign $argv job_dir top points_file

proc fail {message} {
  puts "check_observed: FAIL: $message"
  exit 1
}

# Registers to find
set file [open $points_file r]
set points {}
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend points $line
  }
}
close $file
if {[llength $points] == 0} {
  fail "no register in $points_file"
}

# Report
if {[catch {
  set file [open $job_dir/report.json r]
  set report [json::json2dict [read $file]]
  close $file
} message]} {
  fail "report unreadable: $message"
}
foreach {key expected} {verdict EQUIVALENT exit_code 0 end pass} {
  if {![dict exists $report $key] || [dict get $report $key] ne $expected} {
    fail "report $key is not $expected"
  }
}
if {[dict get $report comparison differences_found] != 0} {
  fail "report lists differences"
}
set compared [dict get $report counted outputs_compared]

# Output ports of each copy
foreach {role copy} [list golden $job_dir/in/ref.v candidate $job_dir/in/netlist.v] {
  if {[catch {
    set file [open $copy r]
    set text [read $file]
    close $file
  } message]} {
    fail "$role copy unreadable: $message"
  }
  if {![regexp -indices "(^|\n)module\\s+\\\\?$top\\s*\\(" $text header_start]} {
    fail "no module $top in $copy"
  }
  set body_end [string first "\nendmodule" $text [lindex $header_start 1]]
  set body [string range $text [lindex $header_start 1] $body_end]

  set bits 0
  set ports {}
  foreach {- range high low name} [regexp -all -inline {\n\s*output\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $body] {
    if {$range eq ""} {
      incr bits
    } else {
      incr bits [expr {abs($high - $low) + 1}]
    }
    dict set ports $name 1
  }
  if {$bits != $compared} {
    fail "$role has $bits output bits, the report compared $compared"
  }
  set design {}
  foreach entry [dict get $report designs] {
    if {[dict get $entry role] eq $role} {
      set design $entry
    }
  }
  if {$design eq "" || [dict get $design compare_points one_sided] != 0} {
    fail "report has compare points of the $role without a partner"
  }
  foreach point $points {
    if {![dict exists $ports "\\observe.$point"]} {
      fail "$point is not an output of the $role"
    }
  }
}

foreach point $points {
  puts "check_observed: proved $point"
}
puts "check_observed: [llength $points] of [llength $points] registers proved, $compared output bits compared"
