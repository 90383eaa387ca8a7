# =============================================================================
# leaf_measure.tcl : routed bank leaves against the insertion goal
# =============================================================================
#
# On the routed bank at one corner, each clock leaf whose registers come within
# reach of the insertion goal is tried in every leaf cell, and the latest and
# mean arrival of its registers are written for each. leaf_trim.tcl reads the
# tables of both corners. STAGE names the routed stage measured.

source flow/common.tcl
source flow/corners.tcl

set corner $::env(CORNER)
set stage  $::env(STAGE)
set ::clock_tree_built 1
open_corner_stage $stage [list $corner]
extract_spef $level_dir/${stage}_$corner.spef
read_spef $level_dir/${stage}_$corner.spef

set db    [ord::get_db]
set block [ord::get_db_block]
set goal  [dict get $leaf_goal $corner]

# Leaf cells
set sizes {}
foreach size {3 4 5 6f 8 10 12f 16f} {
  foreach vt {SL L} {
    lappend sizes BUFx${size}_ASAP7_75t_$vt
  }
}

# Arrivals of one leaf's registers
proc leaf_arrivals {inst} {
  set arrivals {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/CLK]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "leaf_measure: [get_full_name $pin] has no clock arrival"
      }
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# Register leaves
# A leaf is a buffer of the tree whose output drives register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match *_leaf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[llength [leaf_arrivals $inst]] > 0} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "leaf_measure: no register leaf found"
}

# Registers below a clock cell, through the gates and buffers under it
proc branch_arrivals {inst} {
  set arrivals {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output $term
    }
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|ICG)} [[$load getMaster] getName]] && $pin in {A CLK}} {
      lappend arrivals {*}[branch_arrivals $load]
    } elseif {$pin eq "CLK"} {
      set timer_pin [get_pins [string map {\\ ""} [$load getName]]/CLK]
      lappend arrivals [get_property $timer_pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Gates and their pads
# A gate, or the delay cell on its input, moves every leaf below the gate at
# once, so where all of a gate's leaves come late and no leaf cell brings them
# back, the gate and its pad are measured in other cells too.
set pad_sizes {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8} {
  foreach vt {SL L} {
    lappend pad_sizes ${size}_ASAP7_75t_$vt
  }
}
set gate_sizes {}
foreach size {1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC} {
  foreach vt {SL L} {
    lappend gate_sizes ICGx${size}_ASAP7_75t_$vt
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {(([string match *_pad [$inst getName]] && [regexp {^(BUF|HB)} $master]) || [string match ICG* $master])
      && [llength [branch_arrivals $inst]] > 0} {
    lappend leaves $inst
  }
}

# Candidates of the leaves near the goal
# Leaves more than the reach below the goal are left out, since no leaf cell
# moves its registers by more.
set reach 6.0
set table [open $reports/leaf_trim_${stage}_$corner.txt.part w]
puts $table "# leaf cell latest_ps mean_ps at $corner, goal $goal ps; * marks the routed cell"
set measured 0
foreach inst $leaves {
  set master [[$inst getMaster] getName]
  set kind [expr {[string match ICG* $master] ? "gate" : ([string match *_pad [$inst getName]] ? "pad" : "leaf")}]
  set pad [expr {$kind ne "leaf"}]
  set arrivals [expr {$pad ? [branch_arrivals $inst] : [leaf_arrivals $inst]}]
  if {[tcl::mathfunc::max {*}$arrivals] < $goal - $reach} {
    continue
  }
  set routed [[$inst getMaster] getName]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set candidates [dict get [dict create leaf $sizes pad $pad_sizes gate $gate_sizes] $kind]
  if {$routed ni $candidates} {
    lappend candidates $routed
  }
  foreach size $candidates {
    $inst swapMaster [$db findMaster $size]
    set arrivals [expr {$pad ? [branch_arrivals $inst] : [leaf_arrivals $inst]}]
    puts $table [format "%s %s%s %.2f %.2f" [$inst getName] $size [expr {$size eq $routed ? "*" : ""}] \
      [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]
  }
  $inst swapMaster [$db findMaster $routed]
  $inst setDoNotTouch $kept
  incr measured
}
close $table
file rename -force $reports/leaf_trim_${stage}_$corner.txt.part $reports/leaf_trim_${stage}_$corner.txt
puts "leaf_measure: $measured of [llength $leaves] leaves within $reach ps of the goal at $corner"
