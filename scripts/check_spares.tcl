# =============================================================================
# check_spares.tcl : spare groups, tie-offs, scan links and reach
# =============================================================================

set platform $::env(PLATFORM_DIR)
set def      $::env(SPARES_DEF)
set fault    [expr {[info exists ::env(SPARES_FAULT)] ? $::env(SPARES_FAULT) : ""}]
set stage    [expr {[info exists ::env(SPARES_STAGE)] ? $::env(SPARES_STAGE) : "final"}]
if {$stage ni {place final}} {
  puts "check-spares: no stage $stage"
  exit 1
}

# Group mix
# Role, master without its flavour, and the net that each input must be on.
# The flop's scan input is its chain link, and its clock comes from a leaf
# driver or gate of the spare flops' own.
set roles {
  inv_small  {INVx1     {A tie_low}}
  inv_large  {INVx4     {A tie_low}}
  buf_small  {BUFx2     {A tie_low}}
  buf_large  {BUFx4f    {A tie_low}}
  nand2      {NAND2xp5  {A tie_high B tie_high}}
  nor2       {NOR2xp33  {A tie_low B tie_low}}
  aoi22      {AOI22xp5  {A1 tie_low A2 tie_low B1 tie_low B2 tie_low}}
  oai22      {OAI22xp5  {A1 tie_high A2 tie_high B1 tie_high B2 tie_high}}
  xor2       {XOR2xp5   {A tie_low B tie_low}}
  flop_0     {SDFHx1    {D tie_low SE scan_en SI scan_link CLK spare_clock}}
  flop_1     {SDFHx1    {D tie_low SE scan_en SI scan_link CLK spare_clock}}
  tie_low    {TIELOx1   {}}
  tie_high   {TIEHIx1   {}}
}

# Reach in um, from a cell's centre to a complete group's centre, Manhattan
set reaches {soria_bank 30.0 soria_fh 60.0}

# Layout
if {![file readable $def]} {
  puts "check-spares: cannot read $def"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $lef
}
if {[catch {read_def $def} message]} {
  puts "check-spares: $def not read: $message"
  exit 1
}
set block [ord::get_db_block]
set level [$block getName]
set units [$block getDefUnits]
if {![dict exists $reaches $level]} {
  puts "check-spares: no reach for design $level"
  exit 1
}
set reach [expr {round([dict get $reaches $level] * $units)}]

proc microns {value} {
  return [format "%.2f" [expr {double($value) / $::units}]]
}

# Cell kinds by master
proc kind {master} {
  global kinds
  if {[info exists kinds($master)]} {
    return $kinds($master)
  }
  set name [$master getName]
  if {[$master isBlock]} {
    set kinds($master) block
  } else {
    switch -regexp -- $name {
      {^(TAPCELL|FILLER|DECAP)} {set kinds($master) physical}
      {^(BUF|HB)}               {set kinds($master) buffer}
      {^(INV|CKINV)}            {set kinds($master) inverter}
      {^ICG}                    {set kinds($master) clock_gate}
      {^SDF}                    {set kinds($master) scan_flop}
      default                   {set kinds($master) logic}
    }
  }
  return $kinds($master)
}

proc pin_text {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of a net through the cell kinds given
# Returns the kind of source (port or cell kind), the input port or cell
# pin that it comes from, and the inversions on the way. A clock gate is
# crossed from its GCLK to its CLK.
proc source_of {net through} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none "undriven [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set kind [kind [$inst getMaster]]
    if {$kind ni $through} {
      return [list $kind [pin_text $driver] $inversions]
    }
    incr inversions [expr {$kind eq "inverter"}]
    set net [[$inst findITerm [expr {$kind eq "clock_gate" ? "CLK" : "A"}]] getNet]
  }
  return [list none unconnected $inversions]
}

