source flow/common.tcl
source flow/corners.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_design 6_route
source flow/$level/cts.tcl
source flow/$level/route.tcl
flow_hook eco_start

# PORTS WITHOUT A BUFFER
proc unbuffered_ports {} {
  global PORT_BUFFER_SKIP
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $PORT_BUFFER_SKIP} {
      continue
    }
    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
      set is_driver [$iterm isOutputSignal]
      if {($direction eq "INPUT" && !$is_driver) || ($direction eq "OUTPUT" && $is_driver)} {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend found [$net getName]
          break
        }
      }
    }
  }
  return $found
}

# ROUTED TIMING
extract_for_timing 7_eco
load_modes $build_dir/7_eco.spef
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set unbuffered [unbuffered_ports]
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps, %d ports without a buffer" \
  $setup_wns $hold_wns [llength $unbuffered]]

# REPAIR ROUND
# Pass a layout that meets timing on as routed, since extraction has dropped
# the router's patches. A changed layout is routed again before it is written.
set rebalance flow/$level/shift_rebalance.tcl
if {$setup_wns >= $ECO_SETUP_MARGIN && $hold_wns >= 0 && ![llength $unbuffered] && ![file exists $rebalance]} {
  file copy -force $build_dir/6_route.odb $build_dir/7_eco.odb
  file copy -force $build_dir/6_route.drc.rpt $build_dir/7_eco.drc.rpt
} else {
  global_route -start_incremental

  # Keep the new port buffers out of the repair below, which would remove them.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $unbuffered {
    set bterm [lindex [[[ord::get_db_block] findNet $net] getBTerms] 0]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $PORT_BUFFER_CELL -net [get_nets $net] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer
    foreach cell [get_cells port_buffer*] {
      set_dont_touch $cell
    }
  }
  puts "eco: [llength $unbuffered] ports given a port buffer"

  # Shift clock rebalance
  if {[file exists $rebalance]} {
    source $rebalance
  }

  # Repair even when only port buffers were missing, because those buffers can
  # cost a path its margin (the top's verdict_ready went from +3.3 to -2.8 ps).
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT

  # Lift the case analysis on scan_en and test_mode while slew is repaired.
  # Held constant, they hide the slews of the scan enable nets that setup
  # repair has rebuffered.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -case_ports
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  detailed_placement
  global_route -end_incremental
  flow_hook eco
  detailed_route -output_drc $build_dir/7_eco.drc.rpt -verbose 1
  save_stage 7_eco
}

# REPORTS
set violations [router_violations $build_dir/7_eco.drc.rpt]
extract_for_timing 7_eco
stage_reports 7_eco
set summary [open $build_dir/7_eco.summary.rpt a]
puts $summary "router_violations $violations"
close $summary
