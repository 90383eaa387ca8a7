# =============================================================================
# cts.tcl : clock tree, SRAM clocks on the register tree, repair
# =============================================================================

source flow/common.tcl
source flow/corners.tcl

# Both corners, so that hold is repaired where it is shortest
open_corner_stage 5_place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# Stronger clock gates
# A lane queue entry's gate clocks 169 flops. Behind an ICGx1 that takes two
# buffer levels, so the tree clocks the gate about 170 ps ahead of its flops,
# and its enable, which comes from the request pins, misses the gating check.
# An ICGx4 drives the leaf buffers itself.
set gate_master [$db findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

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

# Hardened blocks' clock pins
# The tree builder reaches a block's clock pin early by the insertion delay
# that the block's timing view gives, which is the latency of its latest
# register. A latency set on the pin has the pin clocked that much later, so
# that the block's port registers, not its latest one, meet the clock of the
# registers outside it.
if {[info exists block_clock_pins]} {
  set_clock_latency $block_clock_lag [get_pins $block_clock_pins]
}

# Register tree, with its skew bounded by the router's hook
source tools/hooks/clock_tree.tcl

# One driver for each hardened block's clock pin
# The clock trim after routing resizes the buffer that drives each bank's
# clock pin, so that buffer must drive no other pin. Where the tree builder
# gave two banks one buffer, the later bank gets a copy of it on the same
# input net.
if {[info exists block_clock_pins]} {
  foreach pin [lsort -dictionary [lmap pin [get_pins $block_clock_pins] {get_full_name $pin}]] {
    set iterm  [$block findITerm $pin]
    set net    [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    set loads  [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] == 1 || [lindex [lsort -dictionary [lmap load $loads {[$load getInst] getName}]] 0] eq [[$iterm getInst] getName]} {
      continue
    }
    set name  [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
    set copy  [odb::dbInst_create $block [$driver getMaster] ${name}_clock_driver]
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $iterm disconnect
    $iterm connect $copy_net
    lassign [$driver getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  detailed_placement
}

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
# brings the pin closest to the registers' mean arrival. Tree nets whose
# drivers switch 10 to 120 ps ahead of the mean leave room for the wire and
# the buffer, and the sixteen of them nearest the pin are tried. A net whose
# wire to the buffer would pass the tree's slew aim at SS is left out, since
# routing adds some 20% to the estimate.
set target      [get_property [lindex [at_mean_arrival core_clk] end] arrival_max_rise]
set slew_aim    $clock_slew_aim
set sram_buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set feed_buffer [$db findMaster BUFx6f_ASAP7_75t_R]
set report      [open $reports/cts_sram_clocks.rpt w]
puts $report [format "%-40s %-32s %-8s %9s %9s %9s" sram "tree net" layout arrival mean slew]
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

  set ranked {}
  foreach candidate $tree_nets {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set lead [expr {$target - [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]}]
    if {$lead < 10 || $lead > 120} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lappend ranked [list $candidate [expr {abs($dx - $x) + abs($dy - $y)}]]
  }
  # A feed buffer halfway along the wire keeps both edges sharp where the
  # nearest tree nets lie far from the pin.
  set feed     [odb::dbInst_create $block $feed_buffer ${name}_clock_feed]
  set feed_net [odb::dbNet_create $block ${name}_clock_in]
  $feed_net setSigType CLOCK
  $feed setPlacementStatus PLACED
  [$feed findITerm Y] connect $feed_net

  set best ""
  foreach entry [lrange [lsort -integer -index 1 $ranked] 0 15] {
    set candidate [lindex $entry 0]
    lassign [[$candidate getFirstOutput] getAvgXY] found dx dy
    set half [list [expr {round(($bx + $dx) / 2.0)}] [expr {round(($by + $dy) / 2.0)}]]
    foreach layout {beside halfway fed} {
      if {$layout eq "fed"} {
        $buffer setLocation $bx $by
        $feed setLocation {*}$half
        [$feed findITerm A] connect $candidate
        [$buffer findITerm A] connect $feed_net
      } else {
        $buffer setLocation {*}[expr {$layout eq "beside" ? [list $bx $by] : $half}]
        [$buffer findITerm A] connect $candidate
      }
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
      set slew [expr {max([get_property [get_pins [$buffer getName]/A] slew_max], [get_property [get_pins [$sram getName]/clk] slew_max])}]
      if {$layout eq "fed"} {
        set slew [expr {max($slew, [get_property [get_pins [$feed getName]/A] slew_max])}]
      }
      set gap [expr {abs($arrival - $target)}]
      if {$slew <= $slew_aim && ($best eq "" || $gap < $best_gap)} {
        set best $candidate
        set best_layout $layout
        set best_half $half
        set best_gap $gap
        set best_arrival $arrival
        set best_slew $slew
      }
      [$buffer findITerm A] disconnect
      [$feed findITerm A] disconnect
    }
  }
  if {$best eq ""} {
    error "cts: no tree net reaches [$sram getName] within the slew aim of $slew_aim ps"
  }
  switch $best_layout {
    beside  { $buffer setLocation $bx $by }
    halfway { $buffer setLocation {*}$best_half }
    fed     { $buffer setLocation $bx $by; $feed setLocation {*}$best_half }
  }
  if {$best_layout eq "fed"} {
    [$feed findITerm A] connect $best
    [$buffer findITerm A] connect $feed_net
  } else {
    [$buffer findITerm A] connect $best
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
  }
  puts $report [format "%-40s %-32s %-8s %9.1f %9.1f %9.1f" [$sram getName] [$best getName] $best_layout $best_arrival $target $best_slew]
}
close $report
detailed_placement
estimate_parasitics -placement

# Repair at both corners
# Hold keeps 5 ps in hand, since a flat reading across both levels finds hold
# inside a partition some 5 ps worse than the partition alone. The SRAM
# inputs ask 50 ps of hold and the request pins may change 11 ps before the
# mean clock edge, so hold repair may add buffers up to half the cell count,
# and it may use the kit's delay cells (HB*xp67), which the platform bars.
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 50
detailed_placement
check_placement -verbose -report_file_name $reports/cts_legality.rpt
estimate_parasitics -placement

# Reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.rpt
tee -file $reports/cts_summary.rpt {report_wns -digits 1}
tee -file $reports/cts_summary.rpt -append {report_worst_slack -min -digits 1}
tee -file $reports/cts_summary.rpt -append {report_tns -digits 1}
tee -file $reports/cts_summary.rpt -append {report_design_area}

save_stage 6_cts