# Loads of a spare flop's scan output
# Followed through buffers, delay cells and the inverter pairs that repair
# puts on long links. A scan input of a scan flop and a scan_out port are
# links, if reached without inversion; every other load is wrong.
proc scan_loads {net} {
  set links   {}
  set wrong   {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend links [list [$bterm getName] $inversions]
      } else {
        lappend wrong "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind [$inst getMaster]]
      set pin  [[$iterm getMTerm] getName]
      if {$kind eq "scan_flop" && $pin eq "SI"} {
        lappend links [list [pin_text $iterm] $inversions]
      } elseif {$kind in {buffer inverter} && ![dict exists $::members [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          lappend wrong "[$inst getName] with no output"
        } else {
          lappend pending [list $output [expr {$inversions + ($kind eq "inverter")}]]
        }
      } else {
        lappend wrong [pin_text $iterm]
      }
    }
  }
  foreach link $links {
    lassign $link target inversions
    if {$inversions % 2} {
      lappend wrong "$target, inverted"
    }
  }
  return [list [lmap link $links {lindex $link 0}] $wrong]
}

# =============================================================================
# Spares and standard cells
# =============================================================================

# Every instance named spare_<group>_<role> is a spare. Every other
# instance but blocks and physical-only cells is a standard cell.
set groups  {}
set members {}
set cells   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[kind $master] in {block physical}} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_(.+)$} $name -> group role]} {
    dict set groups $group $role $inst
    dict set members $name [list $group $role]
    continue
  }
  lappend cells $inst
}

if {[dict size $groups] == 0} {
  puts "check-spares: $level has no spares in $def"
  exit 1
}

set failures {group {} input {} output {} reach {}}
proc fail {kind text} {
  dict lappend ::failures $kind $text
}

# Complete groups
set complete {}
foreach group [lsort -integer [dict keys $groups]] {
  set found   [dict get $groups $group]
  set missing {}
  dict for {role spec} $roles {
    lassign $spec base
    if {![dict exists $found $role]} {
      lappend missing $role
      continue
    }
    set inst   [dict get $found $role]
    set master [[$inst getMaster] getName]
    if {![string match ${base}_ASAP7_75t_* $master]} {
      lappend missing "$role ($master)"
    } elseif {![$inst isPlaced]} {
      lappend missing "$role (not placed)"
    }
  }
  foreach role [dict keys $found] {
    if {$role ni [dict keys $roles]} {
      fail group "spare_${group}_$role has no role in the mix"
    }
  }
  if {[llength $missing] > 0} {
    fail group "spare_$group lacks [join $missing {, }]"
  } else {
    lappend complete $group
  }
}

# =============================================================================
# Inputs
# =============================================================================

# Clock net of spare flops
# The net must be driven by a buffer, inverter or clock gate that drives
# spare flops only, and come from core_clk. In the placed design the clock
# tree is not yet built and every register, spare or not, hangs on the
# core_clk pin, so that net is accepted there.
proc clock_problem {net} {
  global clock_problems
  set name [$net getName]
  if {[info exists clock_problems($name)]} {
    return $clock_problems($name)
  }
  set problem ""
  set driver [driver_of $net]
  set ports  [lmap bterm [$net getBTerms] {$bterm getName}]
  if {$::stage eq "place" && $ports eq "core_clk"} {
    set problem ""
  } elseif {[llength $ports] > 0} {
    set problem "on port net $name"
  } elseif {$driver eq ""} {
    set problem "on undriven net $name"
  } elseif {[kind [[$driver getInst] getMaster]] ni {buffer inverter clock_gate}} {
    set problem "on $name from [pin_text $driver]"
  } else {
    set others 0
    set example ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set spare_flop [expr {[dict exists $::members [$inst getName]] \
        && [string match flop_* [lindex [dict get $::members [$inst getName]] 1]] \
        && [[$iterm getMTerm] getName] eq "CLK"}]
      if {!$spare_flop} {
        incr others
        set example [pin_text $iterm]
      }
    }
    if {$others > 0} {
      set problem "on $name, which also clocks $others other pins ($example)"
    } else {
      lassign [source_of $net {buffer inverter clock_gate}] kind source
      if {$kind ne "port" || $source ne "core_clk"} {
        set problem "on $name from $source, not core_clk"
      }
    }
  }
  set clock_problems($name) $problem
  return $problem
}

