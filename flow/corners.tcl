# =============================================================================
# corners.tcl : libraries of the slow, typical and fast corners
# =============================================================================

# Kit libraries of one corner (SS, TT or FF) in every threshold flavour used
# Hardened blocks give one view per corner, named *_slow, *_typical and *_fast.
proc corner_libraries {corner} {
  set found {}
  foreach vt $::vt_flavours {
    lappend found $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend found $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend found $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend found $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend found $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend found $::platform/lib/NLDM/fakeram_256x128.lib
  set suffix [dict get {SS slow TT typical FF fast} $corner]
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach view $::env(BLOCK_LIBS) {
      lappend found [regsub {_slow\.lib$} $view _$suffix.lib]
    }
  }
  return $found
}

# A saved stage with the given corners loaded
proc open_corner_stage {name corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $::level_dir/$name.odb
  read_constraints
}
