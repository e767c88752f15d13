source flow/common.tcl
set corner $::env(CORNER)
set view_source $::env(VIEW_SOURCE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Leave the driving cell and the derates out of the timing view, because the
# top applies both itself.
set ::timing_model_view 1
if {$view_source eq "1_synth"} {
  read_verilog $build_dir/1_synth.v
  link_design $level
} else {
  read_db $build_dir/$view_source.odb
}
read_sdc constraints/$level/func.sdc
source $platform_dir/setRC.tcl
if {$view_source ne "1_synth"} {
  estimate_parasitics -placement
}

# VIEWS
if {$view_source ne "1_synth" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