set input_count     0
set clock_pin_flops 0
dict for {name entry} $members {
  lassign $entry group role
  if {![dict exists $roles $role]} {
    continue
  }
  set inst [dict get $groups $group $role]
  set pins [lindex [dict get $roles $role] 1]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    incr input_count
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set on  [expr {$net eq "NULL" ? "unconnected" : "on [$net getName]"}]
    if {![dict exists $pins $pin]} {
      fail input "$name/$pin has no tie-off in the mix ($on)"
      continue
    }
    set want [dict get $pins $pin]
    switch $want {
      tie_low -
      tie_high {
        set tie_net spare_${group}_[string map {tie_ ""} $want]
        if {$net eq "NULL" || [$net getName] ne $tie_net} {
          fail input "$name/$pin $on, not $tie_net"
        }
      }
      scan_en {
        lassign [source_of $net {buffer inverter}] kind source inversions
        if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
          set from [expr {$kind eq "port" ? "port $source" : $source}][expr {$inversions % 2 ? " inverted" : ""}]
          fail input "$name/$pin $on, from $from, not scan_en"
        }
      }
      scan_link {
        lassign [source_of $net {buffer inverter}] kind source
        if {!($kind eq "port" && [string match scan_in* $source]) \
              && !($kind eq "scan_flop" && [string match */QN $source]) \
              && !($kind eq "block" && [string match */scan_out* $source])} {
          fail input "$name/$pin $on[expr {$net eq "NULL" ? "" : ", from $source"}], not a scan output"
        }
      }
      spare_clock {
        set problem [expr {$net eq "NULL" ? "unconnected" : [clock_problem $net]}]
        if {$problem ne ""} {
          fail input "$name/$pin $problem"
        } elseif {[llength [$net getBTerms]] > 0} {
          incr clock_pin_flops
        }
      }
    }
  }
}

# Tie nets
# Each must be driven by its own group's tie cell alone.
foreach group [dict keys $groups] {
  foreach tie {tie_low tie_high} {
    set tie_net spare_${group}_[string map {tie_ ""} $tie]
    set net [$block findNet $tie_net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      fail input "$tie_net net reaches port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ne "spare_${group}_$tie"} {
        fail input "$tie_net net also driven by [pin_text $iterm]"
      }
    }
  }
}

# =============================================================================
# Outputs
# =============================================================================

# Gate outputs drive nothing, a tie cell only its own group's tied inputs,
# and a flop's QN the next scan input alone.
set output_count 0
dict for {name entry} $members {
  lassign $entry group role
  if {![dict exists $roles $role]} {
    continue
  }
  set inst [dict get $groups $group $role]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    incr output_count
    set net [$iterm getNet]
    switch -glob $role {
      flop_* {
        if {$net eq "NULL"} {
          fail output "$name/QN unconnected, off the chains"
          continue
        }
        lassign [scan_loads $net] links wrong
        if {[llength $wrong] > 0} {
          fail output "$name/QN drives [join $wrong {, }]"
        }
        if {[llength $links] != 1} {
          fail output "$name/QN reaches [llength $links] scan inputs [join $links {, }]"
        }
      }
      tie_* {
        if {$net eq "NULL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          fail output "$name drives port [$bterm getName]"
        }
        foreach load [$net getITerms] {
          if {$load eq $iterm} {
            continue
          }
          set load_name [[$load getInst] getName]
          set pin       [[$load getMTerm] getName]
          set expected  0
          if {[dict exists $members $load_name]} {
            lassign [dict get $members $load_name] load_group load_role
            if {$load_group == $group && [dict exists $roles $load_role]} {
              set pins [lindex [dict get $roles $load_role] 1]
              set expected [expr {[dict exists $pins $pin] && [dict get $pins $pin] eq $role}]
            }
          }
          if {!$expected} {
            fail output "$name drives [pin_text $load]"
          }
        }
      }
      default {
        if {$net eq "NULL"} {
          continue
        }
        set loads {}
        foreach bterm [$net getBTerms] {
          lappend loads "port [$bterm getName]"
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lappend loads [pin_text $load]
          }
        }
        if {[llength $loads] > 0} {
          fail output "[pin_text $iterm] drives [$net getName] ([join [lrange $loads 0 2] {, }])"
        }
      }
    }
  }
}

# =============================================================================
# Reach
# =============================================================================

