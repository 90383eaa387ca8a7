# =============================================================================
# clock_tree.tcl : bank clock trunk, gates, leaves and SRAM clocks
# =============================================================================

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
               [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

proc clock_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  place_at $inst $x $y
  [$inst findITerm Y] connect $net
  return $inst
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc timer_pin {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Clusters
# A group is cut at the right share along its longer side until each part
# holds at most the given count and spans at most the given length, which
# keeps every part compact and the parts even.
proc clusters_of {group most {span 1e9}} {
  if {[llength $group] <= 1} {
    return [list $group]
  }
  set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set ranked [lsort -real -index 0 [lmap iterm $group {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set count  [expr {int(ceil([llength $group] / double($most)))}]
  if {$count > 1} {
    set cut [expr {int(round([llength $ranked] * ($count / 2) / double($count)))}]
  } elseif {[ord::dbu_to_microns [expr {$width + $height}]] > $span} {
    # Too wide for one part: cut at the widest gap
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $ranked]} {incr index} {
      set gap [expr {[lindex $ranked $index 0] - [lindex $ranked [expr {$index - 1}] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  } else {
    return [list $group]
  }
  set ranked [lmap entry $ranked {lindex $entry 1}]
  return [concat [clusters_of [lrange $ranked 0 [expr {$cut - 1}]] $most $span] \
                 [clusters_of [lrange $ranked $cut end] $most $span]]
}

# Clock cells
# The tree is built from SLVT cells, which bring the registers' clock some
# 30 ps earlier at SS than LVT cells in the same tree. Its 260 cells add
# about 2.5 % of the bank's cells to the SLVT share.
set clock_vt    SL
set root_master BUFx24_ASAP7_75t_$clock_vt
set tap_master  BUFx24_ASAP7_75t_$clock_vt
set leaf_master BUFx8_ASAP7_75t_$clock_vt
set gate_sizes  {}
foreach size {1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC} {
  lappend gate_sizes ICGx${size}_ASAP7_75t_$clock_vt
}
set stand_in_sizes {}
foreach size {2 3 4 5 6f 8 12f 16f} {
  lappend stand_in_sizes BUFx${size}_ASAP7_75t_$clock_vt
}
set leaf_sizes {}
foreach size {3 4 5 6f 8 10 12f 16f} {
  lappend leaf_sizes BUFx${size}_ASAP7_75t_$clock_vt
}

# Clock network as placed
set clock_port [$block findBTerm core_clk]
set port_net   [$clock_port getNet]
set gates       {}
set registers   {}
set spare_flops {}
set sram_gates  {}
foreach iterm [loads_of $port_net] {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set macro_pin ""
    foreach load [loads_of [[output_of $inst] getNet]] {
      if {[[$load getInst] isBlock]} {
        set macro_pin $load
      }
    }
    if {$macro_pin ne ""} {
      lappend sram_gates [list $inst $macro_pin]
    } else {
      lappend gates $inst
    }
  } else {
    lappend registers $iterm
  }
}

# SRAM clock gates off the clock net
# Each SRAM's gate becomes the last stage of the SRAM's own branch, at leaf
# depth, once the tree stands.
foreach entry $sram_gates {
  [[lindex $entry 0] findITerm CLK] disconnect
}

# Leaves below the gates
# Synthesis placed the queue entries' gates beside their enable logic at the
# west end of the band, while each entry's 169 registers span the band. Each
# gate moves to the centre of its registers. A leaf stands a third of the way
# from its registers towards the gate, which moves wire from the gate's net
# onto the leaves.
set leaf_size 24
set leaf_span 30
set leaf_pull 0.33
proc build_leaves {group driver name} {
  lassign [centre_of [list [output_of $driver]]] driver_x driver_y
  set leaf 0
  foreach cluster [clusters_of $group $::leaf_size $::leaf_span] {
    lassign [centre_of $cluster] x y
    set inst [clock_cell $::leaf_master ${name}_leaf_$leaf \
      [expr {$x + $::leaf_pull * ($driver_x - $x)}] [expr {$y + $::leaf_pull * ($driver_y - $y)}]]
    [$inst findITerm A] connect [[output_of $driver] getNet]
    move_loads $cluster [[output_of $inst] getNet]
    incr leaf
  }
}

# Gates start at the largest size and are sized for their load below
set gate_master [lindex $gate_sizes end]
foreach gate $gates {
  set loads [loads_of [[output_of $gate] getNet]]
  [$gate findITerm CLK] disconnect
  $gate swapMaster [$db findMaster $gate_master]
  place_at $gate {*}[centre_of $loads]
  build_leaves $loads $gate [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_cell$} [$gate getName] ""] _]
}

# Ungated registers
# A buffer stands in for the gate, so that they keep the depth of the gated
# registers.
set stand_ins {}
set index 0
foreach group [clusters_of $registers $leaf_size $leaf_span] {
  set inst [clock_cell [lindex $stand_in_sizes 5] core_clk_ungated_$index {*}[centre_of $group]]
  build_leaves $group $inst core_clk_ungated_$index
  lappend stand_ins $inst
  incr index
}

# Trunk
# The gates and stand-ins are grouped by place, with a tap at the centre of
# each group. The root stands below the clock pin, level with the taps, so
# that the pin's wire carries the root alone and every register shares the
# pin, the root and the trunk.
set tap_size 8
set tap_groups [clusters_of [concat [lmap gate $gates {$gate findITerm CLK}] [lmap inst $stand_ins {$inst findITerm A}]] $tap_size]
set pin_box    [$clock_port getBBox]
set root       [clock_cell $root_master core_clk_root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [mean [lmap group $tap_groups {lindex [centre_of $group] 1}]]]
[$root findITerm A] connect $port_net
set trunk_net [[output_of $root] getNet]

set taps {}
set index 0
foreach group $tap_groups {
  set tap [clock_cell $tap_master core_clk_tap_$index {*}[centre_of $group]]
  [$tap findITerm A] connect $trunk_net
  foreach iterm $group {
    $iterm connect [[output_of $tap] getNet]
  }
  lappend taps $tap
  incr index
}

# Spare flops
# Spare flops get a branch of their own from the root, at the depth of the
# ungated registers, so that they load no register tap or leaf: one tap in
# the band, a stand-in at the centre of each region of groups and a leaf for
# each group.
set spare_region 80.0
set tap_y [mean [lmap tap $taps {lindex [centre_of [list [output_of $tap]]] 1}]]
set spare_taps {}
if {[llength $spare_flops] > 0} {
  set tap [clock_cell [lindex $stand_in_sizes 4] core_clk_spare_tap [lindex [centre_of $spare_flops] 0] $tap_y]
  [$tap findITerm A] connect $trunk_net
  lappend spare_taps $tap
  set index 0
  foreach group [clusters_of $spare_flops $leaf_size $spare_region] {
    set inst [clock_cell [lindex $stand_in_sizes 0] core_clk_spare_$index {*}[centre_of $group]]
    [$inst findITerm A] connect [[output_of $tap] getNet]
    build_leaves $group $inst core_clk_spare_$index
    lappend stand_ins $inst
    incr index
  }
}
detailed_placement

# Timing of the tree
# The tree is timed on its global routes. The placement's estimate misjudges
# the leaf and gate wires by up to 9 ps against the routed tree, unevenly, so
# leaves balanced on it come out up to 7 ps apart once routed.
proc estimate_from_routes {} {
  detailed_placement
  global_route
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_from_routes

proc register_arrivals {cell} {
  set arrivals {}
  foreach sink [loads_of [[output_of $cell] getNet]] {
    set inst [$sink getInst]
    if {[regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]] && [[$sink getMTerm] getName] in {A CLK}} {
      lappend arrivals {*}[register_arrivals $inst]
    } else {
      lappend arrivals [get_property [timer_pin $sink] arrival_max_rise]
    }
  }
  return $arrivals
}

proc register_sinks {cell} {
  set sinks {}
  foreach sink [loads_of [[output_of $cell] getNet]] {
    set inst [$sink getInst]
    if {[regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]] && [[$sink getMTerm] getName] in {A CLK}} {
      lappend sinks {*}[register_sinks $inst]
    } else {
      lappend sinks $sink
    }
  }
  return $sinks
}

proc input_of {cell} {
  set input [$cell findITerm A]
  if {$input eq "NULL"} {
    set input [$cell findITerm CLK]
  }
  return $input
}

# Slew at the cell's loads and at its driver's loads, which its own input
# capacitance adds to
proc worst_slew {cell} {
  set worst 0.0
  foreach sink [concat [loads_of [[output_of $cell] getNet]] [loads_of [[input_of $cell] getNet]]] {
    set worst [expr {max($worst, [get_property [timer_pin $sink] slew_max])}]
  }
  return $worst
}

# Spare branches aim early at both corners
# A spare leaf drives two flops, too light a load for any leaf cell to pull
# them back once routing has made them late, and the spare branch's long
# drops scale less from SS to FF than the register branches. Spare cells are
# therefore sized at both corners, each for the latest size whose flops come
# at least the lead before the queue entries' mean at SS and at FF. Early
# spares cost nothing but hold on their chain links, which hold repair pads.
set spare_lead 4.0

proc scene_arrival {pin scene} {
  with_output_to_variable report {report_arrival -scene $scene $pin}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> arrival]} {
    error "clock_tree: no arrival at [get_full_name $pin] in scene $scene"
  }
  return $arrival
}

proc corner_means {cell} {
  set pins [lmap sink [register_sinks $cell] {timer_pin $sink}]
  return [lmap scene {SS FF} {mean [lmap pin $pins {scene_arrival $pin $scene}]}]
}

proc spare_lateness {cell} {
  return [tcl::mathfunc::max {*}[lmap arrival [corner_means $cell] aim $::corner_targets {
    expr {$arrival - ($aim - $::spare_lead)}
  }]]
}

# Sizes for balance
# A cell takes the size, among those given, that brings the mean arrival of
# the registers below it closest to the target, within the tree's slew aim.
# A smaller size wins unless a larger one gains half a picosecond.
proc size_for {cell sizes} {
  if {[string match core_clk_spare_* [$cell getName]]} {
    size_spare $cell $sizes
    return
  }
  set best ""
  foreach size $sizes {
    $cell swapMaster [[ord::get_db] findMaster $size]
    set miss [expr {abs([mean [register_arrivals $cell]] - $::target)}]
    if {[worst_slew $cell] <= $::clock_tree_slew && ($best eq "" || $miss < $best_miss - 0.5)} {
      set best $size
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    set best [lindex $sizes end]
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
}

proc size_spare {cell sizes} {
  set best ""
  foreach size $sizes {
    $cell swapMaster [[ord::get_db] findMaster $size]
    if {[worst_slew $cell] > $::clock_tree_slew} {
      continue
    }
    set late [spare_lateness $cell]
    set rank [expr {$late <= 0.0 ? 0 : 1}]
    if {$best eq "" || $rank < $best_rank
        || ($rank == $best_rank && ($rank == 0 ? $late > $best_late : $late < $best_late))} {
      set best $size
      set best_late $late
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    set best [lindex $sizes end]
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
}

set pad_sizes {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4} {
  lappend pad_sizes ${size}_ASAP7_75t_$clock_vt
}

# The queue entries' registers set the target
set queue_arrivals {}
foreach gate $gates {
  if {[string match *u_queue* [$gate getName]]} {
    lappend queue_arrivals {*}[register_arrivals $gate]
  }
}
set target [mean $queue_arrivals]
set queue_pins {}
foreach gate $gates {
  if {[string match *u_queue* [$gate getName]]} {
    lappend queue_pins {*}[lmap sink [register_sinks $gate] {timer_pin $sink}]
  }
}
set corner_targets [lmap scene {SS FF} {mean [lmap pin $queue_pins {scene_arrival $pin $scene}]}]

# Gates, stand-ins, pads and leaves
# Gates with a small load come out small. A gate or stand-in with few
# registers is early even at its smallest size, so a pad on its input takes
# up the difference, which also leaves a gate's enable more time. A second
# round settles each size against the others.
set pad_threshold 8.0
set pads {}
set drivers [concat $gates $stand_ins]
foreach round {1 2} {
  foreach driver $drivers {
    if {[lsearch $gates $driver] >= 0} {
      size_for $driver $gate_sizes
    } else {
      size_for $driver $stand_in_sizes
    }
  }
  foreach driver $drivers {
    set input [input_of $driver]
    set pad [[$input getNet] getFirstOutput]
    if {[lsearch $pads [$pad getInst]] >= 0} {
      size_for [$pad getInst] $pad_sizes
      continue
    }
    if {[string match core_clk_spare_* [$driver getName]] ? [spare_lateness $driver] > -$pad_threshold
        : $target - [mean [register_arrivals $driver]] < $pad_threshold} {
      continue
    }
    lassign [centre_of [list $input]] x y
    set pad [clock_cell [lindex $pad_sizes 0] [$driver getName]_pad $x $y]
    [$pad findITerm A] connect [$input getNet]
    move_loads [list $input] [[output_of $pad] getNet]
    size_for $pad $pad_sizes
    lappend pads $pad
  }
  estimate_from_routes
  foreach driver $drivers {
    foreach leaf [loads_of [[output_of $driver] getNet]] {
      size_for [$leaf getInst] $leaf_sizes
    }
  }
}

# Leaves against their own registers
# The target moves to the queue entries' mean as the gates now stand. Each
# leaf is then sized for its own registers, in a second flavour too, as an LVT
# leaf is a few picoseconds later than its SLVT twin, a finer step than any
# size or pad. Rounds repeat because every leaf loads its gate's net.
set leaves {}
foreach driver $drivers {
  foreach sink [loads_of [[output_of $driver] getNet]] {
    lappend leaves [$sink getInst]
  }
}
set fine_leaf_sizes [concat $leaf_sizes [lmap size $leaf_sizes {regsub {_SL$} $size _L}]]
set queue_arrivals {}
foreach gate $gates {
  if {[string match *u_queue* [$gate getName]]} {
    lappend queue_arrivals {*}[register_arrivals $gate]
  }
}
set target [mean $queue_arrivals]
set queue_pins {}
foreach gate $gates {
  if {[string match *u_queue* [$gate getName]]} {
    lappend queue_pins {*}[lmap sink [register_sinks $gate] {timer_pin $sink}]
  }
}
set corner_targets [lmap scene {SS FF} {mean [lmap pin $queue_pins {scene_arrival $pin $scene}]}]
foreach round {1 2 3} {
  foreach leaf $leaves {
    size_for $leaf $fine_leaf_sizes
  }
}
estimate_from_routes

# Spare taps
# Each spare tap takes the size that brings its flops early enough at both
# corners with the least delay added at the register taps, and its drop and
# leaves are sized again below it.
set spare_tap_sizes {}
foreach size {3 4 6f 8 12f 16f} {
  lappend spare_tap_sizes BUFx${size}_ASAP7_75t_$clock_vt
}
foreach tap $spare_taps {
  set before [lmap other $taps {get_property [timer_pin [$other findITerm A]] arrival_max_rise}]
  set best ""
  foreach size $spare_tap_sizes {
    $tap swapMaster [$db findMaster $size]
    if {[worst_slew $tap] > $clock_tree_slew} {
      continue
    }
    set after [lmap other $taps {get_property [timer_pin [$other findITerm A]] arrival_max_rise}]
    set added [tcl::mathfunc::max {*}[lmap old $before new $after {expr {$new - $old}}]]
    set cost [expr {10.0 * max(0.0, [spare_lateness $tap]) + $added}]
    if {$best eq "" || $cost < $best_cost} {
      set best $size
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    set best [lindex $spare_tap_sizes end]
  }
  $tap swapMaster [$db findMaster $best]
  foreach sink [loads_of [[output_of $tap] getNet]] {
    set stand_in [$sink getInst]
    size_for $stand_in $stand_in_sizes
    foreach leaf [loads_of [[output_of $stand_in] getNet]] {
      size_for [$leaf getInst] $fine_leaf_sizes
    }
  }
}
if {[llength $spare_taps] > 0} {
  estimate_from_routes
}
set taps [concat $taps $spare_taps]

# SRAM clocks on the leaf level
# Each SRAM clock pin gets a branch of its own from the root, as deep as the
# registers: a tap in the band above the pin, a drop on the way down and the
# SRAM's clock gate beside the pin as the leaf. The pin, behind the gate, is
# aimed at the mean arrival of the registers that launch into the macro
# (queue entries, table-write register and clear sweep). Two places of the
# drop and a few sizes are tried, and a choice is judged by its miss plus the
# delay it adds at the other taps.
set sram_tap_sizes {}
foreach size {8 10 12 12f 16f} {
  lappend sram_tap_sizes BUFx${size}_ASAP7_75t_$clock_vt
}
set drop_sizes {}
foreach size {4f 6f 8 12f 16f 24} {
  lappend drop_sizes BUFx${size}_ASAP7_75t_$clock_vt
}
set sram_gate_sizes {}
foreach size {1 2 3 4 5 6p67DC 8DC} {
  lappend sram_gate_sizes ICGx${size}_ASAP7_75t_$clock_vt
}
set tap_y [mean [lmap tap $taps {lindex [centre_of [list [output_of $tap]]] 1}]]
set report [open $reports/cts_sram_clocks.rpt w]
puts $report [format "%-36s %-20s %-20s %-20s %8s %8s %7s %6s" sram tap drop leaf arrival launch added slew]
foreach entry $sram_gates {
  lassign $entry leaf pin
  set sram [$pin getInst]
  set launch {}
  foreach start [get_fanin -to [get_pins -of_objects [get_cells [string map {\\ ""} [$sram getName]]] -filter "direction == input"] -startpoints_only] {
    if {[string match */CLK [get_full_name $start]]} {
      lappend launch [get_property $start arrival_max_rise]
    }
  }
  if {[llength $launch] == 0} {
    error "clock_tree: no register launches into [$sram getName]"
  }
  set aim [mean $launch]
  set before [lmap tap $taps {get_property [timer_pin [$tap findITerm A]] arrival_max_rise}]

  set name [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_macro$} [$sram getName] ""] _]
  lassign [centre_of [list $pin]] pin_x pin_y
  set box  [$sram getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  $leaf swapMaster [$db findMaster [lindex $sram_gate_sizes 0]]
  place_at $leaf [expr {$pin_x + $side * [ord::microns_to_dbu 2.0]}] $pin_y
  set tap  [clock_cell [lindex $sram_tap_sizes 0] ${name}_clock_tap $pin_x $tap_y]
  [$tap findITerm A] connect $trunk_net
  set drop [clock_cell [lindex $drop_sizes 0] ${name}_clock_drop $pin_x $pin_y]
  [$drop findITerm A] connect [[output_of $tap] getNet]
  [$leaf findITerm CLK] connect [[output_of $drop] getNet]

  set best ""
  foreach share {0.3 0.5} {
    place_at $drop $pin_x [expr {$tap_y + $share * ($pin_y - $tap_y)}]
    estimate_from_routes
    foreach tap_size $sram_tap_sizes {
      $tap swapMaster [$db findMaster $tap_size]
      foreach drop_size $drop_sizes {
        $drop swapMaster [$db findMaster $drop_size]
        foreach leaf_size $sram_gate_sizes {
          $leaf swapMaster [$db findMaster $leaf_size]
          set arrival [get_property [timer_pin $pin] arrival_max_rise]
          set after [lmap other $taps {get_property [timer_pin [$other findITerm A]] arrival_max_rise}]
          set added [tcl::mathfunc::max {*}[lmap old $before new $after {expr {$new - $old}}]]
          set slew [tcl::mathfunc::max {*}[lmap iterm [list [$tap findITerm A] [$drop findITerm A] [$leaf findITerm CLK] [output_of $leaf] $pin] {
            get_property [timer_pin $iterm] slew_max
          }]]
          set cost [expr {abs($arrival - $aim) + $added}]
          if {$slew <= $clock_tree_slew && ($best eq "" || $cost < $best_cost)} {
            lassign [list $share $tap_size $drop_size $leaf_size $cost $arrival $added $slew] \
              best best_tap best_drop best_leaf best_cost best_arrival best_added best_slew
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "clock_tree: no branch reaches [$sram getName] within the slew aim of $clock_tree_slew ps"
  }
  place_at $drop $pin_x [expr {$tap_y + $best * ($pin_y - $tap_y)}]
  $tap swapMaster [$db findMaster $best_tap]
  $drop swapMaster [$db findMaster $best_drop]
  $leaf swapMaster [$db findMaster $best_leaf]
  estimate_from_routes
  lappend taps $tap
  puts $report [format "%-36s %-20s %-20s %-20s %8.1f %8.1f %7.1f %6.1f" [$sram getName] $best_tap $best_drop $best_leaf $best_arrival $aim $best_added $best_slew]
}
close $report
detailed_placement
estimate_parasitics -placement

# Tree held through repair
# Repair resizes and removes cells that a script placed, so every cell and
# net of the tree, gates included, is kept as built.
proc hold_tree {net} {
  set_dont_touch [get_nets -of_objects [timer_pin [$net getFirstOutput]]]
  foreach sink [loads_of $net] {
    set inst [$sink getInst]
    if {[regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]] && [[$sink getMTerm] getName] in {A CLK}} {
      set_dont_touch [get_cells -of_objects [timer_pin $sink]]
      hold_tree [[output_of $inst] getNet]
    }
  }
}
hold_tree $trunk_net
