# =============================================================================
# spares.tcl : spare cell groups on a grid over the rows
# =============================================================================

source flow/$level/spares.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Group mix
# Role, master without its flavour, and the tie net of its inputs
set spare_mix {
  inv_small  INVx1     low
  inv_large  INVx4     low
  buf_small  BUFx2     low
  buf_large  BUFx4f    low
  nand2      NAND2xp5  high
  nor2       NOR2xp33  low
  aoi22      AOI22xp5  low
  oai22      OAI22xp5  high
  xor2       XOR2xp5   low
  flop_0     SDFHx1    flop
  flop_1     SDFHx1    flop
  tie_low    TIELOx1   tie
  tie_high   TIEHIx1   tie
}
set group_width 0.0
foreach {role cell use} $spare_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$spare_flavour"
  }
  dict set spare_masters $role $master
  dict set spare_uses $role $use
  set group_width [expr {$group_width + [microns [$master getWidth]]}]
}

# =============================================================================
# Standard-cell area
# =============================================================================

# The rows are cut around the macros and their halos. They are split into
# vertical slabs at every row end, and each slab's rows stacked without a gap
# form one rectangle, so a strip that runs past a row of blocks stays whole.
set row_boxes [lmap row [$block getRows] {box_of $row}]
set edges {}
foreach box $row_boxes {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -real -unique $edges]
set areas {}
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  set spans {}
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $west + 1e-3 && $x1 >= $east - 1e-3} {
      lappend spans [list $y0 $y1]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set run {}
  foreach span $spans {
    if {$run ne "" && abs([lindex $span 0] - [lindex $run 1]) < 1e-3} {
      lset run 1 [lindex $span 1]
    } else {
      if {$run ne ""} {
        lappend areas [list $west [lindex $run 0] $east [lindex $run 1]]
      }
      set run $span
    }
  }
  if {$run ne ""} {
    lappend areas [list $west [lindex $run 0] $east [lindex $run 1]]
  }
}
set row_area 0.0
foreach box $row_boxes {
  lassign $box x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}

# Areas kept clear
# Macros with their halos and hold-buffer strips, placement blockages, and
# the rows along each edge that holds pins, where the port registers sit.
set clear {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clear [grown [box_of $inst] $spare_macro_clearance]
  }
}
foreach blockage [$block getBlockages] {
  lappend clear [box_of $blockage]
}
set die    [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core   [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set pin_edges {}
foreach bterm [$block getBTerms] {
  lassign [box_of $bterm] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set nearest [lindex [lsort -real -index 1 [list \
    [list north [expr {$die_y1 - $y}]] [list south [expr {$y - $die_y0}]] \
    [list west [expr {$x - $die_x0}]] [list east [expr {$die_x1 - $x}]]]] 0 0]
  dict set pin_edges $nearest 1
}
foreach edge [dict keys $pin_edges] {
  switch $edge {
    north {lappend clear [list $core_x0 [expr {$core_y1 - $spare_pin_clearance}] $core_x1 $core_y1]}
    south {lappend clear [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $spare_pin_clearance}]]}
    west  {lappend clear [list $core_x0 $core_y0 [expr {$core_x0 + $spare_pin_clearance}] $core_y1]}
    east  {lappend clear [list [expr {$core_x1 - $spare_pin_clearance}] $core_y0 $core_x1 $core_y1]}
  }
}

# A site keeps its whole group clear, half a line of the cluster each side
set cluster_margin [expr {$group_width / 6.0}]

proc kept_clear {x y} {
  foreach box $::clear {
    if {[inside $x $y [grown $box $::cluster_margin]]} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Grid of group sites
# =============================================================================

# Rectangles are taken largest first. Each gets the grid with the fewest
# sites, columns and rows evenly spread over the part of it that the sites
# laid so far leave uncovered, such that every point of that part lies within
# the pitch of a site. A site in an area kept clear is dropped, and the next
# grid is tried where the rest no longer covers the part.
set sample_step 2.0

proc samples_of {box} {
  lassign $box x0 y0 x1 y1
  set points {}
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $::sample_step)))}]
  set rows    [expr {max(1, int(ceil(($y1 - $y0) / $::sample_step)))}]
  for {set i 0} {$i <= $columns} {incr i} {
    for {set j 0} {$j <= $rows} {incr j} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $columns}] [expr {$y0 + ($y1 - $y0) * $j / $rows}]]
    }
  }
  return $points
}

proc uncovered {points sites reach} {
  set left {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach site $sites {
      if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}

set ranked [lmap area $areas {
  lassign $area x0 y0 x1 y1
  list [expr {($x1 - $x0) * ($y1 - $y0)}] $area
}]
set sites   {}
set dropped 0
foreach area [lmap entry [lsort -real -decreasing -index 0 $ranked] {lindex $entry 1}] {
  set points [uncovered [samples_of $area] $sites $spare_pitch]
  if {[llength $points] == 0} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]

  set grids {}
  for {set rows 1} {$rows <= 40} {incr rows} {
    set across [expr {$spare_pitch - $height / (2.0 * $rows)}]
    if {$across <= 0} {
      continue
    }
    set columns [expr {max(1, int(ceil($width / (2.0 * $across) - 1e-9)))}]
    lappend grids [list [expr {$columns * $rows}] $columns $rows]
  }
  set placed 0
  foreach grid [lsort -integer -index 0 $grids] {
    lassign $grid count columns rows
    set found {}
    set skipped 0
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$x0 + ($i + 0.5) * $width / $columns}]
        set y [expr {$y0 + ($j + 0.5) * $height / $rows}]
        if {[kept_clear $x $y]} {
          incr skipped
        } else {
          lappend found [list $x $y]
        }
      }
    }
    if {[llength [uncovered $points $found $spare_pitch]] == 0} {
      set sites [concat $sites $found]
      incr dropped $skipped
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "spares: no grid covers [format {%.1f %.1f %.1f %.1f} {*}$area] clear of the kept areas"
  }
}