# Group centres
set centres {}
foreach group $complete {
  set box ""
  dict for {role inst} [dict get $groups $group] {
    set b [$inst getBBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
                    [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  lassign $box x0 y0 x1 y1
  dict set centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Nearest complete group of each point
# Centres are sorted into square buckets of one reach, and the search
# widens ring by ring until no bucket further out can hold a nearer centre.
# Returns the distance and group for each point, or an empty pair.
proc nearest {points centres size} {
  set buckets {}
  set last 0
  dict for {group centre} $centres {
    lassign $centre x y
    set column [expr {$x / $size}]
    set row    [expr {$y / $size}]
    dict lappend buckets "$column,$row" [list $group $x $y]
    set last [expr {max($last, abs($column), abs($row))}]
  }
  set results {}
  foreach {x y} $points {
    set column [expr {$x / $size}]
    set row    [expr {$y / $size}]
    set rings  [expr {$last + max(abs($column), abs($row)) + 1}]
    set best   ""
    set owner  ""
    for {set ring 0} {$ring <= $rings} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets "$i,$j"]} {
            continue
          }
          foreach entry [dict get $buckets "$i,$j"] {
            lassign $entry group cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best} {
              set best  $distance
              set owner $group
            }
          }
        }
      }
      if {$best ne "" && $best <= $ring * $size} {
        break
      }
    }
    lappend results [list $best $owner]
  }
  return $results
}

proc cell_points {cells} {
  set points {}
  foreach inst $cells {
    set b [$inst getBBox]
    lappend points [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]
  }
  return $points
}

set placed {}
foreach inst $cells {
  if {[$inst isPlaced]} {
    lappend placed $inst
  } else {
    fail reach "[$inst getName] not placed"
  }
}
set worst      ""
set worst_cell ""
set beyond     {}
foreach inst $placed result [nearest [cell_points $placed] $centres $reach] {
  lassign $result distance group
  if {$distance eq ""} {
    lappend beyond [list -1 "[$inst getName] has no complete group"]
    continue
  }
  if {$worst eq "" || $distance > $worst} {
    set worst      $distance
    set worst_cell "[$inst getName], group $group"
  }
  if {$distance > $reach} {
    lappend beyond [list $distance "[$inst getName] [microns $distance] um from group $group"]
  }
}
foreach entry [lsort -integer -decreasing -index 0 $beyond] {
  fail reach [lindex $entry 1]
}

# =============================================================================
# Faults
# =============================================================================

