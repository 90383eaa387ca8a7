# =============================================================================
# check_floorplan.tcl : placed levels against floorplan and scan targets
# =============================================================================

set platform $::env(PLATFORM_DIR)
set bank_def $::env(BANK_DEF)
set bank_lef $::env(BANK_LEF)
set top_def  $::env(TOP_DEF)

set passed 0
set failed 0

proc report {level item problems {figure ""}} {
  if {[llength $problems] == 0} {
    incr ::passed
    puts [format "ok    %-10s %s%s" $level $item [expr {$figure eq "" ? "" : " ($figure)"}]]
    return
  }
  incr ::failed
  set shown [lrange $problems 0 3]
  if {[llength $problems] > 4} {
    lappend shown "[expr {[llength $problems] - 4}] more"
  }
  puts [format "FAIL  %-10s %s: %s" $level $item [join $shown "; "]]
}

# Layouts
# Each level goes into a database of its own, so both are open at once.
proc load_level {def lefs} {
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  odb::read_def [$db getTech] $def
  return [[$db getChip] getBlock]
}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef

set bank [load_level $bank_def $lefs]
set top  [load_level $top_def [concat $lefs [list $bank_lef]]]

# Flow settings
# The settings files hold plain assignments and are read in a safe
# interpreter. Floorplan values are read from their assignment.
proc read_settings {level} {
  set reader [interp create -safe]
  set file [open flow/$level/settings.tcl]
  $reader eval [read $file]
  close $file
  set settings {}
  foreach name {signal_layers clock_layers scan_chains} {
    dict set settings $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $settings
}

proc script_value {script name} {
  set file [open $script]
  set text [read $file]
  close $file
  if {![regexp "\n\\s*set\\s+$name\\s+(\\S+)" $text -> value]} {
    error "check_floorplan: no value of $name in $script"
  }
  return $value
}

proc script_text {script} {
  set file [open $script]
  set text [read $file]
  close $file
  return $text
}

# Units and shapes
proc microns {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

proc box_text {block box} {
  return [format "(%.3f %.3f)" [microns $block [$box xMin]] [microns $block [$box yMin]]]
}

proc signal_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend pins $bterm
    }
  }
  return $pins
}

proc pin_edges {block bterm} {
  set die   [$block getDieArea]
  set box   [$bterm getBBox]
  set edges {}
  if {[$box yMax] == [$die yMax]} {
    lappend edges north
  }
  if {[$box yMin] == [$die yMin]} {
    lappend edges south
  }
  if {[$box xMin] == [$die xMin]} {
    lappend edges west
  }
  if {[$box xMax] == [$die xMax]} {
    lappend edges east
  }
  return $edges
}

proc pins_on_edge {block pattern edge} {
  set problems {}
  set count 0
  foreach bterm [signal_pins $block] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    if {$edge ni [pin_edges $block $bterm]} {
      set edges [pin_edges $block $bterm]
      lappend problems "[$bterm getName] on [expr {[llength $edges] ? [join $edges /] : "no edge"}]"
    }
  }
  if {$count == 0} {
    lappend problems "no pin matches $pattern"
  }
  return $problems
}

proc highest_layer {tech range} {
  set name  [lindex [split $range -] end]
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "check_floorplan: no layer $name"
  }
  return [list $name [$layer getRoutingLevel]]
}

# Cell kinds by master name
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  switch -regexp -- $name {
    {^(BUF|HB)}  {return buffer}
    {^(INV|CKINV)} {return inverter}
    {^ICG}       {return clock_gate}
    {^SDF}       {return scan_flop}
    {^DFF}       {return flop}
    {^TAPCELL}   {return tap}
    default      {return logic}
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of a net through buffers and inverters
# Returns the input port or cell output it comes from, the number of
# inversions on the way, and the clock gates crossed when asked to follow
# them from GCLK to CLK.
proc source_of {net {through_gates 0}} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "undriven [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind in {buffer inverter}} {
      set net [[$inst findITerm A] getNet]
      incr inversions [expr {$kind eq "inverter"}]
    } elseif {$kind eq "clock_gate" && $through_gates} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[[$inst getMaster] getName] [$inst getName]" $inversions]
    }
  }
  return [list unconnected $inversions]
}

