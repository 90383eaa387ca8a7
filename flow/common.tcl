# =============================================================================
# common.tcl : kit files, libraries and stage checkpoints
# =============================================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform  $::env(PLATFORM_DIR)
set reports   $level_dir/reports
file mkdir $reports

set_thread_count 4

# Slow corner views
set vt_flavours {RVT LVT SLVT}
set libraries {}
foreach vt $vt_flavours {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef

# Views of hardened blocks
if {[info exists ::env(BLOCK_LEFS)]} {
  lappend lefs {*}$::env(BLOCK_LEFS)
}
if {[info exists ::env(BLOCK_LIBS)]} {
  lappend libraries {*}$::env(BLOCK_LIBS)
}

source flow/$level/settings.tcl

# Cells kept out of repair
# Besides the kit's own bars, the Q flop has no scan twin and the negative
# edge flops have no use here.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}

# Hold repair with delay cells
# Pads are built from the kit's delay cells alone, the larger ones first, so
# that a pad of 30 ps takes one HB4 rather than a chain of the smallest cell.
# The smallest delay cell then trims what is left. Buffers stay out, since
# their delay per cell is lower still.
proc repair_hold {margin args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set small_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */BUF*}]
  unset_dont_use $delay_cells
  set_dont_use $small_cells
  repair_timing -hold -hold_margin $margin {*}$args
  unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin {*}$args
  unset_dont_use $small_cells
  set_dont_use $::dont_use_cells
  unset_dont_use $delay_cells
}

# Clock slew target at SS
# Every stage of the trees is built to half the SDC's clock-path limit of
# 90 ps, which keeps their edges as sharp as the bank clock trim asks.
set clock_tree_slew 45

# Skew bound of the tree builder, in ps
if {![info exists clock_tree_skew]} {
  set clock_tree_skew 20
}

# Layer whose resistance the clock wires are estimated with before routing
if {![info exists clock_wire_layer]} {
  set clock_wire_layer M5
}

proc read_views {} {
  foreach library $::libraries {
    read_liberty $library
  }
}

proc read_physical_views {} {
  foreach lef $::lefs {
    read_lef $lef
  }
}

# Timing set-up on a loaded design
proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

proc open_stage {name} {
  read_views
  read_db $::level_dir/$name.odb
  read_constraints
}

# Extracted wires of the loaded layout
# The router's own extraction spreads a wire's coupling along its length,
# where OpenRCX puts each segment's coupling on its far node. Long coupled
# wires then read up to 17 ps faster per path at SS than at sign-off, so
# OpenROAD extracts a DEF of the layout instead.
proc extract_spef {spef {def ""}} {
  set name [file tail [file rootname $spef]]
  set written [expr {$def eq ""}]
  if {$written} {
    set def [file rootname $spef].extract.def
    write_def $def
  }
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    $::env(OPENROAD) -no_init -no_splash -exit flow/extract.tcl \
    > $::level_dir/logs/extract_$name.log 2>@1
  if {$written} {
    file delete $def
  }
}

proc save_stage {name} {
  write_db $::level_dir/$name.odb
  write_def $::level_dir/$name.def
}
