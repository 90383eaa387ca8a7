# =============================================================================
# clock_tree.tcl : top core clock trunk, bank branches, register trees
# =============================================================================

set dbu [$block getDefUnits]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc in_um {value} {
  return [expr {$value / double($::dbu)}]
}

# Clock cells and nets of the trunk
proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $name
  return $net
}

proc trunk_cell {name master x y input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $inst
}

# A repeated run from one point to another: a driver at the start and
# repeaters no further apart than the pitch. Returns the net at the end.
proc trunk_run {name input x0 y0 x1 y1 master} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $::trunk_pitch)))}]
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set next [trunk_net ${name}_$stage]
    trunk_cell ${name}_${stage}_buffer $master $x $y $net $next
    set net $next
  }
  return $net
}

set trunk_nets  {}
set trunk_cells {}

# =============================================================================
# Clock gates sized by load
# =============================================================================

# Each gate gets the smallest cell that drives its registers directly
# within the tree's slew aim, about four clock pins per unit of drive, so
# that no buffer level stands below a gate. Gates are SLVT like the rest of
# the clock network, whose delay then scales alike from SS to FF on every
# branch. The placer may leave a gate beside the logic of its enable, far
# from its registers (a counter's gate stood 340 um from its count), so each
# gate moves to the centre of its registers and the enable's wire runs long
# instead of the gated clock's.
set gate_sizes {4 ICGx1_ASAP7_75t_SL 8 ICGx2_ASAP7_75t_SL 12 ICGx3_ASAP7_75t_SL 16 ICGx4_ASAP7_75t_SL 24 ICGx5_ASAP7_75t_SL}
set largest_gate ICGx8DC_ASAP7_75t_SL
set gate_counts {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set loads [llength $xs]
  if {$loads > 0} {
    set master [$inst getMaster]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double($loads) - [$master getWidth] / 2.0)}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double($loads) - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }
  set chosen $largest_gate
  foreach {limit master} $gate_sizes {
    if {$loads <= $limit} {
      set chosen $master
      break
    }
  }
  $inst swapMaster [$db findMaster $chosen]
  dict incr gate_counts $chosen
}
puts "clock gates by size: $gate_counts"
detailed_placement

# =============================================================================
# Geometry, found by query
# =============================================================================

# The clock pin lies on the spine's axis at the west edge. The bank clock
# pins stand in four columns, one north and one south of the spine in each.
set clock_port [$block findBTerm core_clk]
set core_net   [$clock_port getNet]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x      [in_um [$pin_box xMax]]
set axis_y     [in_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

set bank_pins {}
set columns   {}
foreach iterm [$core_net getITerms] {
  if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  if {[[$iterm getInst] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    set column_x [format %.3f [in_um $x]]
    dict lappend columns $column_x $iterm
    lappend bank_pins $iterm
  }
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 4 || [llength $bank_pins] != 8} {
  error "clock_tree: expected 8 bank clock pins in 4 columns, found [llength $bank_pins] in [llength $column_xs]"
}
set root_x [expr {([lindex $column_xs 0] + [lindex $column_xs 3]) / 2.0}]

# Top sinks: every other load of the clock net, west or east of the root
set west_sinks {}
set east_sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {[in_um $x] < $root_x} {
    lappend west_sinks $iterm
  } else {
    lappend east_sinks $iterm
  }
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [in_um [expr {$sum_x / $count}]] [in_um [expr {$sum_y / $count}]]]
}
lassign [centroid $west_sinks] west_x west_y
lassign [centroid $east_sinks] east_x east_y
puts [format "clock_tree: pin at %.1f, axis %.2f, root %.1f, columns %s, west sinks %d at %.1f, east sinks %d at %.1f" \
  $pin_x $axis_y $root_x $column_xs [llength $west_sinks] $west_x [llength $east_sinks] $east_x]

foreach iterm [concat $bank_pins $west_sinks $east_sinks] {
  $iterm disconnect
}

# =============================================================================
# Trunk from the pin to the root
# =============================================================================

# Repeaters on M6 no further apart than the pitch that keeps each stage's
# edge within the tree's 45 ps aim at SS (specification, Clock trunk).
set trunk_end [trunk_run trunk $core_net [expr {$pin_x + 1.0}] $axis_y $root_x $axis_y $trunk_master]
set root_net  [trunk_net root]
trunk_cell root_buffer $branch_master $root_x $axis_y $trunk_end $root_net

# =============================================================================
# Bank branches: an H-tree from the root to the four column taps
# =============================================================================

