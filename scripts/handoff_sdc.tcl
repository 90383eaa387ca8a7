# =============================================================================
# handoff_sdc.tcl : stand-alone mode SDC of one level for hand-off
# =============================================================================

set level      $::env(HANDOFF_LEVEL)
set mode       $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SDC)
set netlist    $::env(HANDOFF_NETLIST)
set spef       $::env(HANDOFF_SPEF)
set out_file   $::env(HANDOFF_OUT)
set platform   $::env(PLATFORM_DIR)

# A reference pin further than this from a corner's mean would shift every
# port budget against sign-off's by as much. HANDOFF_SDC_TOLERANCE replaces
# it for a trial.
set tolerance 1.0
if {[info exists ::env(HANDOFF_SDC_TOLERANCE)] && $::env(HANDOFF_SDC_TOLERANCE) ne ""} {
  set tolerance $::env(HANDOFF_SDC_TOLERANCE)
}

# Corners
# Sign-off times SS and FF each in a session of its own and takes the
# register nearest the mean arrival at that corner, which is not always the
# same register at both. The package holds one SDC for each mode, so both
# corners are loaded together here and the register nearest the mean at both
# is taken. The header records its distance from each corner's mean.
set corners {SS FF}

# Physical views for the router's timer
if {[info commands read_lef] ne ""} {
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

# Libraries of both corners, with the bank's views at the top
define_corners {*}$corners
set vt_flavours {RVT LVT SLVT}
source flow/corners.tcl
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}

# Final netlist and wires
read_verilog $netlist
link_design $level
read_spef $spef

# Mode SDC on the tree as built
set ::clock_tree_built 1
read_sdc $source_sdc

# Text of the SDC and its drivers file
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set text [read_text $source_sdc]

# Early and late arrival of the rising clock edge at a pin at one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable report {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "handoff_sdc: no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

# Reference of each budget variable
# The SDC keeps each clock's reference in a variable, which read_sdc leaves
# set. Its value is replaced by the options it holds.
set references {}
set table {}
foreach {line variable clock} [regexp -all -inline -line {^[ \t]*set[ \t]+(\w+)[ \t]+\[at_mean_arrival[ \t]+(\w+)\][ \t]*$} $text] {
  if {![info exists ::$variable]} {
    error "handoff_sdc: $source_sdc left $variable unset"
  }
  set value [set ::$variable]
  if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 1] ne $clock
      || [lindex $value 2] ne "-reference_pin"} {
    error "handoff_sdc: $variable is '$value', not a clock with a reference pin"
  }
  set pin  [lindex $value 3]
  set name [get_full_name $pin]
  if {[regexp {[\s{}\\]} $name] || [get_full_name [get_pins $name]] ne $name} {
    error "handoff_sdc: reference pin $name cannot be named in braces"
  }
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    lassign [clock_arrival $pin $clock $corner] early late
    set offset [expr {($early + $late) / 2.0 - $mean}]
    if {abs($offset) > $tolerance} {
      error [format "handoff_sdc: %s lies %+.3f ps from the mean arrival of %s at %s, more than %.3f ps" \
        $name $offset $clock $corner $tolerance]
    }
    lappend table [format "#   %-9s %-6s %8.1f %8.1f %8.1f %+9.3f" $clock $corner $mean $early $late $offset]
  }
  dict set references $variable [list $line $clock $name]
}
if {[dict size $references] == 0} {
  error "handoff_sdc: $source_sdc takes no reference from at_mean_arrival"
}

# Budget lines
# at_mean_arrival propagates the clocks of a built tree, which the file must
# now do itself where the first reference was taken. The other references go,
# and every use becomes literal options.
set first 1
dict for {variable entry} $references {
  lassign $entry line clock name
  if {$first} {
    set note "# The clocks are propagated on the built tree, and each clock's reference pin\n# is the register nearest its mean arrival, as the header gives it.\nset_propagated_clock \[all_clocks\]"
    set text [string map [list $line $note] $text]
    set first 0
  } else {
    set text [string map [list "$line\n" ""] $text]
  }
  set text [string map [list "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$name}\]"] $text]
}

