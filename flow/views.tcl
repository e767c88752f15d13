source flow/common.tcl
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set ::clock_tree_built 1

# CONSTRAINTS BY MODE
# Written with the tree built, so that each port delay names its reference pin.
read_db $build_dir/8_final.odb
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$level.spef
read_spef $view_dir/$level.spef
if {[info exists ::env(MODE)]} {
  read_sdc constraints/$level/$::env(MODE).sdc
  write_sdc -digits 3 $view_dir/${level}_$::env(MODE).sdc
} else {
  # TIMING VIEW
  # Under timing_model_view the partition's constraints leave out the
  # driving cell and the derates, which the top applies itself. A shift
  # session writes the shift clock arcs, which scripts/scan_arcs.py adds
  # to the functional view.
  set ::timing_model_view 1
  set timing_mode $::env(TIMING_MODE)
  read_sdc constraints/$level/$timing_mode.sdc
  write_timing_model -library_name ${level}_$corner -cell_name $level \
    $::env(TIMING_VIEW)

  # LAYOUT VIEWS
  if {$corner eq "SS" && $timing_mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    write_verilog $view_dir/$level.v
  }
}
