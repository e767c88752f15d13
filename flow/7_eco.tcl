source flow/common.tcl
source flow/corners.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_design 6_route
source flow/$level/cts.tcl
source flow/$level/route.tcl
flow_hook eco_start

# PORT BUFFERS
# Repair took the buffer or inverter off a few inputs, which then meet logic
# straight from the pin. Each such input gets a buffer in front of all its
# loads.
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in $PORT_BUFFER_SKIP} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $net
      break
    }
  }
}
if {[llength $unbuffered]} {
  global_route -start_incremental
  foreach net $unbuffered {
    insert_buffer -buffer_cell $PORT_BUFFER_CELL -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/7_eco.route.rpt -verbose 1
}
puts "eco: [llength $unbuffered] inputs given a port buffer"

# TIMING ON THE ROUTED WIRES
extract_for_timing 7_eco
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

# REPAIR ROUND
# One round on the extracted wires, routed incrementally. Extraction has
# dropped the router's patches, so a layout that meets timing goes on as
# routed, and a changed one is routed once more before it is written.
if {$setup_wns >= 0 && $hold_wns >= 0 && ![llength $unbuffered]} {
  file copy -force $build_dir/6_route.odb $build_dir/7_eco.odb
} else {
  if {$setup_wns < 0 || $hold_wns < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
    detailed_placement
    global_route -end_incremental
    flow_hook eco
  }
  detailed_route -output_drc $build_dir/7_eco.route.rpt -verbose 1
  save_stage 7_eco
}
# REPORTS
set violations [router_violations $build_dir/7_eco.drc.rpt]
extract_for_timing 7_eco
stage_reports 7_eco
set summary [open $build_dir/7_eco.summary.rpt a]
puts $summary "router_violations $violations"
close $summary
