# =============================================================================
# scan.tcl : plain flops swapped for scan flops
# =============================================================================

source flow/common.tcl

open_stage 3_pdn

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap DFFHQN for SDFH
# The scan twin keeps QN, so the function is unchanged with SE low. Each
# instance is made anew under its own name with the twin's master, because
# the masters differ in their pins. A flop placed in the floorplan keeps its
# place, where a slot as wide as its twin was left.
set swapped {}
set kept    {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  if {![regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend refused "$name [$master getName]"
    }
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  lappend swapped $name
}

# Clock gates' test enables
# Synthesis ties the test enable of the gates it infers low, and the RTL's own
# gates take scan_en through their wrapper. Every gate must open in shift, or
# the flops behind it stop, so each test enable is moved onto scan_en and tie
# cells left without a load are removed.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates_joined
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [lindex [$old_net getITerms] 0]
    set driver_inst [$driver getInst]
    if {[string match TIE* [[$driver_inst getMaster] getName]]} {
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $old_net
    }
  }
}
global_connect

if {[llength $refused] > 0} {
  error "flops without a scan twin: [join $refused {, }]"
}

# Reports
set report [open $reports/scan_swap.rpt w]
puts $report [format "%-24s %6d" "flops swapped" [llength $swapped]]
puts $report [format "%-24s %6d" "flops kept plain" [llength $kept]]
puts $report [format "%-24s %6d" "clock gates joined" $gates_joined]
foreach name $kept {
  puts $report "  kept $name"
}
close $report

save_stage 4_scan
