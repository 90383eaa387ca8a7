# =============================================================================
# views.tcl : abstract and one corner's timing view of a level
# =============================================================================

source flow/common.tcl
source flow/corners.tcl

# One corner a session
# With several corners loaded, every view would take the slow corner's clock
# to output, which hides hold misses at the top.
set corner $::env(CORNER)
set suffix [dict get {SS slow TT typical FF fast} $corner]
set views  $level_dir/views
file mkdir $views

set ::clock_tree_built 1
open_corner_stage 8_finish [list $corner]

extract_spef $views/${level}_$suffix.spef
read_spef $views/${level}_$suffix.spef

write_timing_model -library_name ${level}_$suffix $views/${level}_$suffix.lib

# The level blocks every layer that it uses over its whole outline. Clock
# ports are marked as such in the abstract, which takes a pin's use from its
# block terminal.
if {$corner eq "SS"} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      [[ord::get_db_block] findBTerm [get_full_name $source]] setSigType CLOCK
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
