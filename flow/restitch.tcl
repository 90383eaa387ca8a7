# =============================================================================
# restitch.tcl : scan chains reordered by clock arrival after the tree
# =============================================================================

# A shift link needs hold repair wherever its capturing flop is clocked later
# than its launching one. Once the tree stands, each chain keeps its flops
# and its ends but walks them from the latest clock leaf to the earliest:
# flops of one leaf follow each other, and a link between leaves never goes
# to one clocked more than the window later. Among the leaves within the
# window of the latest one left, the nearest comes next.
set restitch_window 2.0

proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chains as the placement stitched them
set chains {}
set listing [open $reports/scan_chains.txt]
foreach line [split [read $listing] \n] {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> clock scan_in scan_out length]} {
    lappend chains [list [list $clock $scan_in $scan_out] {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "restitch: no flop $name"
    }
    lset chains end 1 [concat [lindex $chains end 1] [list $inst]]
  }
}
close $listing
if {[llength $chains] != [llength $scan_chains]} {
  error "restitch: [llength $chains] chains listed, [llength $scan_chains] in the settings"
}

set reordered {}
set summary {}
set removed 0
foreach chain $chains {
  lassign $chain spec flops
  lassign $spec clock scan_in scan_out

  # Flops by clock leaf
  set leaves {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    set pin  [get_pins [$flop getName]/CLK]
    dict lappend leaves $leaf [list $flop [get_property $pin arrival_max_rise] [flop_point $flop]]
  }
  set pending {}
  dict for {leaf members} $leaves {
    set arrival [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    lappend pending [list $leaf $arrival $members]
  }
  set pending [lsort -real -decreasing -index 1 $pending]

  # Walk
  set here  [port_point $scan_in]
  set order {}
  while {[llength $pending] > 0} {
    set front [lindex $pending 0 1]
    set best  -1
    for {set index 0} {$index < [llength $pending] && [lindex $pending $index 1] >= $front - $restitch_window} {incr index} {
      set near [tcl::mathfunc::min {*}[lmap member [lindex $pending $index 2] {distance $here [lindex $member 2]}]]
      if {$best < 0 || $near < $best_distance} {
        set best $index
        set best_distance $near
      }
    }
    set members [lindex $pending $best 2]
    set pending [lreplace $pending $best $best]
    while {[llength $members] > 0} {
      set next 0
      for {set index 1} {$index < [llength $members]} {incr index} {
        if {[distance $here [lindex $members $index 2]] < [distance $here [lindex $members $next 2]]} {
          set next $index
        }
      }
      lappend order [lindex $members $next 0]
      set here [lindex $members $next 2]
      set members [lreplace $members $next $next]
    }
  }

  # Stitch again: SI from the previous flop's QN, the first from the net that
  # fed the first flop before, and the path to scan_out (the port, or the
  # buffers that serve it alone) from the last. Cells that drove an SI alone
  # go.
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  set sink [$block findBTerm $scan_out]
  set net  [$sink getNet]
  while {[[$net getFirstOutput] getInst] ne [lindex $flops end]} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      error "restitch: $scan_out is driven through [$inst getName], not a buffer"
    }
    # A buffer that also drives other loads serves the logic too: the path
    # to the port leaves its net here.
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] > 2} {
      break
    }
    set sink [$inst findITerm A]
    set net  [$sink getNet]
  }
  $sink disconnect
  set drivers {}
  foreach flop $order {
    set si [$flop findITerm SI]
    set driver [[$si getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm SI] eq "NULL"} {
      lappend drivers [$driver getInst]
    }
    $si disconnect
  }
  set net $first_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "restitch: [$flop getName] has no QN net"
    }
  }
  $sink connect $net
  while {[llength $drivers] > 0} {
    set inst    [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    if {[$block findInst [$inst getName]] eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set upstream [$input getFirstOutput]
    if {$upstream ne "NULL"} {
      lappend drivers [$upstream getInst]
    }
    incr removed
  }
  lappend reordered [list $spec $order]
  lappend summary [format "%-12s %5d flops %4d leaves" $scan_in [llength $order] [dict size $leaves]]
}

# Chain list of the final layout
set listing [open $reports/scan_chains_final.txt w]
puts $listing "# chain clock scan_in scan_out length, then its flops from scan_in to scan_out"
foreach chain $reordered {
  lassign $chain spec flops
  puts $listing "chain [join $spec { }] [llength $flops]"
  foreach flop $flops {
    puts $listing "  [$flop getName]"
  }
}
close $listing
puts "restitch: [join $summary {; }]; $removed cells that drove a scan input alone removed"
estimate_parasitics -placement
