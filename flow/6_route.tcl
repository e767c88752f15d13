source flow/common.tcl
source flow/corners.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_design 5_cts
estimate_parasitics -placement
load_modes
source flow/$level/cts.tcl
source flow/$level/route.tcl
set_wire_rc -clock -layer M5
flow_hook route_start

# GLOBAL ROUTE
if {[file exists flow/$level/route_blockages.tcl]} {
  source flow/$level/route_blockages.tcl
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTE_ADJUSTMENT
global_route -congestion_report_file $build_dir/6_route.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/6_route.congestion.rpt
flow_hook global_route

# GLOBAL ROUTE CHECK
estimate_parasitics -global_routing
stage_reports 6_groute
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
if {[info exists ROUTE_HOLD_SCENES]} {
  set hold_wns [tcl::mathfunc::min {*}[lmap scene $ROUTE_HOLD_SCENES {sta::worst_slack -min -scene $scene}]]
}
puts [format "route: global route setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
if {$setup_wns < $ROUTE_SETUP_FLOOR || $hold_wns < $ROUTE_HOLD_FLOOR} {
  save_stage 6_groute
  error "route: global route misses by more than $ROUTE_SETUP_FLOOR ps setup or $ROUTE_HOLD_FLOOR ps hold"
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/6_route.drc.rpt -verbose 1
set violations [router_violations $build_dir/6_route.drc.rpt]
puts "route: $violations router violations"
flow_hook route

# Write the database before extraction, which drops the router's patches.
save_stage 6_route 1

# REPORTS
extract_for_timing 6_route
stage_reports 6_route
set summary [open $build_dir/6_route.summary.rpt a]
puts $summary "router_violations $violations"
close $summary
