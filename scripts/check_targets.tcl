# =============================================================================
# check_targets.tcl : final layouts against targets outside sign-off
# =============================================================================

set platform         $::env(PLATFORM_DIR)
set bank_def         $::env(BANK_DEF)
set bank_lef         $::env(BANK_LEF)
set top_def          $::env(TOP_DEF)
set floorplan_report $::env(BANK_FLOORPLAN_REPORT)

set passed 0
set failed 0

proc report {item problems figure} {
  if {[llength $problems] == 0} {
    incr ::passed
    puts [format "PASS  %-52s %s" $item $figure]
    return
  }
  incr ::failed
  puts [format "FAIL  %-52s %s: %s" $item $figure [join $problems "; "]]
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

proc microns {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

proc area {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

# Instances by kind: macro, fill, tap or cell
proc kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getName] {
    FILLER*  -
    DECAP*   {return fill}
    TAPCELL* {return tap}
    default  {return cell}
  }
}

# =============================================================================
# Bank utilization
# =============================================================================

# The floorplan sizes the core for cells, taps and SRAMs at 54 %, counting
# the scan flops and the SRAM hold buffers that arrive after it. Repair and
# tree buffers then add cells. From the scan netlist to the routed block,
# cell area on this kit grew by up to 24 %, and the SRAMs do not grow, so the
# final figure may exceed 54 % by 24 % of the cells' share of the core, no
# more. It may fall below, where the hold buffers were overestimated.
set utilization_target 54.0
set cell_growth        0.24

set problems {}
set file [open flow/soria_bank/floorplan.tcl]
set script [read $file]
close $file
if {![regexp {\n\s*set\s+utilization\s+([0-9.]+)} $script -> planned]} {
  lappend problems "no utilization set in flow/soria_bank/floorplan.tcl"
  set planned 0
}
if {abs(100.0 * $planned - $utilization_target) > 1e-6} {
  lappend problems [format "floorplan script targets %.1f %%" [expr {100.0 * $planned}]]
}

# Content of the floorplan, as its report lists it
# Snapping the core to sites and rows moves the planned figure by a few
# hundredths of a point, so half a point is allowed.
set content 0.0
set macros  0.0
set file [open $floorplan_report]
foreach line [split [read $file] \n] {
  if {[regexp {^(.*\S)\s+([0-9.]+) um2} $line -> label value]} {
    set content [expr {$content + $value}]
    if {$label eq "SRAMs"} {
      set macros $value
    }
  }
  regexp {^core\s+([0-9.]+) x ([0-9.]+) um} $line -> width height
}
close $file
if {![info exists width] || $macros == 0.0} {
  lappend problems "no core or SRAM area in $floorplan_report"
  set width  1.0
  set height 1.0
}
set floorplan_area    [expr {$width * $height}]
set floorplan_density [expr {100.0 * $content / $floorplan_area}]
if {abs($floorplan_density - $utilization_target) > 0.5} {
  lappend problems [format "floorplan content is %.1f %% of its core" $floorplan_density]
}
set bound [expr {$utilization_target + $cell_growth * 100.0 * ($content - $macros) / $floorplan_area}]

# Final bank
set core      [$bank getCoreArea]
set core_area [expr {[microns $bank [$core dx]] * [microns $bank [$core dy]]}]
if {abs([microns $bank [$core dx]] - $width) > 0.001 || abs([microns $bank [$core dy]] - $height) > 0.001} {
  lappend problems [format "final core %.3f x %.3f um is not the floorplan's" [microns $bank [$core dx]] [microns $bank [$core dy]]]
}
set used 0.0
foreach inst [$bank getInsts] {
  set master [$inst getMaster]
  if {[kind $master] ne "fill"} {
    set used [expr {$used + [area $bank $master]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization > $bound} {
  lappend problems [format "over the %.1f %% bound" $bound]
}
report "soria_bank utilization, cells, taps and SRAMs" $problems \
  [format "%.1f %% final, %.1f %% planned, bound %.1f %%" $utilization $floorplan_density $bound]

# =============================================================================
# Top outline
# =============================================================================

# Channels between neighbouring banks in a row
# Banks are grouped in rows by their lower edge and paired west to east. The
# spine between the rows is the crossbar's region, not a channel.
set channel_limit 10.0
set rows {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "soria_bank"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set problems {}
set gaps     {}
set count    0
dict for {bottom row} $rows {
  set row [lsort -integer -index 0 $row]
  incr count [llength $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [microns $top [expr {[lindex $east 0] - [lindex $west 1]}]]
    lappend gaps $gap
    if {$gap < 0.0 || $gap > $channel_limit} {
      lappend problems [format "%.3f um between %s and %s" $gap [lindex $west 2] [lindex $east 2]]
    }
  }
}
if {$count != 8 || [dict size $rows] != 2} {
  lappend problems "$count banks in [dict size $rows] rows, 8 in 2 expected"
}
if {[llength $gaps] == 0} {
  lappend gaps 0.0
}
report "soria_fh channels between banks at most $channel_limit um" $problems \
  [format "%d channels, %.3f to %.3f um" [llength $gaps] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]

# Die aspect
set die    [$top getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($aspect / 1.6 - 1.0) > 0.01} {
  lappend problems "outside 1.584 to 1.616"
}
report "soria_fh die 1.6 times as wide as tall, within 1 %" $problems \
  [format "%.3f x %.3f um, %.4f" [microns $top [$die dx]] [microns $top [$die dy]] $aspect]

# =============================================================================
# Threshold flavours
# =============================================================================

# Share of SLVT among each level's own standard cells, fill and taps aside
set slvt_limit 28.0
foreach level {soria_bank soria_fh} block [list $bank $top] {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[kind $master] ne "cell"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  set problems {}
  if {$cells == 0} {
    lappend problems "no standard cells"
  }
  if {$share > $slvt_limit} {
    lappend problems "over $slvt_limit %"
  }
  report "$level SLVT at most $slvt_limit % of cells" $problems [format "%.1f %% (%d of %d)" $share $slvt $cells]
}

puts "check-targets: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
