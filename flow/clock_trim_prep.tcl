# =============================================================================
# clock_trim_prep.tcl : routed top's netlist, wires and bank clock drivers
# =============================================================================
#
# Writes what the flat measurement of the bank clock trim reads: the routed
# top's netlist and extracted wires, and for each bank the buffer that drives
# its clock pin, and the first cell of each register branch of the trunk. A
# driver must drive that pin alone, so that a change of its cell moves no
# other register's clock.

source flow/common.tcl

set stage $::env(STAGE)
read_views
read_db $level_dir/$stage.odb
set block [ord::get_db_block]

write_verilog $level_dir/$stage.v
extract_spef $level_dir/$stage.spef

set out [open $reports/clock_trim_drivers.txt w]
set banks {}
foreach pin [get_pins $block_clock_pins] {
  lappend banks [get_full_name [get_cells -of_objects $pin]]
}
foreach bank [lsort -dictionary $banks] {
  set net  [[$block findInst $bank] findITerm core_clk]
  set net  [$net getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock_trim_prep: $bank's clock pin has no driver"
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads != 1} {
    error "clock_trim_prep: [[$driver getInst] getName] drives $loads pins, not $bank's clock pin alone"
  }
  puts $out "$bank [[$driver getInst] getName]"
}

# The first cell of each register branch of the trunk, which the trim may
# resize to centre that branch's registers on the banks'
if {[info exists register_branches]} {
  foreach branch $register_branches {
    set inst "NULL"
    foreach name [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match ${branch}_branch_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
      set candidate [$block findInst $name]
      set input [[$candidate findITerm A] getNet]
      if {[string match ${branch}_branch_* [[[$input getFirstOutput] getInst] getName]]} {
        continue
      }
      set inst $candidate
    }
    if {$inst eq "NULL"} {
      error "clock_trim_prep: no first cell on the $branch branch"
    }
    puts $out "$branch [$inst getName]"
  }
}
close $out
