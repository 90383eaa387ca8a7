# =============================================================================
# clock_tree.tcl : bank clock tree and SRAM clock taps
# =============================================================================

# SRAM clock pins off the clock net
# The tree builder would give the macros a branch of their own, clocked well
# ahead of the flops. Their pins join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# Register tree, with its skew bounded by the router's hook
source tools/hooks/clock_tree.tcl

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Nets of the ungated tree
set tree_nets {}
set pending   [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
      lappend pending [[[$load getInst] findITerm Y] getNet]
    }
  }
}

# SRAM clock buffers
# Each SRAM gets a buffer beside its clock pin, fed from the tree net that
# brings the pin closest to the registers' mean arrival. The wire down to the
# SRAMs runs some 100 um, which slowed a clock gate's net by 35 ps when it
# hung on the tree net itself, so a tap buffer beside the net's driver
# takes it. Tree nets whose drivers switch 10 to 160 ps ahead of the mean
# leave room for the tap, the wire and the buffer. The 32 nearest the
# pin are tried, each judged by its miss of the mean plus the delay that it
# adds to the other loads of the net. A net whose new wires would pass the
# tree's slew aim at SS is left out, since routing adds to the estimate.
proc load_arrivals {net} {
  set arrivals {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT"} {
        set pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
        if {$pin ne ""} {
          dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  return $arrivals
}

set target      [get_property [lindex [at_mean_arrival core_clk] end] arrival_max_rise]
set sram_buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set tap_buffer  [$db findMaster BUFx12f_ASAP7_75t_R]
set repeater_buffer [$db findMaster BUFx6f_ASAP7_75t_R]
set slew_aim    $clock_slew_aim
set report      [open $reports/cts_sram_clocks.rpt w]
puts $report [format "%-40s %-32s %9s %9s %9s %9s" sram "tree net" arrival mean added slew]
foreach pin $sram_clocks {
  set sram [$pin getInst]
  set name [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_macro$} [$sram getName] ""] _]
  lassign [$pin getAvgXY] found x y

  set buffer [odb::dbInst_create $block $sram_buffer ${name}_clock_buffer]
  set net    [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box  [$sram getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set bx [expr {$x + $side * [ord::microns_to_dbu 2.0]}]
  set by $y
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED

  set tap     [odb::dbInst_create $block $tap_buffer ${name}_clock_tap]
  set tap_net [odb::dbNet_create $block ${name}_clock_tapped]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net

  set ranked {}
  foreach candidate $tree_nets {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set lead [expr {$target - [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]}]
    if {$lead < 10 || $lead > 160} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lappend ranked [list $candidate [expr {abs($dx - $x) + abs($dy - $y)}]]
  }
  # A repeater halfway along the wire where the tap alone would leave the
  # SRAM buffer's input edge too slow
  set repeater     [odb::dbInst_create $block $repeater_buffer ${name}_clock_repeater]
  set repeater_net [odb::dbNet_create $block ${name}_clock_repeated]
  $repeater_net setSigType CLOCK
  $repeater setPlacementStatus PLACED
  [$repeater findITerm Y] connect $repeater_net

  set best ""
  foreach entry [lrange [lsort -integer -index 1 $ranked] 0 31] {
    set candidate [lindex $entry 0]
    set before [load_arrivals $candidate]
    lassign [[$candidate getFirstOutput] getAvgXY] found dx dy
    set tap_place [list [expr {$dx + [ord::microns_to_dbu 1.0]}] $dy]
    set half [list [expr {round(($bx + $dx) / 2.0)}] [expr {round(($by + $dy) / 2.0)}]]
    $tap setLocation {*}$tap_place
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $candidate

    foreach repeated {0 1} {
      [$buffer findITerm A] disconnect
      [$repeater findITerm A] disconnect
      if {$repeated} {
        $repeater setLocation {*}$half
        [$repeater findITerm A] connect $tap_net
        [$buffer findITerm A] connect $repeater_net
        set loads [list [$tap getName]/A [$repeater getName]/A [$buffer getName]/A [$sram getName]/clk]
      } else {
        [$buffer findITerm A] connect $tap_net
        set loads [list [$tap getName]/A [$buffer getName]/A [$sram getName]/clk]
      }
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
      set added 0.0
      dict for {load time} [load_arrivals $candidate] {
        if {[dict exists $before $load]} {
          set added [expr {max($added, $time - [dict get $before $load])}]
        }
      }
      set slew 0.0
      foreach load $loads {
        set slew [expr {max($slew, [get_property [get_pins $load] slew_max])}]
      }
      set cost [expr {abs($arrival - $target) + $added}]
      if {$slew <= $slew_aim && ($best eq "" || $cost < $best_cost)} {
        set best $candidate
        set best_cost $cost
        set best_arrival $arrival
        set best_added $added
        set best_slew $slew
        set best_tap_place $tap_place
        set best_half $half
        set best_repeated $repeated
      }
    }
    [$tap findITerm A] disconnect
    estimate_parasitics -placement
  }
  if {$best eq ""} {
    error "cts: no tree net reaches [$sram getName] within the slew aim of $slew_aim ps"
  }
  $tap setLocation {*}$best_tap_place
  [$tap findITerm A] connect $best
  [$buffer findITerm A] disconnect
  [$repeater findITerm A] disconnect
  if {$best_repeated} {
    $repeater setLocation {*}$best_half
    [$repeater findITerm A] connect $tap_net
    [$buffer findITerm A] connect $repeater_net
  } else {
    [$buffer findITerm A] connect $tap_net
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
  }
  puts $report [format "%-40s %-32s %9.1f %9.1f %9.1f %9.1f %s" [$sram getName] [$best getName] $best_arrival $target $best_added $best_slew [expr {$best_repeated ? "repeated" : ""}]]
}
close $report
detailed_placement
estimate_parasitics -placement

