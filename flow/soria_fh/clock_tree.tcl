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
# instead of the gated clock's. Once the tree stands, the balance below may
# give an early or late plain gate another plain size within the same aim.
set gate_sizes {4 ICGx1_ASAP7_75t_SL 8 ICGx2_ASAP7_75t_SL 12 ICGx3_ASAP7_75t_SL 16 ICGx4_ASAP7_75t_SL 24 ICGx5_ASAP7_75t_SL}
set largest_gate ICGx8DC_ASAP7_75t_SL
set gate_balance_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set gate_tolerance     2.0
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

# Boundary registers
# The top's registers that launch into a bank's data inputs or capture its
# data outputs, the only ones that the boundary skew is judged on. Their
# leaves and first-stage cells are clustered and balanced apart from the
# rest. Clock and test pins carry no data.
set bank_data_inputs  {}
set bank_data_outputs {}
foreach pin [get_pins -of_objects [get_cells u_bank*]] {
  set port [lindex [split [get_full_name $pin] /] end]
  if {$port in {core_clk test_mode scan_en} || [string match scan_* $port]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend bank_data_inputs $pin
  } else {
    lappend bank_data_outputs $pin
  }
}
set boundary_registers {}
foreach cell [concat [get_fanin -to $bank_data_inputs -startpoints_only -flat -only_cells] \
                [get_fanout -from $bank_data_outputs -endpoints_only -flat -only_cells]] {
  set name [get_full_name $cell]
  if {![string match u_bank* $name] && ![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
    dict set boundary_registers $name 1
  }
}
if {[dict size $boundary_registers] == 0} {
  error "clock_tree: no top register launches into or captures from a bank"
}

proc is_boundary {inst} {
  return [dict exists $::boundary_registers [string map {\\ ""} [$inst getName]]]
}

# A gate is a boundary node where it clocks a boundary register
proc drives_boundary {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [is_boundary $inst]
  }
  foreach load [loads_of [[$inst findITerm GCLK] getNet]] {
    if {[is_boundary [$load getInst]]} {
      return 1
    }
  }
  return 0
}

# Top sinks: every other load of the clock net
# The east branch serves the east strip beyond the last bank column alone.
# The few spine registers between the root and that column hang on the west
# tree, whose cells stand nearer than the strip's.
set east_split [lindex $column_xs 3]
set west_sinks {}
set east_sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {[in_um $x] < $east_split} {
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
# Register trees below the branches
# =============================================================================

# Both register branches run from the root along the spine, the west one
# back to the centre of the west and spine sinks, the east one to the middle
# of the east strip. Below each, a scripted tree reaches every sink through
# the same number of stages.
set west_end [trunk_run west_branch $root_net [expr {$root_x - 1.5}] $axis_y $west_x $axis_y $trunk_master]
set east_end [trunk_run east_branch $root_net [expr {$root_x + 1.5}] $axis_y $east_x $axis_y $trunk_master]

set tree_cells {}
set tree_nets  {}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_capacitance {iterm} {
  set pin [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] == 0} {
    error "clock_tree: no timing view of [[[$iterm getInst] getMaster] getName]"
  }
  return [get_property [lindex $pin 0] capacitance]
}

# Load of one cluster, in fF: its pins, and its wire as the rectilinear
# spanning tree of its pins and its driver at their centre
proc cluster_load {group} {
  set points [list [lmap value [centre_of $group] {um $value}]]
  foreach iterm $group {
    lappend points [lrange [$iterm getAvgXY] 1 2]
  }
  set reach [lrepeat [llength $points] 1e18]
  lset reach 0 0
  set joined [lrepeat [llength $points] 0]
  set wire 0.0
  foreach step $points {
    set next -1
    for {set index 0} {$index < [llength $points]} {incr index} {
      if {![lindex $joined $index] && ($next < 0 || [lindex $reach $index] < [lindex $reach $next])} {
        set next $index
      }
    }
    lset joined $next 1
    set wire [expr {$wire + [lindex $reach $next]}]
    lassign [lindex $points $next] x y
    for {set index 0} {$index < [llength $points]} {incr index} {
      lassign [lindex $points $index] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {![lindex $joined $index] && $distance < [lindex $reach $index]} {
        lset reach $index $distance
      }
    }
  }
  set pins 0.0
  foreach iterm $group {
    set pins [expr {$pins + [pin_capacitance $iterm]}]
  }
  return [expr {$pins + [in_um $wire] * $::tree_wire_capacitance}]
}