# With SPARES_FAULT set, one fault is put into the first complete group and
# the layout written to SPARES_FAULT_DEF instead of being checked.
proc functional_load {} {
  foreach inst $::cells {
    if {[kind [$inst getMaster]] ne "logic"} {
      continue
    }
    set iterm [$inst findITerm A]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "check-spares: no logic cell with a connected A pin"
}

proc move_load {load net} {
  puts "moved [pin_text $load] from [[$load getNet] getName] to [$net getName]"
  $load disconnect
  $load connect $net
}

if {$fault ne ""} {
  if {[llength $complete] == 0} {
    puts "check-spares: no complete group to put $fault into"
    exit 1
  }
  set group [lindex $complete 0]
  set spare [dict get $groups $group]
  switch $fault {
    group_missing {
      odb::dbInst_destroy [dict get $spare nand2]
    }
    input_moved {
      set iterm [[dict get $spare nor2] findITerm A]
      move_load $iterm [[functional_load] getNet]
    }
    input_open {
      [[dict get $spare aoi22] findITerm B1] disconnect
    }
    enable_tied {
      move_load [[dict get $spare flop_0] findITerm SE] [$block findNet spare_${group}_low]
    }
    clock_shared {
      set moved 0
      foreach inst $cells {
        if {[kind [$inst getMaster]] ne "scan_flop"} {
          continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [driver_of $net] ne ""} {
          move_load [[dict get $spare flop_0] findITerm CLK] $net
          set moved 1
          break
        }
      }
      if {!$moved} {
        puts "check-spares: no driven register clock net"
        exit 1
      }
    }
    gate_output {
      set net [odb::dbNet_create $block spare_${group}_fault]
      [[dict get $spare inv_large] findITerm Y] connect $net
      move_load [functional_load] $net
    }
    flop_output {
      move_load [functional_load] [[[dict get $spare flop_1] findITerm QN] getNet]
    }
    tie_output {
      move_load [functional_load] [$block findNet spare_${group}_high]
    }
    reach_group {
      # The group nearest to the most cells is removed, or the next one
      # where that leaves every cell within reach.
      set counts {}
      foreach result [nearest [cell_points $placed] $centres $reach] {
        dict incr counts [lindex $result 1]
      }
      set removed ""
      foreach {candidate count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        set others [dict remove $centres $candidate]
        set far 0
        foreach result [nearest [cell_points $placed] $others $reach] {
          if {[lindex $result 0] eq "" || [lindex $result 0] > $reach} {
            set far 1
            break
          }
        }
        if {$far} {
          set removed $candidate
          break
        }
      }
      if {$removed eq ""} {
        puts "check-spares: every cell stays within reach whichever group is removed"
        exit 1
      }
      dict for {role inst} [dict get $groups $removed] {
        odb::dbInst_destroy $inst
      }
      set group $removed
    }
    reach_moved {
      # A cell is moved to the corner or edge middle of the core that lies
      # farthest from every complete group.
      set core [$block getCoreArea]
      set points {}
      foreach x [list [$core xMin] [expr {([$core xMin] + [$core xMax]) / 2}] [$core xMax]] {
        foreach y [list [$core yMin] [expr {([$core yMin] + [$core yMax]) / 2}] [$core yMax]] {
          lappend points $x $y
        }
      }
      set far ""
      foreach {x y} $points result [nearest $points $centres $reach] {
        if {$far eq "" || [lindex $result 0] > [lindex $far 0]} {
          set far [list {*}$result $x $y]
        }
      }
      if {[lindex $far 0] <= $reach} {
        puts "check-spares: every point of the core lies within reach"
        exit 1
      }
      set inst [[functional_load] getInst]
      set b    [$inst getBBox]
      set x    [expr {min(max([lindex $far 2] - [$b getDX] / 2, [$core xMin]), [$core xMax] - [$b getDX])}]
      set y    [expr {min(max([lindex $far 3] - [$b getDY] / 2, [$core yMin]), [$core yMax] - [$b getDY])}]
      $inst setLocation $x $y
      set group [lindex $far 1]
      puts "moved [$inst getName] to ([microns $x] [microns $y]), [microns [lindex $far 0]] um from group [lindex $far 1]"
    }
    default {
      puts "check-spares: no fault $fault"
      exit 1
    }
  }
  write_def $::env(SPARES_FAULT_DEF)
  puts "check-spares: $fault in group $group written to $::env(SPARES_FAULT_DEF)"
  exit 0
}

# =============================================================================
# Summary
# =============================================================================

set titles [list \
  group  "[llength $complete] of [dict size $groups] groups complete" \
  input  "$input_count spare inputs tied, on scan_en, their chain or their own clock" \
  output "$output_count spare outputs open or on the next scan input" \
  reach  "[llength $placed] standard cells within [microns $reach] um of a complete group"]

puts "check-spares: $level $stage, $def"
set failed 0
foreach {kind title} $titles {
  set list [dict get $failures $kind]
  if {[llength $list] == 0} {
    puts [format "ok    %-10s %-7s %s" $level $kind $title]
    continue
  }
  incr failed
  puts [format "FAIL  %-10s %-7s %s: %d %s" $level $kind $title [llength $list] \
    [expr {[llength $list] == 1 ? "failure" : "failures"}]]
  foreach text [lrange $list 0 19] {
    puts "        $text"
  }
  if {[llength $list] > 20} {
    puts "        and [expr {[llength $list] - 20}] more"
  }
}
if {$clock_pin_flops > 0} {
  puts "$clock_pin_flops spare flops on the core_clk pin, before the clock tree"
}
if {$worst ne ""} {
  puts "worst reach [microns $worst] um of [microns $reach] um ($worst_cell)"
}
puts "check-spares: $level [dict size $groups] groups, [llength $complete] complete, [expr {4 - $failed}] passed, $failed failed"
if {$failed > 0} {
  exit 1
}
