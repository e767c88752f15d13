source flow/common.tcl
source $build_dir/../outline.tcl

read_verilog $build_dir/1_synth.v
link_design $level
read_sdc constraints/$level/func.sdc
source $platform_dir/setRC.tcl

# OUTLINE
if {$level eq "sme_partition"} {
  initialize_floorplan -die_area $partition_die -core_area $partition_core -site $PLACE_SITE
} else {
  initialize_floorplan -die_area $die_area -core_area $core_area -site $PLACE_SITE
}
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# MACROS AND PINS
source flow/$level/macros.tcl
source flow/$level/pins.tcl

# TAPS
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x [lindex $MACRO_ROWS_HALO 0] -halo_width_y [lindex $MACRO_ROWS_HALO 1]

# SCAN FLOPS
source flow/scan_swap.tcl

flow_hook floorplan
save_stage 2_floorplan
