set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
read_def $build_dir/$stage.def

# Hide the upper layers, whose supply straps would cover the cells.
set options {}
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
# Image size
set die [[ord::get_db_block] getDieArea]
set width [expr {int(1000.0 * [$die dx] / max([$die dx], [$die dy]))}]
save_image -width $width {*}$options $::env(PICTURE)
