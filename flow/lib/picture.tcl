set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)/$design
set stage $::env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Three pixels a micron keeps the top's cells visible on the long strip.
set die [[ord::get_db_block] getDieArea]
set width [expr {max(1600, int(3 * [ord::dbu_to_microns [$die dx]]))}]

# The supply grid, and the tracks hide the cells at this scale.
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {Tracks/Non\ Pref false} \
  $build_dir/$stage.png