# Clusters by place
# A group is cut in two halves along its longer side until each part loads
# its driver with at most the given capacitance and holds at most the given
# count.
proc clusters_of {group most count} {
  if {[llength $group] <= 1 || ([llength $group] <= $count && [cluster_load $group] <= $most)} {
    return [list $group]
  }
  set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set ranked [lmap entry [lsort -real -index 0 [lmap iterm $group {list [lindex [$iterm getAvgXY] $axis] $iterm}]] {lindex $entry 1}]
  set cut    [expr {[llength $ranked] / 2}]
  return [concat [clusters_of [lrange $ranked 0 [expr {$cut - 1}]] $most $count] \
                 [clusters_of [lrange $ranked $cut end] $most $count]]
}

proc centre_of {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [in_um [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]] \
               [in_um [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]]
}

# One tree cell at the centre of its loads, which it then drives
proc tree_cell {name master loads} {
  lassign [centre_of $loads] x y
  set master [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $master ${name}_buffer]
  $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  lappend ::tree_cells ${name}_buffer
  lappend ::tree_nets $name
  return $inst
}

# Leaves and stages of one branch
# Ungated boundary registers, other registers and spare flops are clustered
# apart, so that a spare flop never shares a register's leaf and a boundary
# leaf can be sized for its own registers. Clock gates are leaves
# themselves. Each stage above clusters the inputs of the stage below, until
# one cell takes them all, and the branch's run drives that cell.
proc register_tree {branch input sinks} {
  set nodes     {}
  set boundary  {}
  set registers {}
  set spares    {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nodes $iterm
    } elseif {[string match spare_*_flop_* [$inst getName]]} {
      lappend spares $iterm
    } elseif {[is_boundary $inst]} {
      lappend boundary $iterm
    } else {
      lappend registers $iterm
    }
  }
  set leaves {}
  foreach {kind group} [list boundary_leaf $boundary leaf $registers spare_leaf $spares] {
    set index 0
    foreach cluster [clusters_of $group $::leaf_load $::leaf_count] {
      if {[llength $cluster] == 0} {
        continue
      }
      set cell [tree_cell ${branch}_${kind}_$index [lindex $::leaf_sizes end] $cluster]
      lappend nodes [$cell findITerm A]
      lappend leaves $cell
      incr index
    }
  }
  dict set ::tree_leaves $branch $leaves

  # A gate of one to a few registers passes its edge some 15 ps sooner than
  # a loaded gate, more than any buffer above it can make up for within the
  # slew aim. Each such gate therefore gets a first-stage cell of its own,
  # beside it, which may be a delay cell.
  set light {}
  set edge  {}
  set other {}
  foreach node $nodes {
    set inst [$node getInst]
    if {[string match ICG* [[$inst getMaster] getName]]
        && [llength [loads_of [[$inst findITerm GCLK] getNet]]] <= $::light_gate_count} {
      lappend light $node
    } elseif {[drives_boundary $inst] || [string match *_boundary_leaf_* [$inst getName]]} {
      lappend edge $node
    } else {
      lappend other $node
    }
  }
  set stage 1
  while {1} {
    if {$stage == 1} {
      set clusters {}
      if {[llength $edge] > 0} {
        set clusters [clusters_of $edge $::stage_load $::stage_count]
      }
      set boundary_count [llength $clusters]
      if {[llength $other] > 0} {
        lappend clusters {*}[clusters_of $other $::stage_load $::stage_count]
      }
      lappend clusters {*}[lmap node $light {list $node}]
    } else {
      set clusters [clusters_of $nodes $::stage_load $::stage_count]
    }
    set cells {}
    set index 0
    foreach cluster $clusters {
      set cell [tree_cell ${branch}_tree_${stage}_$index [lindex $::stage_sizes end] $cluster]
      lappend cells $cell
      lappend ::tree_held_nets [[[$cell findITerm Y] getNet] getName]
      incr index
    }
    dict set ::tree_stages $branch $stage $cells
    if {$stage == 1} {
      dict set ::light_cells $branch [lrange $cells end-[expr {[llength $light] - 1}] end]
      dict set ::boundary_cells $branch [lrange $cells 0 [expr {$boundary_count - 1}]]
    }
    set nodes [lmap cell $cells {$cell findITerm A}]
    if {[llength $clusters] == 1} {
      break
    }
    incr stage
  }
  [lindex $nodes 0] connect $input
  return $stage
}

