# EXTRACTION
proc extract_for_timing {stage} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  read_spef $build_dir/$stage.spef
}

# ROUTER CHECK
proc router_violations {report_file} {
  set ::route_check_report $report_file
  file delete $report_file
  flow_hook route_check
  if {![file exists $report_file]} {
    error "route: the router's check wrote no $report_file"
  }
  set handle [open $report_file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# STAGE REPORTS
proc stage_reports {stage} {
  global build_dir
  set report_file $build_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_file
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report_file
  report_clock_skew >> $report_file
  report_clock_skew -hold >> $report_file

  # Failing ends by register or bus
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
    regsub -all {\\?\[[0-9]+\\?\]} [get_full_name [$path_end pin]] {[*]} group
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] worst count
      dict set groups $group [list [expr {min($worst, $slack)}] [incr count]]
    } else {
      dict set groups $group [list $slack 1]
    }
  }
  set failing [open $build_dir/$stage.failing.rpt w]
  foreach entry [lsort -real -index 1 [lmap {group value} $groups { list $group {*}$value }]] {
    puts $failing [format "%8.1f ps %6d ends  %s" {*}[lrange $entry 1 2] [lindex $entry 0]]
  }
  close $failing

  # The summary keys must match those of 4_place.summary.rpt, because the flow
  # check reads every stage alike.
  set summary [open $build_dir/$stage.summary.rpt w]
  puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  foreach corner {SS FF} {
    puts $summary "setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]"
    puts $summary "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]"
  }
  if {[info exists ::shift_scenes]} {
    foreach corner {SS FF} {
      puts $summary "shift_setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene shift_$corner]]"
      puts $summary "shift_hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene shift_$corner]]"
    }
  }

  # Register latency of core_clk
  set arrivals [::clock_arrival::sinks core_clk]
  dict for {corner pins} $arrivals {
    set times [dict values $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $summary [format "clock_%s_registers %d" $corner [llength $times]]
    puts $summary [format "clock_%s_latency_min_ps %.1f" $corner $low]
    puts $summary [format "clock_%s_latency_mean_ps %.1f" $corner $mean]
    puts $summary [format "clock_%s_latency_max_ps %.1f" $corner $high]
    puts $summary [format "clock_%s_skew_ps %.1f" $corner [expr {$high - $low}]]
  }

  # Cells by threshold flavour
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      continue
    }
    dict incr counts $flavour
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  dict for {flavour count} $counts {
    puts $summary [format "cells_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  close $summary
}