# Sign-off helper
# Only the file that defines at_mean_arrival may go. Any other file that the
# SDC sources from outside would be needed in the package.
foreach {line path} [regexp -all -inline -line {^source[ \t]+(/\S+)[ \t]*$} $text] {
  if {![regexp {\mproc\s+at_mean_arrival\M} [read_text $path]]} {
    error "handoff_sdc: $source_sdc sources $path, which the package does not hold"
  }
  set text [string map [list "$line\n\n" "" "$line\n" ""] $text]
}

# Driving cells
# The project keeps them in a file of its own, sourced beside the SDC unless
# the timing views are being written. They go in here, so that the file reads
# alone.
set drivers_pattern {\n\n(#[^\n]*\n)(?:#[^\n]*\n)*if \{!\[info exists ::env\(SORIA_SDC_VIEWS\)\]\} \{\n\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\n\}\n}
if {![regexp $drivers_pattern $text block label drivers_name]} {
  error "handoff_sdc: $source_sdc has no drivers block in the expected form"
}
set drivers_text [read_text [file join [file dirname $source_sdc] $drivers_name]]
set commands {}
foreach command [split $drivers_text \n] {
  if {[string trim $command] ne "" && ![string match #* [string trim $command]]} {
    lappend commands $command
  }
}
set inlined "\n\n$label# The driving cells of $drivers_name, which the project keeps apart so\n# that the timing views can be written without them.\n[join $commands \n]\n"
set text [string map [list $block $inlined] $text]

# Nothing may be left that needs the project or the sign-off helper.
set commands_only [regsub -all -line {^[ \t]*#.*$} $text ""]
if {[regexp -line {(^|[\[;\{])[ \t]*source[ \t]} $commands_only]} {
  error "handoff_sdc: the SDC of $level, mode $mode still sources a file"
}
foreach word [list at_mean_arrival mean_clock_arrival "info script" ::env "\{*\}"] {
  if {[string first $word $commands_only] >= 0} {
    error "handoff_sdc: '$word' is left in the SDC of $level, mode $mode"
  }
}
dict for {variable entry} $references {
  if {[string first "\$$variable" $commands_only] >= 0 || [string first "\$\{$variable\}" $commands_only] >= 0} {
    error "handoff_sdc: \$$variable is left in the SDC of $level, mode $mode"
  }
}

# Header
proc digest {path} {
  return [lindex [exec sha256sum $path] 0]
}

set banner_end [string first "\n\n" $text]
set banner [string range $text 0 $banner_end]
set body [string range $text [expr {$banner_end + 1}] end]

set header {}
lappend header "# Generated by scripts/handoff_sdc.tcl (make handoff) from"
lappend header "# $source_sdc and the final layout of $level:"
lappend header "#   netlist  $netlist"
lappend header "#            sha256 [digest $netlist]"
lappend header "#   SPEF     $spef"
lappend header "#            sha256 [digest $spef]"
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach view $::env(BLOCK_LIBS) {
    foreach suffix {slow fast} {
      lappend header "#   view     [regsub {_slow\.lib$} $view _$suffix.lib]"
    }
  }
}
lappend header "# The reference pins name registers of that netlist, chosen by their"
lappend header "# clock arrival, so this file must be generated again whenever the layout"
lappend header "# changes. Change the constraints in the project, never here."
lappend header "#"
lappend header "# Each port budget counts from the mean clock arrival at this level's own"
lappend header "# registers, as sign-off counts it. The reference pin of each clock is the"
lappend header "# rising-edge register nearest that mean, taken with SS and FF loaded"
lappend header "# together. Sign-off times each corner in a session of its own and may take"
lappend header "# another register at each. The table gives the mean over the registers and"
lappend header "# the reference's early and late arrival, from which the -min and -max"
lappend header "# delays count, with the distance of their midpoint from the mean (ps)."
lappend header "#"
lappend header [format "#   %-9s %-6s %8s %8s %8s %9s" clock corner mean early late distance]
lappend header {*}$table
lappend header "#"
dict for {variable entry} $references {
  lassign $entry line clock name
  lappend header [format "#   %-9s %s" $clock $name]
}

set file [open $out_file.part w]
puts -nonewline $file "$banner\n[join $header \n]\n$body"
close $file
file rename -force $out_file.part $out_file

dict for {variable entry} $references {
  lassign $entry line clock name
  puts [format "%-10s %-5s %-9s %s" $level $mode $clock $name]
}