set tree_leaves    {}
set tree_stages    {}
set tree_held_nets {}
set light_cells    {}
set boundary_cells {}
register_tree west $west_end $west_sinks
register_tree east $east_end $east_sinks
detailed_placement

# The tree builder builds the fabric clock's tree alone.
set clock_tree_nets [list [[[$block findBTerm fab_clk] getNet] getName]]
source tools/hooks/clock_tree.tcl
source tools/hooks/trunk_routing.tcl

# Port budgets follow the tree
# While the trees are sized, clock wires are priced on the layers that their
# stage nets are held to, as the router will lay them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $tree_layers
estimate_parasitics -placement

# =============================================================================
# Tree cells sized for their load
# =============================================================================

proc timer_pin {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Slew at the cell's loads and at its driver's loads, which its own input
# capacitance adds to
proc worst_slew {cell} {
  set gate [string match ICG* [[$cell getMaster] getName]]
  set output [$cell findITerm [expr {$gate ? "GCLK" : "Y"}]]
  set input  [$cell findITerm [expr {$gate ? "CLK" : "A"}]]
  set worst 0.0
  foreach sink [concat [loads_of [$output getNet]] [loads_of [$input getNet]]] {
    set worst [expr {max($worst, [get_property [timer_pin $sink] slew_max])}]
  }
  return $worst
}

# Registers below a cell, through tree cells and gates, or the boundary
# registers alone
proc register_arrivals {cell {boundary_only 0}} {
  set output [$cell findITerm Y]
  if {$output eq "NULL"} {
    set output [$cell findITerm GCLK]
  }
  set arrivals {}
  foreach sink [loads_of [$output getNet]] {
    set inst [$sink getInst]
    if {[regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]] && [[$sink getMTerm] getName] in {A CLK}} {
      lappend arrivals {*}[register_arrivals $inst $boundary_only]
    } elseif {!$boundary_only || [is_boundary $inst]} {
      lappend arrivals [get_property [timer_pin $sink] arrival_max_rise]
    }
  }
  return $arrivals
}

