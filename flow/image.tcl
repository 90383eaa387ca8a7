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

save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $level_dir/reports/[regsub {^\d+_} $stage ""].png
