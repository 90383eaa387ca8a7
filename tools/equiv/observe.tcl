# =============================================================================
# observe.tcl : netlist copy with registers brought out as outputs
# =============================================================================

# Usage: tclsh tools/equiv/observe.tcl reference|netlist TOP SOURCE COPY POINTS
# Each register bit named in POINTS gets an output port observe.NAME that
# carries its value. eqcheck compares outputs by name, so the job proves these
# registers one by one, which a pass with free registers does not show.
lassign $argv kind top source copy points_file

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
  error "observe.tcl: no register in $points_file"
}

set file [open $source r]
set text [read $file]
close $file

# Module of the top
if {![regexp -indices "(^|\n)module\\s+\\\\?$top\\s*\\(" $text header_start]} {
  error "observe.tcl: no module $top in $source"
}
set list_end [string first ")" $text [lindex $header_start 1]]
set body_end [string first "\nendmodule" $text $list_end]
set body [string range $text $list_end $body_end]

# Ports and their drivers
set names {}
set lines {}
foreach point $points {
  if {![regexp {^(.+)\[([0-9]+)\]$} $point -> vector bit]} {
    error "observe.tcl: $point is not a register bit"
  }
  set port "\\observe.$point "
  lappend names $port
  lappend lines "  output $port;"

  switch -- $kind {
    reference {
      # The reference keeps each register as a wire vector of its own name
      set pattern "\n\\s*wire\\s+\\\[(\[0-9\]+):(\[0-9\]+)\\\]\\s+[string map {\\ \\\\ . \\. \[ \\\[ \] \\\]} "\\$vector"]\\s*;"
      if {![regexp $pattern $body -> high low] || $bit > $high || $bit < $low} {
        error "observe.tcl: $source has no register $point"
      }
      lappend lines "  assign $port = \\$vector \[$bit\];"
    }
    netlist {
      # Synthesis names the flop after the register bit and reads it at QN
      set pattern "\n\\s*(\\S+)\\s+[string map {\\ \\\\ . \\. \[ \\\[ \] \\\] \$ \\\$} "\\$point\$"]\\S*\\s*\\((\[^;\]*)\\);"
      set found [regexp -all -inline $pattern $body]
      if {[llength $found] != 3} {
        error "observe.tcl: $source has [expr {[llength $found] / 3}] flops for $point"
      }
      set pins [lindex $found 2]
      if {[regexp {\.QN\(\s*([^\s)]+)\s*\)} $pins -> net]} {
        lappend lines "  INVx1_ASAP7_75t_R \\observe_inv.$point  (.A($net), .Y($port));"
      } elseif {[regexp {\.Q\(\s*([^\s)]+)\s*\)} $pins -> net]} {
        lappend lines "  BUFx2_ASAP7_75t_R \\observe_buf.$point  (.A($net), .Y($port));"
      } else {
        error "observe.tcl: flop of $point drives no output"
      }
    }
    default {
      error "observe.tcl: kind must be reference or netlist"
    }
  }
}

set file [open $copy w]
puts -nonewline $file [string range $text 0 [expr {$list_end - 1}]]
puts -nonewline $file ",\n    [join $names ",\n    "]"
puts -nonewline $file [string range $text $list_end $body_end]
puts $file [join $lines "\n"]
puts -nonewline $file [string range $text [expr {$body_end + 1}] end]
close $file
