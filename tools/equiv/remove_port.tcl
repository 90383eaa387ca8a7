# =============================================================================
# remove_port.tcl : netlist copy with output ports made internal
# =============================================================================

# Usage: tclsh tools/equiv/remove_port.tcl TOP NETLIST COPY PORT...
lassign $argv top source copy
set ports [lrange $argv 3 end]

set file [open $source r]
set text [read $file]
close $file

# Module of the top
if {![regexp -indices "(^|\n)module\\s+\\\\?$top\\s*\\(" $text header_start]} {
  error "remove_port.tcl: no module $top in $source"
}
set list_start [lindex $header_start 1]
set list_end   [string first ")" $text $list_start]
set body_end   [string first "\nendmodule" $text $list_end]

# Port list
set names {}
foreach name [split [string range $text [expr {$list_start + 1}] [expr {$list_end - 1}]] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set header "\n    [join $names ",\n    "]"

# Declarations
# An output that has no wire declaration of its own becomes one, so the
# cells that drive it stay connected.
set body [string range $text $list_end $body_end]
foreach port $ports {
  set pattern "\n(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+\\\\?$port\\s*;"
  if {![regexp $pattern $body declaration indent range]} {
    error "remove_port.tcl: $top has no output $port"
  }
  if {[regexp "\n\\s*wire(\\s+\\\[\[^\]\]+\\\])?\\s+\\\\?$port\\s*;" $body]} {
    set body [regsub $pattern $body ""]
  } else {
    set body [regsub $pattern $body "\n${indent}wire${range} $port;"]
  }
}

set file [open $copy w]
puts -nonewline $file [string range $text 0 $list_start]
puts -nonewline $file $header
puts -nonewline $file $body
puts -nonewline $file [string range $text [expr {$body_end + 1}] end]
close $file