# Next links of a chain
# Loads of a net are followed through buffers and inverters. Scan inputs of
# flops, scan_in pins of blocks and scan_out ports are links; every other
# load is functional and left alone.
proc chain_links {net} {
  set links   {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend links [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      switch [cell_kind [$inst getMaster]] {
        scan_flop {
          if {$pin eq "SI"} {
            lappend links [list flop $inst $inversions]
          }
        }
        block {
          if {[string match scan_in* $pin]} {
            lappend links [list block "[$inst getName]/$pin" $inversions]
          }
        }
        buffer {
          lappend pending [list [output_net $inst] $inversions]
        }
        inverter {
          lappend pending [list [output_net $inst] [expr {$inversions + 1}]]
        }
      }
    }
  }
  return $links
}

# Walk from a net to the end of its chain
# Returns the flops in order, the end reached (port name or block pin) and
# the problems found. Every link must keep its polarity, since the scan
# shift simulation counts one inversion per flop.
proc walk_chain {net seen_name} {
  upvar $seen_name seen
  set flops    {}
  set problems {}
  while {1} {
    set links [chain_links $net]
    if {[llength $links] != 1} {
      set from [expr {[llength $flops] ? [[lindex $flops end] getName] : "its scan input"}]
      lappend problems "[llength $links] links after $from"
      return [list $flops "" $problems]
    }
    lassign [lindex $links 0] kind target inversions
    if {$inversions % 2} {
      lappend problems "inverted link into [expr {$kind eq "flop" ? [$target getName] : $target}]"
    }
    switch $kind {
      port -
      block {
        return [list $flops $target $problems]
      }
      flop {
        set name [$target getName]
        if {[dict exists $seen $name]} {
          lappend problems "$name reached twice"
          return [list $flops "" $problems]
        }
        dict set seen $name 1
        lappend flops $target
        set net [[$target findITerm QN] getNet]
      }
    }
  }
}