# =============================================================================
# Groups
# =============================================================================

# Each group is a compact cluster of three rows centred on its site, the
# cells dealt out largest first to the shortest row. Legalization then moves
# it by little more than a cell.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net   [[$block findBTerm $spare_clock] getNet]
set row_site   [[lindex [$block getRows] 0] getSite]
set row_height [microns [$row_site getHeight]]
set site_width [microns [$row_site getWidth]]

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_of $row] x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1} {
      return $row
    }
  }
  return NULL
}

set order [lsort -real -decreasing -index 1 [lmap {role cell use} $spare_mix {
  list $role [microns [[dict get $spare_masters $role] getWidth]]
}]]

set group 0
foreach site $sites {
  lassign $site site_x site_y
  set prefix spare_$group
  set low  [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]

  set lines {{} {} {}}
  set widths {0.0 0.0 0.0}
  foreach entry $order {
    lassign $entry role width
    set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset lines $line [concat [lindex $lines $line] $role]
    lset widths $line [expr {[lindex $widths $line] + $width}]
  }

  set middle [row_at $site_y]
  if {$middle eq "NULL"} {
    error "spares: site [format {%.2f %.2f} $site_x $site_y] lies on no row"
  }
  set middle [lindex [box_of $middle] 1]
  foreach line {0 1 2} {
    set y   [expr {$middle + ($line - 1) * $row_height}]
    set row [row_at [expr {$y + $row_height / 2}]]
    set x   [expr {round(($site_x - [lindex $widths $line] / 2) / $site_width) * $site_width}]
    foreach role [lindex $lines $line] {
      set master [dict get $spare_masters $role]
      set inst   [odb::dbInst_create $block $master ${prefix}_$role]
      if {$row ne "NULL"} {
        $inst setOrient [$row getOrient]
      }
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [microns [$master getWidth]]}]

      set use [dict get $spare_uses $role]
      switch $use {
        low - high {
          set tie [expr {$use eq "low" ? $low : $high}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie
            }
          }
          $inst setDoNotTouch 1
        }
        tie {
          [$inst findITerm [expr {$role eq "tie_low" ? "L" : "H"}]] connect [expr {$role eq "tie_low" ? $low : $high}]
          $inst setDoNotTouch 1
        }
        flop {
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock_net
        }
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr group
}
global_connect
detailed_placement

# =============================================================================
# Reach and report
# =============================================================================

# Complete groups and their centres
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> index role]} {
    dict lappend members $index [list $role $inst]
  }
}
set centres {}
set counts  {}
set spare_area 0.0
dict for {index entries} $members {
  set roles [lsort [lmap entry $entries {lindex $entry 0}]]
  set boxes [lmap entry $entries {box_of [lindex $entry 1]}]
  foreach entry $entries {
    set master [[lindex $entry 1] getMaster]
    dict incr counts [$master getName]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {$roles ne [lsort [dict keys $spare_masters]]} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  dict set centres $index [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
if {[dict size $centres] != [llength $sites]} {
  error "spares: [dict size $centres] complete groups of [llength $sites] sites"
}

# Standard cells and the reach of each
set cell_area 0.0
set worst     0.0
set worst_cell ""
set over      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set nearest 1e9
  dict for {index centre} $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $spare_reach} {
    incr over
  }
}

set report [open $reports/spares.rpt w]
puts $report [format "%-28s %10d" "groups" [dict size $centres]]
puts $report [format "%-28s %10d" "sites dropped, kept clear" $dropped]
puts $report [format "%-28s %10.1f um" "grid pitch" $spare_pitch]
puts $report [format "%-28s %10.1f um" "reach limit" $spare_reach]
puts $report [format "%-28s %10.2f um (%s)" "worst reach" $worst $worst_cell]
puts $report [format "%-28s %10d" "cells beyond reach" $over]
puts $report [format "%-28s %10.2f um2" "spare area" $spare_area]
puts $report [format "%-28s %10.2f um2 (%.2f %%)" "standard cells" $cell_area [expr {100.0 * $spare_area / $cell_area}]]
puts $report [format "%-28s %10.2f um2 (%.2f %%)" "rows" $row_area [expr {100.0 * $spare_area / $row_area}]]
puts $report ""
puts $report [format "%-24s %6s" master count]
foreach master [lsort [dict keys $counts]] {
  puts $report [format "%-24s %6d" $master [dict get $counts $master]]
}
puts $report ""
puts $report [format "%-8s %9s %9s %9s %9s %8s %8s" group site_x site_y centre_x centre_y width height]
foreach site $sites index [lsort -integer [dict keys $centres]] {
  puts $report [format "%-8s %9.2f %9.2f %9.2f %9.2f %8.2f %8.2f" spare_$index {*}$site {*}[dict get $centres $index]]
}
close $report

if {$over > 0} {
  error "spares: $over standard cells lie beyond $spare_reach um of a group, the worst $worst_cell at [format %.2f $worst] um"
}