# The root reaches a buffer midway between columns 0 and 1 and one between
# columns 2 and 3, each as far from the root, and each of those the two
# column taps beside it, so every column tap is reached along equal wire
# through equal cells.
foreach {half first second} [list west 0 1 east 2 3] {
  set first_x  [lindex $column_xs $first]
  set second_x [lindex $column_xs $second]
  set middle_x [expr {($first_x + $second_x) / 2.0}]
  set half_net [trunk_net bank_${half}_half]
  trunk_cell bank_${half}_half_buffer $branch_master $middle_x $axis_y $root_net $half_net
  foreach column [list $first $second] {
    set column_x   [lindex $column_xs $column]
    set column_net [trunk_net bank_column$column]
    trunk_cell bank_column${column}_buffer $branch_master $column_x $axis_y $half_net $column_net

    # One driver for each bank's clock pin, beside the pin, which the clock
    # trim after routing resizes alone.
    foreach iterm [dict get $columns [format %.3f $column_x]] {
      lassign [$iterm getAvgXY] found x y
      set y [in_um $y]
      set bank [[$iterm getInst] getName]
      set side [expr {$y > $axis_y ? -1 : 1}]
      set name [regsub -all {[^A-Za-z0-9]+} $bank _]
      set pin_net [trunk_net ${name}_clock]
      trunk_cell ${name}_clock_driver $bank_driver_master [in_um $x] [expr {$y + $side * $bank_driver_offset}] $column_net $pin_net
      $iterm connect $pin_net
    }
  }
}

# =============================================================================
# Register branches from the root
# =============================================================================

# The west branch runs back along the spine to the centre of the west and
# spine registers, the east branch to a tap at the middle of the east strip,
# from which the tree builder's tree turns north and south to the egress
# registers. The tree builder builds below each branch's tap.
set west_tap [trunk_run west_branch $root_net [expr {$root_x - 1.5}] $axis_y $west_x $axis_y $trunk_master]
foreach iterm $west_sinks {
  $iterm connect $west_tap
}
set east_run [trunk_run east_branch $root_net [expr {$root_x + 1.5}] $axis_y $east_x $axis_y $trunk_master]
set east_tap [trunk_net east_tap]
trunk_cell east_tap_buffer $branch_master $east_x $axis_y $east_run $east_tap
foreach iterm $east_sinks {
  $iterm connect $east_tap
}
detailed_placement

# =============================================================================
# Trees below the taps
# =============================================================================

# The builder builds on the tap nets and the fabric clock's net, with the
# clock gates as sinks. It balances each gate by the time behind it, which a
# tree of the gate's own would not be, so each gate drives its registers
# directly.
set clock_tree_nets [list [$west_tap getName] [$east_tap getName] [[[$block findBTerm fab_clk] getNet] getName]]
source tools/hooks/clock_tree.tcl
source tools/hooks/trunk_routing.tcl

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# =============================================================================
# Branch delays
# =============================================================================

# The boundary registers of each branch must meet the banks' port registers,
# which the bank's view places at its latest register less the lag. Where a
# branch comes early, delay cells at its start make up the difference, so
# that the shared part stays long.
proc view_latency {bank} {
  set pin   [get_pins $bank/core_clk]
  set slew  [get_property $pin slew_max]
  return [expr {[get_property $pin arrival_max_rise] + [bank_tree_latency $slew] - $::block_clock_lag}]
}

