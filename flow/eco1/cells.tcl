# =============================================================================
# cells.tcl : boxes of the cells that the ECO added
# =============================================================================

set level_dir $::env(LEVEL_DIR)
set platform  $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach view $::env(BLOCK_LEFS) {
  read_lef $view
}
read_def $level_dir/6_final.def

# New cells: the ECO's own, the held-off registers and the repair buffers
set names {}
foreach stage {edit repair} {
  set report [open $level_dir/reports/eco1_$stage.rpt r]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s+added\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $report
}
if {[llength $names] == 0} {
  error "eco image: no added cells in the edit and repair reports"
}

# Boxes of the new cells, in um, for the picture
set block [ord::get_db_block]
set boxes [open $::env(BOXES_FILE) w]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco image: no instance $name"
  }
  set box [$inst getBBox]
  puts $boxes [format "%s %s %.3f %.3f %.3f %.3f" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $boxes
