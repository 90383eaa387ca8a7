# =============================================================================
# image.tcl : layout picture of a placed level
# =============================================================================

set level_dir $::env(LEVEL_DIR)
set platform  $::env(PLATFORM_DIR)
set stage     [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "5_place"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach view $::env(BLOCK_LEFS) {
  read_lef $view
}
read_def $level_dir/$stage.def

# Scale and file
# A width in pixels gives the small picture for the README, otherwise the
# report's picture is drawn at 0.15 um a pixel.
if {[info exists ::env(IMAGE_WIDTH)]} {
  set scale [list -width $::env(IMAGE_WIDTH)]
} else {
  set scale [list -resolution 0.15]
}
if {[info exists ::env(IMAGE_FILE)]} {
  set picture $::env(IMAGE_FILE)
} else {
  set picture $level_dir/reports/[regsub {^\d+_} $stage ""].png
}

save_image {*}$scale -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
