source flow/common.tcl
load_design 3_pdn

flow_hook place_start

# TIE CELLS
repair_tie_fanout
if {$level eq "sme_slice"} {
  source flow/sme_slice/east_ties.tcl
}

# GLOBAL PLACEMENT
# Hold the channel blockages hard through placement and make them soft again
# for the clock tree and later repair buffers. The placer and repair take a
# soft blockage as a preference only, and with the column at its target they
# put some eighty logic cells into the west channel.
proc set_blockages_soft {soft} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  foreach box $boxes {
    set blockage [odb::dbBlockage_create $block {*}$box]
    if {$soft} {
      $blockage setSoft
    }
  }
  return [llength $boxes]
}
set channels [set_blockages_soft 0]
global_placement -timing_driven -density $PLACE_DENSITY

# SCAN CHAINS
source flow/scan_stitch.tcl

# Supplies of the scan out buffers
global_connect

# REPAIR
# Repair the ports held by case analysis as well, so that scan_en gets a
# buffer tree although the functional constraints hold it constant.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 0
flow_hook place

# DETAILED PLACEMENT
detailed_placement
improve_placement
set_blockages_soft 1
puts "place: $channels channel blockages held hard through placement"
check_placement

# REPORTS
estimate_parasitics -placement
set report_file $build_dir/4_place.timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_file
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
set failing [open $build_dir/4_place.failing.rpt w]
foreach entry [lsort -real -index 1 [lmap {group value} $groups { list $group {*}$value }]] {
  puts $failing [format "%8.1f ps %6d ends  %s" {*}[lrange $entry 1 2] [lindex $entry 0]]
}
close $failing

# Summary
set summary [open $build_dir/4_place.summary.rpt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"

# Cells by threshold flavour
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set counts {}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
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

save_stage 4_place 1
