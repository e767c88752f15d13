source flow/common.tcl
source flow/corners.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_design 7_eco
source flow/$level/route.tcl
flow_hook final_start

# FILL
filler_placement $FILL_CELLS
global_connect
check_placement

# CHECKS
set violations [router_violations $build_dir/8_final.drc.rpt]
puts "final: $violations router violations"
flow_hook final

# OUTPUTS
# Write the database and DEF first, as extraction drops the router's patches.
save_stage 8_final 1
write_verilog $build_dir/8_final.v
write_verilog -include_pwr_gnd -remove_cells $FILL_CELLS $build_dir/8_final.pg.v

# REPORTS
extract_for_timing 8_final
load_modes $build_dir/8_final.spef
stage_reports 8_final
set summary [open $build_dir/8_final.summary.rpt a]
puts $summary "router_violations $violations"

# Shift clock latency in shift mode
set_mode shift
foreach clock [lsort [lmap shift_clock [get_clocks -quiet shift_clk*] { get_name $shift_clock }]] {
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    puts $summary [format "%s_%s_latency_mean_ps %.1f" $clock $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}
set_mode func
if {[file exists $build_dir/8_final.wiring.rpt]} {
  set handle [open $build_dir/8_final.wiring.rpt]
  puts -nonewline $summary [read $handle]
  close $handle
}
close $summary