# A cell above boundary registers is judged on them alone
proc balanced_arrivals {cell} {
  set arrivals [register_arrivals $cell 1]
  if {[llength $arrivals] == 0} {
    set arrivals [register_arrivals $cell]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The smallest size that keeps the slew within the tree's aim at SS
proc size_for_slew {cell sizes} {
  foreach size $sizes {
    $cell swapMaster [$::db findMaster $size]
    if {[worst_slew $cell] <= $::clock_tree_slew} {
      return $size
    }
  }
  return [lindex $sizes end]
}

# The size within the slew aim whose registers' mean arrival comes nearest
# the target; a larger size wins only where it gains the given step.
proc size_for_balance {cell sizes target {step 0.5}} {
  set best ""
  foreach size $sizes {
    $cell swapMaster [$::db findMaster $size]
    if {[worst_slew $cell] > $::clock_tree_slew} {
      continue
    }
    set miss [expr {abs([mean [balanced_arrivals $cell]] - $target)}]
    if {$best eq "" || $miss < $best_miss - $step} {
      set best $size
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    set best [lindex $sizes end]
  }
  $cell swapMaster [$::db findMaster $best]
}

# Leaves first, then each stage upwards, each for the load that the stage
# below leaves it. The top cell of each branch then takes the size that
# brings its boundary registers earliest, since the latest branch sets the
# aim of the others and the top's insertion.
foreach branch {west east} {
  foreach cell [dict get $tree_leaves $branch] {
    size_for_slew $cell $leaf_sizes
  }
  dict for {stage cells} [dict get $tree_stages $branch] {
    foreach cell $cells {
      size_for_slew $cell $stage_sizes
    }
  }
}

# Stage cells above boundary registers start at the largest size, so that
# the balance below reaches the branch's mean from its fastest tree. This
# held the west's boundary registers within 8.9 ps at this stage, against
# 12.8 ps when sized for slew alone.
foreach branch {west east} {
  dict for {stage cells} [dict get $tree_stages $branch] {
    foreach cell $cells {
      if {$cell ni [dict get $light_cells $branch] && [llength [register_arrivals $cell 1]] > 0} {
        $cell swapMaster [$db findMaster [lindex $stage_sizes end]]
      }
    }
  }
}
estimate_parasitics -placement
foreach branch {west east} {
  set stages [dict get $tree_stages $branch]
  set top    [lindex [dict get $stages [dict size $stages]] 0]
  set best   ""
  foreach size $stage_sizes {
    $top swapMaster [$db findMaster $size]
    if {[worst_slew $top] > $clock_tree_slew} {
      continue
    }
    set arrival [mean [balanced_arrivals $top]]
    if {$best eq "" || $arrival < $best_arrival - 0.5} {
      set best $size
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    set best [lindex $stage_sizes end]
  }
  $top swapMaster [$db findMaster $best]
}

# Balance
# Each stage from the top down, then the gates and leaves, takes the size
# that brings its registers nearest the mean arrival of the branch's
# boundary registers, within the slew aim. A cell above boundary registers
# is judged on those alone, to a tenth of a picosecond, and the first-stage
# cells of boundary clusters may also be small buffers or delay cells. The
# cells of one stage stand at unequal distances from their loads, and a
# gate's registers may spread over the spine, so the same size everywhere
# would leave 35 ps between the earliest and latest leaf.
foreach branch {west east} {
  set stages [dict get $tree_stages $branch]
  set top    [lindex [dict get $stages [dict size $stages]] 0]
  set gates  {}
  foreach cell [dict get $stages 1] {
    foreach sink [loads_of [[$cell findITerm Y] getNet]] {
      if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
        lappend gates [$sink getInst]
      }
    }
  }
  # The target stays that of the tree as first sized, so that the rounds
  # cannot carry the branch later as early cells take smaller sizes.
  set target [mean [balanced_arrivals $top]]
  foreach round {1 2 3 4} {
    foreach stage [lsort -integer -decreasing [dict keys $stages]] {
      if {$stage == [dict size $stages]} {
        continue
      }
      foreach cell [dict get $stages $stage] {
        if {$cell in [dict get $light_cells $branch]} {
          size_for_balance $cell $light_sizes $target 0.1
        } elseif {$cell in [dict get $boundary_cells $branch]} {
          size_for_balance $cell $boundary_stage_sizes $target 0.1
        } elseif {[llength [register_arrivals $cell 1]] > 0} {
          size_for_balance $cell $stage_sizes $target 0.1
        } else {
          size_for_balance $cell $stage_sizes $target
        }
      }
    }
    # A gate of boundary registers takes the plain size nearest the target.
    # Any other gate keeps the size that its register count gave it unless
    # its registers come more than the tolerance early or late. Each size
    # step costs about 0.3 fJ a cycle at TT on every gate, so most gates stay
    # as they are.
    foreach gate $gates {
      set size [[$gate getMaster] getName]
      if {$size eq $largest_gate} {
        continue
      }
      if {[drives_boundary $gate]} {
        size_for_balance $gate $gate_balance_sizes $target 0.1
      } elseif {abs([mean [register_arrivals $gate]] - $target) >= $gate_tolerance} {
        size_for_balance $gate $gate_balance_sizes $target
      }
    }
    foreach cell [dict get $tree_leaves $branch] {
      size_for_balance $cell $leaf_sizes $target [expr {[string match *_boundary_leaf_* [$cell getName]] ? 0.1 : 0.5}]
    }
    estimate_parasitics -placement
  }
}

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

# Boundary registers of each branch, by place
set west_boundary {}
set east_boundary {}
foreach name [dict keys $boundary_registers] {
  set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  set inst [$block findInst $name]
  if {[in_um [[$inst getBBox] xMin]] < $east_split} {
    lappend west_boundary {*}$pin
  } else {
    lappend east_boundary {*}$pin
  }
}

set bank_target 0.0
foreach iterm $bank_pins {
  set bank_target [expr {$bank_target + [view_latency [[$iterm getInst] getName]]}]
}
set bank_target [expr {$bank_target / [llength $bank_pins]}]

# Delay cells at the start of a branch, beside its first cell, so that the
# net that fed that cell keeps its load and the other branches their delay
# Each stage tries every delay cell and keeps the one whose delay comes
# nearest what is still needed; the chain ends when less than half the
# smallest delay is left.
proc delay_branch {name first_buffers needed} {
  set first_buffer [lindex $first_buffers 0]
  set input  [[$first_buffer findITerm A] getNet]
  lassign [$first_buffer getLocation] x y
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

# Every branch aims at the latest of the banks' port registers and the two
# register branches as built, each less its routing offset, so that delay
# is only ever added.
set arrivals [dict create west [mean_arrival $west_boundary] east [mean_arrival $east_boundary]]
set level [tcl::mathfunc::max $bank_target {*}[lmap branch {west east} {
  expr {[dict get $arrivals $branch] - [dict get $branch_offset $branch]}}]]
set report [open $reports/cts_branches.rpt w]
puts $report [format "%-8s %9s %8s %8s %8s %7s %8s" branch registers arrival aim needed stages now]
foreach {branch boundary first} [list west $west_boundary west_branch_0_buffer east $east_boundary east_branch_0_buffer] {
  set arrival [dict get $arrivals $branch]
  set aim     [expr {$level + [dict get $branch_offset $branch]}]
  set stages [delay_branch ${branch}_branch [$block findInst $first] [expr {$aim - $arrival}]]
  puts $report [format "%-8s %9d %8.1f %8.1f %8.1f %7d %8.1f" $branch [llength $boundary] $arrival $aim [expr {$aim - $arrival}] $stages [mean_arrival $boundary]]
}

# The banks' share goes ahead of each half buffer alike.
set aim    $level
set needed [expr {$level - $bank_target}]
set stages 0
foreach half {west east} {
  set stages [delay_branch bank_$half [$block findInst bank_${half}_half_buffer] $needed]
}
set bank_now 0.0
foreach iterm $bank_pins {
  set bank_now [expr {$bank_now + [view_latency [[$iterm getInst] getName]]}]
}
puts $report [format "%-8s %9d %8.1f %8.1f %8.1f %7d %8.1f" banks 8 $bank_target $aim $needed $stages \
  [expr {$bank_now / [llength $bank_pins]}]]

# Register trees as built
proc size_counts {cells} {
  set counts {}
  foreach cell $cells {
    dict incr counts [regsub {_ASAP7_75t_.*$} [[$cell getMaster] getName] ""]
  }
  return [join [lmap {size count} [lsort -stride 2 -dictionary $counts] {expr {"$count $size"}}] ", "]
}
puts $report ""
puts $report [format "%-8s %-12s %6s  %s" branch stage cells sizes]
foreach branch {west east} {
  set stages [dict get $tree_stages $branch]
  foreach stage [lsort -integer -decreasing [dict keys $stages]] {
    set cells [dict get $stages $stage]
    puts $report [format "%-8s %-12s %6d  %s" $branch "stage $stage" [llength $cells] [size_counts $cells]]
  }
  set leaves [dict get $tree_leaves $branch]
  set gates  {}
  foreach cell [dict get $stages 1] {
    foreach sink [loads_of [[$cell findITerm Y] getNet]] {
      if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
        lappend gates [$sink getInst]
      }
    }
  }
  puts $report [format "%-8s %-12s %6d  %s" $branch "leaf buffers" [llength $leaves] [size_counts $leaves]]
  puts $report [format "%-8s %-12s %6d  %s" $branch "clock gates" [llength $gates] [size_counts $gates]]
  set arrivals [register_arrivals [lindex [dict get $stages [dict size $stages]] 0]]
  puts $report [format "%-8s %-12s %6d  %.1f to %.1f ps, mean %.1f ps" $branch registers [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  set arrivals [register_arrivals [lindex [dict get $stages [dict size $stages]] 0] 1]
  puts $report [format "%-8s %-12s %6d  %.1f to %.1f ps, mean %.1f ps" $branch boundary [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}
close $report
source tools/hooks/trunk_routing.tcl

# Trunk and register trees kept as built
# Repair leaves the trunk's and the trees' cells and wires as the script
# placed them, clock gates and their registers' nets included.
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] in $tree_nets} {
    set output [timer_pin [$inst findITerm GCLK]]
    set_dont_touch [get_cells -of_objects $output]
    set_dont_touch [get_nets -of_objects $output]
  }
}
detailed_placement
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