# Scan chains of one level
# Each chain of the settings is traced from its scan_in port, must end at
# the scan_out port of the same index and keep to one clock, the clock the
# settings give it. Every flop but the synchronizers' must lie on exactly
# one chain.
proc check_chains {level block settings chain_plan} {
  set seen {}
  set chain_count [dict create]
  foreach chain [dict get $settings scan_chains] {
    lassign $chain clock scan_in scan_out
    dict incr chain_count $clock
  }
  set plan_problems {}
  dict for {clock count} $chain_plan {
    set planned [expr {[dict exists $chain_count $clock] ? [dict get $chain_count $clock] : 0}]
    if {$planned != $count} {
      lappend plan_problems "$planned chains of $clock in the settings, $count planned"
    }
  }
  dict for {clock count} $chain_count {
    if {![dict exists $chain_plan $clock]} {
      lappend plan_problems "$count chains of unplanned clock $clock"
    }
  }
  report $level "scan chains per clock" $plan_problems [join [lmap {clock count} $chain_count {string cat "$count $clock"}] ", "]

  set roots {}
  foreach chain [dict get $settings scan_chains] {
    lassign $chain clock scan_in scan_out
    set problems {}
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL"} {
      report $level "chain $scan_in" [list "no port $scan_in"]
      continue
    }
    if {[regsub {scan_in} $scan_in scan_out] ne $scan_out} {
      lappend problems "settings pair $scan_in with $scan_out"
    }
    lassign [walk_chain [$port getNet] seen] flops end problems_of_walk
    lappend problems {*}$problems_of_walk
    if {$end ne [regsub {scan_in} $scan_in scan_out]} {
      lappend problems "ends at [expr {$end eq "" ? "nothing" : $end}]"
    }
    set clocks {}
    foreach flop $flops {
      set net [[$flop findITerm CLK] getNet]
      set name [$net getName]
      if {![dict exists $roots $name]} {
        dict set roots $name [lindex [source_of $net 1] 0]
      }
      dict incr clocks [dict get $roots $name]
    }
    dict for {root count} $clocks {
      if {$root ne $clock} {
        lappend problems "$count flops on $root"
      }
    }
    if {[llength $flops] == 0} {
      lappend problems "no flops"
    }
    report $level "chain $scan_in" $problems "[llength $flops] flops of $clock"
  }

  # Flops off the chains
  set flop_count 0
  set problems {}
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ni {flop scan_flop}} {
      continue
    }
    incr flop_count
    set name [$inst getName]
    set synchronizer [regexp {_sync\.(first|second)_q} $name]
    if {$synchronizer && [dict exists $seen $name]} {
      lappend problems "synchronizer $name on a chain"
    }
    if {!$synchronizer && ![dict exists $seen $name]} {
      lappend problems "$name on no chain"
    }
  }
  report $level "every flop but synchronizers on one chain" $problems "[dict size $seen] of $flop_count flops"

  # Clock gates open in shift
  # A gate's test enable must come from scan_en, or its flops stop in shift.
  set gate_count 0
  set problems   {}
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "clock_gate"} {
      continue
    }
    incr gate_count
    lassign [source_of [[$inst findITerm SE] getNet]] source inversions
    if {$source ne "scan_en" || $inversions % 2} {
      lappend problems "[$inst getName] SE from [lindex $source 0][expr {$inversions % 2 ? " inverted" : ""}]"
    }
  }
  report $level "clock gates enabled by scan_en" $problems "$gate_count gates"
  return $seen
}

# Routing layers of one level
proc check_layers {level block settings highest} {
  set tech     [[$block getDataBase] getTech]
  set problems {}
  foreach name {signal_layers clock_layers} {
    lassign [highest_layer $tech [dict get $settings $name]] layer routing_level
    if {$layer ne $highest} {
      lappend problems "$name reach $layer"
    }
  }
  foreach script [list flow/place.tcl flow/$level/floorplan.tcl] {
    if {![regexp {set_routing_layers\s+-signal\s+\$signal_layers\s+-clock\s+\$clock_layers} [script_text $script]]} {
      lappend problems "$script does not route on the settings' layers"
    }
  }
  set limit [[$tech findLayer $highest] getRoutingLevel]
  foreach bterm [signal_pins $block] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $limit} {
          lappend problems "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  report $level "routing layers up to $highest" $problems \
    "signal [dict get $settings signal_layers], clock [dict get $settings clock_layers]"
}

# Keep-out around macros
proc check_halo {level block halo} {
  set margin [expr {round($halo * [$block getDefUnits])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]]
    }
  }
  set problems {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1 name
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend problems "[$inst getName] at [box_text $block $box] within $halo um of $name"
      }
    }
  }
  report $level "no cell within the $halo um halo of a macro" $problems "[llength $macros] macros"
}

# =============================================================================
# Bank
# =============================================================================

set level    soria_bank
set settings [read_settings $level]
set core     [$bank getCoreArea]