# Insertion of the bank's latest register from its slow view, at the slew of
# its clock pin
proc bank_tree_latency {slew} {
  set file [open [lindex $::env(BLOCK_LIBS) 0]]
  set text [read $file]
  close $file
  set start [string first "timing_type : max_clock_tree_path;" $text]
  if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)} $text -> template]
      || ![regexp -start $start {values\("([^"]+)"\)} $text -> values]} {
    error "clock_tree: no max_clock_tree_path in the bank's view"
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> slews]} {
    error "clock_tree: no index of template $template in the bank's view"
  }
  set slews  [split [string map {" " ""} $slews] ,]
  set values [split [string map {" " ""} $values] ,]
  set index 1
  while {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {
    incr index
  }
  set low   [lindex $slews [expr {$index - 1}]]
  set high  [lindex $slews $index]
  set share [expr {($slew - $low) / ($high - $low)}]
  set first [lindex $values [expr {$index - 1}]]
  return [expr {$first + $share * ([lindex $values $index] - $first)}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Top registers that launch into a bank or capture from one
set bank_inputs  [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"]
set bank_outputs [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"]
set boundary_clocks {}
foreach start [get_fanin -to $bank_inputs -startpoints_only -flat] {
  if {[get_property $start is_register_clock]} {
    lappend boundary_clocks $start
  }
}
foreach end [get_fanout -from $bank_outputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $end]
  if {[get_property $cell is_hierarchical] || [string match u_bank* [get_full_name $cell]]} {
    continue
  }
  lappend boundary_clocks {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
}
set west_boundary {}
set east_boundary {}
foreach pin [lsort -unique $boundary_clocks] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[in_um [[$inst getBBox] xMin]] < $root_x} {
    lappend west_boundary $pin
  } else {
    lappend east_boundary $pin
  }
}

set bank_target 0.0
foreach iterm $bank_pins {
  set bank_target [expr {$bank_target + [view_latency [[$iterm getInst] getName]]}]
}
set bank_target [expr {$bank_target / [llength $bank_pins]}]

# Delay cells at the start of a branch, beside the cell that drives it
# Each stage tries every delay cell and keeps the one whose delay comes
# nearest what is still needed; the chain ends when less than half the
# smallest delay is left.
proc delay_branch {name first_buffers needed} {
  set first_buffer [lindex $first_buffers 0]
  set input  [[$first_buffer findITerm A] getNet]
  lassign [[[$input getFirstOutput] getInst] getLocation] x y
  set output [get_pins [$first_buffer getName]/Y]
  set before [get_property $output arrival_max_rise]
  set stages 0
  while {1} {
    set net  [trunk_net ${name}_delay$stages]
    set cell [trunk_cell ${name}_delay${stages}_buffer [lindex $::delay_masters 0] [in_um $x] [in_um $y] $input $net]
    foreach buffer $first_buffers {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
    }
    set best ""
    foreach master $::delay_masters {
      $cell swapMaster [$::db findMaster $master]
      estimate_parasitics -placement
      set added [expr {[get_property $output arrival_max_rise] - $before}]
      if {$best eq "" || abs($needed - $added) < abs($needed - $best_added)} {
        set best $master
        set best_added $added
      }
      set smallest [expr {$master eq [lindex $::delay_masters 0] ? $added : min($smallest, $added)}]
    }
    if {$needed < $smallest / 2} {
      foreach buffer $first_buffers {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $input
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      set ::trunk_cells [lrange $::trunk_cells 0 end-1]
      set ::trunk_nets  [lrange $::trunk_nets 0 end-1]
      estimate_parasitics -placement
      return $stages
    }
    $cell swapMaster [$::db findMaster $best]
    estimate_parasitics -placement
    set needed [expr {$needed - $best_added}]
    set before [expr {$before + $best_added}]
    set input $net
    incr stages
  }
}

# Every branch aims at the latest of the banks' port registers (less the
# routing offset) and the two register branches as built, so that delay is
# only ever added.
set arrivals [dict create west [mean_arrival $west_boundary] east [mean_arrival $east_boundary]]
set aim [tcl::mathfunc::max [expr {$bank_target + $branch_offset}] {*}[dict values $arrivals]]
set report [open $reports/cts_branches.rpt w]
puts $report [format "%-8s %9s %8s %8s %8s %7s %8s" branch registers arrival aim needed stages now]
foreach {branch boundary first} [list west $west_boundary west_branch_0_buffer east $east_boundary east_branch_0_buffer] {
  set arrival [dict get $arrivals $branch]
  set stages [delay_branch ${branch}_branch [$block findInst $first] [expr {$aim - $arrival}]]
  puts $report [format "%-8s %9d %8.1f %8.1f %8.1f %7d %8.1f" $branch [llength $boundary] $arrival $aim [expr {$aim - $arrival}] $stages [mean_arrival $boundary]]
}

# The banks' share goes ahead of both half buffers.
set needed [expr {$aim - $bank_target - $branch_offset}]
set stages [delay_branch bank_branch [list [$block findInst bank_west_half_buffer] [$block findInst bank_east_half_buffer]] $needed]
set bank_now 0.0
foreach iterm $bank_pins {
  set bank_now [expr {$bank_now + [view_latency [[$iterm getInst] getName]]}]
}
puts $report [format "%-8s %9d %8.1f %8.1f %8.1f %7d %8.1f" banks 8 [expr {$bank_target + $branch_offset}] $aim $needed $stages \
  [expr {$bank_now / [llength $bank_pins] + $branch_offset}]]
close $report
source tools/hooks/trunk_routing.tcl

# Trunk kept as built
# Repair leaves the trunk's cells and wires as the script placed them.
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
detailed_placement
estimate_parasitics -placement
