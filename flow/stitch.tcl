# =============================================================================
# stitch.tcl : scan chains stitched by placed location
# =============================================================================

# Each link joins SI to the previous flop's QN, so every link inverts: a bit
# shifted through k flops arrives inverted k times. scan_chains.txt lists the
# order of every chain for the shift simulation.

set block [ord::get_db_block]

# Scan flops of each clock
set chain_clocks [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]]
set flops_of {}
foreach clock $chain_clocks {
  set located {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend located [list $inst $x $y]
    }
  }
  dict set flops_of $clock $located
}

# Order by location
# Positions are taken along the edge of the chain's scan_in pin (u) and away
# from it (v). The flops of a clock are cut into bands of equal count along
# u, one band a chain, and walked in 10 um strips of v that turn at each end.
# Where scan_in and scan_out share an edge, a chain walks away from it in the
# first half of its band and back in the second, so both ends lie near the
# pins; else it walks from the scan_in edge to the scan_out edge.
set strip_height [ord::microns_to_dbu 10.0]
set die          [$block getDieArea]

proc edge_of {port} {
  set die [[ord::get_db_block] getDieArea]
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list north [expr {[$die yMax] - $y}]] \
    [list south [expr {$y - [$die yMin]}]] \
    [list west  [expr {$x - [$die xMin]}]] \
    [list east  [expr {[$die xMax] - $x}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

proc snake {members direction} {
  set keyed {}
  foreach member $members {
    lassign $member inst u v
    set strip [expr {$v / $::strip_height}]
    lappend keyed [list $inst [expr {$direction * $strip}] [expr {$strip % 2 ? -$u : $u}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

set chains {}
foreach clock $chain_clocks {
  set specs [lsearch -all -inline -index 0 $scan_chains $clock]
  lassign [lindex $specs 0] clock scan_in scan_out
  set edge  [edge_of $scan_in]
  set framed {}
  foreach entry [dict get $flops_of $clock] {
    lassign $entry inst x y
    switch $edge {
      north {lappend framed [list $inst $x [expr {[$die yMax] - $y}]]}
      south {lappend framed [list $inst $x [expr {$y - [$die yMin]}]]}
      west  {lappend framed [list $inst $y [expr {$x - [$die xMin]}]]}
      east  {lappend framed [list $inst $y [expr {[$die xMax] - $x}]]}
    }
  }
  set framed [lsort -integer -index 1 $framed]
  set count  [llength $framed]
  set bands  [llength $specs]
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $framed [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
    if {[edge_of $scan_out] eq $edge} {
      set half [expr {[llength $members] / 2}]
      set walk [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] -1]]
    } else {
      set walk [snake $members 1]
    }
    lappend chains [list [lindex $specs $band] $walk]
  }
}

# Stitch
foreach chain $chains {
  lassign $chain spec flops
  lassign $spec clock scan_in scan_out

  set port [$block findBTerm $scan_in]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $port connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # The tie cell that held the scan output low goes, with any buffers that
  # synthesis put between it and the port
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
  }
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      break
    }
    set inst [lindex $drivers 0]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set upstream "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
    set tied $upstream
  }
  $port connect $net
}

# Chain list
set listing [open $reports/scan_chains.txt w]
puts $listing "# chain clock scan_in scan_out length, then its flops from scan_in to scan_out"
foreach chain $chains {
  lassign $chain spec flops
  puts $listing "chain [join $spec { }] [llength $flops]"
  foreach flop $flops {
    puts $listing "  [$flop getName]"
  }
}
close $listing