# Utilization
# The floorplan sizes the core for 54 % with the hold buffers that the
# SRAM inputs will need, which come in after the clock tree. The placed
# bank lacks those (about 1.2 points) and has gained port and repair
# buffers, so 2 points either way are allowed.
set utilization_target    54.0
set utilization_tolerance 2.0
set used 0.0
foreach inst [$bank getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns $bank [$master getWidth]] * [microns $bank [$master getHeight]]}]
}
set core_area   [expr {[microns $bank [$core dx]] * [microns $bank [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set problems {}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend problems [format "%.1f %% against %.0f +- %.0f %%" $utilization $utilization_target $utilization_tolerance]
}
report $level "utilization" $problems [format "%.1f %% of %.0f um2" $utilization $core_area]

# Pins
report $level "signal pins on the north edge" [pins_on_edge $bank * north]

# SRAM pairs along the south edge
# Pairs are taken west to east. In each, the west way is turned R180 and the
# east way flipped MX, so both pin edges face the compare channel between
# them, and the backs of neighbouring pairs abut. A macro counts as on the
# south edge while the strip below it is too low for a row.
set srams {}
foreach inst [$bank getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list $inst [[$inst getBBox] xMin]]
  }
}
set srams [lmap entry [lsort -integer -index 1 $srams] {lindex $entry 0}]

proc pin_side {inst} {
  set box  [$inst getBBox]
  set sum  0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

set problems {}
if {[llength $srams] < 2 || [llength $srams] % 2} {
  lappend problems "[llength $srams] SRAMs do not form pairs"
}
set row_height [[[lindex [$bank getRows] 0] getSite] getHeight]
foreach sram $srams {
  if {[[$sram getBBox] yMin] - [$core yMin] >= $row_height} {
    lappend problems "[$sram getName] off the south edge at [box_text $bank [$sram getBBox]]"
  }
}
set previous_back ""
foreach {west east} $srams {
  if {$east eq ""} {
    break
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne "R180" || [$east getOrient] ne "MX"} {
    lappend problems "pair [$west getName] [$west getOrient], [$east getName] [$east getOrient]"
  }
  if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
    lappend problems "pins of [$west getName] face [pin_side $west], of [$east getName] [pin_side $east]"
  }
  if {[$east_box xMin] <= [$west_box xMax]} {
    lappend problems "no channel between [$west getName] and [$east getName]"
  }
  if {$previous_back ne "" && [$west_box xMin] != $previous_back} {
    lappend problems "[$west getName] does not abut the pair to its west"
  }
  set previous_back [$east_box xMax]
}
set channels [lmap {west east} $srams {
  format "%.2f" [microns $bank [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}]
report $level "SRAM pairs face their channels along the south edge" $problems \
  "[llength $srams] SRAMs, channels [join $channels {, }] um"

check_halo $level $bank [script_value flow/$level/floorplan.tcl row_halo]

# Scan and layers
check_chains $level $bank $settings {core_clk 4}
check_layers $level $bank $settings M6

# =============================================================================
# Top
# =============================================================================

set level    soria_fh
set settings [read_settings $level]
set die      [$top getDieArea]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($aspect / 1.6 - 1.0) > 0.01} {
  lappend problems [format "aspect %.3f" $aspect]
}
report $level "die 1.6 times as wide as tall" $problems \
  [format "%.3f x %.3f um, %.3f" [microns $top [$die dx]] [microns $top [$die dy]] $aspect]

# Bank rows
# Banks 0 to 3 form the north row, mirrored, and banks 4 to 7 the south row,
# upright, each row west to east, with bank c above bank c + 4.
set problems {}
set banks    {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$top findInst u_bank$index]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    lappend problems "no bank u_bank$index"
    continue
  }
  lappend banks $inst
}
if {[llength $banks] == 8} {
  set north [lrange $banks 0 3]
  set south [lrange $banks 4 7]
  foreach row {north south} orient {MX R0} {
    set first [[lindex [set $row] 0] getBBox]
    foreach inst [set $row] {
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orient} {
        lappend problems "[$inst getName] [$inst getOrient], not $orient"
      }
      if {[$box yMin] != [$first yMin]} {
        lappend problems "[$inst getName] out of the $row row"
      }
    }
  }
  for {set column 0} {$column < 4} {incr column} {
    set upper [[lindex $north $column] getBBox]
    set lower [[lindex $south $column] getBBox]
    if {[$upper xMin] != [$lower xMin] || [$lower yMax] > [$upper yMin]} {
      lappend problems "u_bank$column not above u_bank[expr {$column + 4}]"
    }
  }
  report $level "bank rows" $problems

  # Channels between neighbours in a row
  set channel_limit 10.0
  set problems {}
  set widest 0.0
  foreach row [list $north $south] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set gap [microns $top [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0.0 || $gap > $channel_limit} {
        lappend problems [format "%.3f um between %s and %s" $gap [$west getName] [$east getName]]
      }
    }
  }
  report $level "channels between banks at most $channel_limit um" $problems [format "widest %.3f um" $widest]
} else {
  report $level "bank rows" $problems
}

check_halo $level $top [script_value flow/$level/floorplan.tcl row_halo]

# Edge pins
report $level "rx pins on the west edge" [pins_on_edge $top rx* west]
set problems {}
foreach pattern {ahb_* core_clk fab_clk core_rst_n fab_rst_n test_mode scan_en scan_in*} {
  lappend problems {*}[pins_on_edge $top $pattern west]
}
report $level "bus, clock, reset and test inputs on the west edge" $problems
report $level "scan_out pins on the east edge" [pins_on_edge $top scan_out* east]

# Event lanes in bank order from north to south, each lane's bits together
set problems [pins_on_edge $top ev* east]
set east {}
foreach bterm [signal_pins $top] {
  if {"east" in [pin_edges $top $bterm]} {
    set box [$bterm getBBox]
    lappend east [list [$bterm getName] [expr {[$box yMin] + [$box yMax]}]]
  }
}
set east [lmap entry [lsort -integer -decreasing -index 1 $east] {lindex $entry 0}]
set previous_last -1
for {set lane 0} {$lane < 8} {incr lane} {
  set places [lsearch -all -regexp $east "^ev${lane}_"]
  if {[llength $places] != 113} {
    lappend problems "ev$lane has [llength $places] pins on the east edge"
    continue
  }
  set first [lindex $places 0]
  set last  [lindex $places end]
  if {$last - $first + 1 != [llength $places]} {
    lappend problems "ev$lane split by [lsearch -all -inline -not -regexp [lrange $east $first $last] "^ev${lane}_"]"
  }
  if {$first < $previous_last} {
    lappend problems "ev$lane north of ev[expr {$lane - 1}]"
  }
  set previous_last $last
}
report $level "ev lanes on the east edge, north to south, each together" $problems

# Scan and layers
# The top's own chains are traced like the bank's. Each bank chain C of bank
# B runs from scan_in[4B+C] to the bank's scan_in[C] and from its scan_out[C]
# to scan_out[4B+C].
set seen [check_chains $level $top $settings {core_clk 4 fab_clk 1}]
set problems {}
foreach inst $banks {
  regexp {u_bank(\d+)} [$inst getName] -> index
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {4 * $index + $chain}]
    set into [$top findBTerm "scan_in\[$port\]"]
    lassign [walk_chain [$into getNet] seen] flops end walk_problems
    lappend problems {*}$walk_problems
    if {$end ne "[$inst getName]/scan_in\[$chain\]"} {
      lappend problems "scan_in\[$port\] misses [$inst getName]/scan_in\[$chain\]"
    }
    set out [[$inst findITerm "scan_out\[$chain\]"] getNet]
    lassign [walk_chain $out seen] flops end walk_problems
    lappend problems {*}$walk_problems
    if {$end ne "scan_out\[$port\]"} {
      lappend problems "[$inst getName]/scan_out\[$chain\] reaches [expr {$end eq "" ? "nothing" : $end}]"
    }
    if {[llength $flops] > 0} {
      lappend problems "[llength $flops] top flops on bank chain $port"
    }
  }
}
report $level "bank chains from scan_in\[4B+C\] to scan_out\[4B+C\]" $problems "[llength $banks] banks"
check_layers $level $top $settings M7

# Summary
puts "check-floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
