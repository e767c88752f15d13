set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set session "$mode/$corner"
set failures 0
set checks 0
set inputs {}

# LIMITS
set insertion_limit 650.0
set skew_limit 120.0
set boundary_limit 40.0

# VERDICTS
proc verdict {name passed text} {
  global failures checks
  incr checks
  if {$passed} {
    puts [format "PASS  %-24s %s" $name $text]
  } else {
    incr failures
    puts [format "FAIL  %-24s %s" $name $text]
  }
}

proc finish {} {
  global failures checks session
  if {$failures == 0 && $checks > 0} {
    puts "flat timing $session: PASS, $checks checks"
    exit 0
  }
  puts "flat timing $session: FAIL, $failures of $checks checks"
  exit 1
}

# Stop on unreadable input
proc give_up {text} {
  global failures checks
  incr failures
  incr checks
  puts [format "FAIL  %-24s %s" input $text]
  finish
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    give_up "$path is missing or empty"
  }
  lappend ::inputs [format "input %s %s" $path [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}

# LIBRARIES
foreach lib $::env(LIBS) {
  require_file $lib
  read_liberty $lib
}

# NETLISTS
require_file $::env(PARTITION_NETLIST)
require_file $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)

# Keep the hierarchy, so that each copy's SPEF also reads its port nets.
if {[catch {with_output_to_variable link_log { set linked [link_design -hier sme_slice] }} message] || !$linked} {
  give_up "link of sme_slice failed: $message"
}

# Cells without a library
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    set master [get_property $cell ref_name]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      dict incr missing $master
    }
  }
}
if {[dict size $missing]} {
  give_up "cells without a library: $missing"
}

# PARTITION COPIES
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == sme_partition" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  give_up "found [llength $partitions] partition instances ($partitions), expected 4"
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical]} {
    give_up "$partition is a black box, not the partition netlist"
  }
}
set near_partition [lindex $partitions 0]
set far_partition [lindex $partitions end]

# PARASITICS
require_file $::env(TOP_SPEF)
require_file $::env(PARTITION_SPEF)
set spef_log ""
proc read_parasitics {path args} {
  global spef_log
  set text ""
  if {[catch {with_output_to_variable text { read_spef {*}$args $path }} message]} {
    give_up "read_spef $args $path: $message [lsearch -inline -regexp [split $text \n] {ERROR}]"
  }
  append spef_log $text
}

read_parasitics $::env(TOP_SPEF)
foreach partition $partitions {
  read_parasitics $::env(PARTITION_SPEF) -path $partition
}
set spef_warnings [regexp -all -line {WARNING} $spef_log]

with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  give_up "parasitic annotation could not be read: $text"
}
if {$unannotated > 0 || $partial > 0} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set handle [open $report_dir/unannotated.rpt w]
  puts $handle $text
  close $handle
  give_up "$unannotated drivers unannotated, $partial in part (unannotated.rpt)"
}

# CONSTRAINTS
# Count the port budgets from the clock tree as in sign-off, and the top's
# ports from the reference registers of the top's own run.
set ::clock_tree_built 1
require_file $::env(TOP_REFERENCES)
source $::env(TOP_REFERENCES)
if {![array exists ::top_reference] || ![array size ::top_reference]} {
  give_up "$::env(TOP_REFERENCES) names no reference register"
}
require_file $::env(SDC)
read_sdc $::env(SDC)

# Give the partition's SRAMs their 10% derate here. The top's constraints
# derate only the top's own SRAMs, because its layout reads the partition's
# views, which carry the derate already.
set partition_srams [get_lib_cells -quiet */fakeram7_64x256]
if {![llength $partition_srams]} {
  give_up "no Liberty cell fakeram7_64x256 for the partition's SRAMs"
}
set_timing_derate -early -cell_delay 0.90 $partition_srams
set_timing_derate -late -cell_delay 1.10 $partition_srams

# Repeat the partition's two-cycle paths from the read selects to the group
# read registers in every copy, because the top's constraints cannot name
# them. The selects come from the held request, which stays unchanged from
# access step 1 until the read word is sampled at the end of step 3.
if {$mode eq "func"} {
  foreach partition $partitions {
    set read_selects [get_cells "$partition/*u_group.word_select_q* $partition/*u_group.read_select_q*"]
    set read_words [get_cells $partition/*u_group.u_read_reg.*]
    if {![llength $read_selects] || ![llength $read_words]} {
      give_up "no read selects or read registers found in $partition"
    }
    set_multicycle_path -setup 2 -from $read_selects -to $read_words
    set_multicycle_path -hold 1 -from $read_selects -to $read_words
  }
}
set_propagated_clock [all_clocks]

# In shift mode, drop the D checks of each scan flop whose SE pin is found at
# logic 1, because with scan_en held at 1 it takes SI. Case analysis cannot
# remove these checks, since the cells' timing arcs do not depend on SE.
if {$mode eq "shift"} {
  sta::find_logic_constants
  set scan_data_pins {}
  set not_held {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    set enable [get_pins -of_objects $cell -filter "name == SE"]
    if {[sta::pin_sim_logic_value $enable] ne "1"} {
      lappend not_held [get_full_name $cell]
      continue
    }
    lappend scan_data_pins [get_pins -of_objects $cell -filter "name == D"]
  }
  verdict scan_enable/$session [expr {![llength $not_held] && [llength $scan_data_pins]}] \
    [format "%d scan flops with SE at 1, %d not: %s" [llength $scan_data_pins] [llength $not_held] [lrange $not_held 0 4]]
  if {[llength $scan_data_pins]} {
    set_false_path -to $scan_data_pins
  }
}

# SLACK
set setup_ends [find_timing_paths -path_delay max -group_path_count 1]
set hold_ends [find_timing_paths -path_delay min -group_path_count 1]
if {![llength $setup_ends] || ![llength $hold_ends]} {
  give_up "no timed paths found ([llength $setup_ends] setup, [llength $hold_ends] hold)"
}
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
verdict setup/$session [expr {$setup_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
verdict hold/$session [expr {$hold_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# Worst paths
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/paths.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report_dir/paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_dir/paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_dir/paths.rpt

# PATHS ACROSS THE PARTITION EDGES
# A feedthrough counts for the copy where it starts or ends, not for the
# copies that it passes.
proc edge_pins {partition direction pattern} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq $direction && [string match $pattern [get_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

proc slack_text {slack} {
  expr {$slack eq "" ? "none" : [format "%.1f ps" $slack]}
}

proc worst_slack_of {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Paths out of and into each copy
set crossing_report $report_dir/crossing.rpt
file delete $crossing_report
set registers [all_registers -cells]
set crossing {}
foreach partition $partitions {
  set inside [lsearch -all -inline -glob [lmap cell $registers { get_full_name $cell }] $partition/*]
  set inside [get_cells $inside]
  set leaving [list -from $inside -through [edge_pins $partition output *]]
  set entering [list -through [edge_pins $partition input *] -to $inside]
  foreach {direction selection} [list out $leaving in $entering] {
    foreach {side delay} {setup max hold min} {
      set path_ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 10 -sort_by_slack]
      dict set crossing $partition $direction $side [worst_slack_of $path_ends]
      set handle [open $crossing_report a]
      puts $handle "\n$partition, paths $direction, $side"
      foreach path_end $path_ends {
        puts $handle [format "%9.1f ps  %s -> %s" [get_property $path_end slack] \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
      close $handle
    }
    report_checks {*}$selection -path_delay max -format full_clock_expanded -digits 1 >> $crossing_report
  }
  set text {}
  foreach direction {out in} {
    lappend text "$direction setup [slack_text [dict get $crossing $partition $direction setup]]\
      hold [slack_text [dict get $crossing $partition $direction hold]]"
  }
  puts "crossing $partition: [join $text {, }]"
}

# Far partition's hits to the column
set hit_path {}
if {$mode eq "func"} {
  set far_hits [edge_pins $far_partition output hit_west_*]
  set near_hits [edge_pins $near_partition output hit_west_*]
  foreach {side delay} {setup max hold min} {
    set path_ends [find_timing_paths -through $far_hits -through $near_hits -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
      give_up "no path from $far_partition hit_west to the column"
    }
    dict set hit_path $side [worst_slack_of $path_ends]
    if {$side eq "setup"} {
      set hit_ends [list [get_full_name [get_property [get_property [lindex $path_ends 0] startpoint] instance]] \
        [get_full_name [get_property [get_property [lindex $path_ends 0] endpoint] instance]]]
    }
    report_checks -through $far_hits -through $near_hits -path_delay $delay -format full_clock_expanded -digits 1 \
      >> $report_dir/hit_path.rpt
  }
  puts [format "hit path %s to column: setup %.1f ps, hold %.1f ps (hit_path.rpt)" \
    $far_partition [dict get $hit_path setup] [dict get $hit_path hold]]
}

# CLOCK LATENCY
# Take a register's latency midway between its early and late arrival,
# which cancels the derates.
proc register_latencies {clock_name} {
  set clock [lindex [get_clocks $clock_name] 0]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set flops {}
  set macros {}
  set gates 0
  set unclocked 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} {
      incr gates
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6
        || [llength [get_property $pin clocks]] != 1} {
      incr unclocked
      continue
    }
    set latency [expr {($early + $late) / 2.0 - $rise}]
    if {[get_property $cell is_memory]} {
      dict set macros [get_full_name $cell] $latency
    } else {
      dict set flops [get_full_name $cell] $latency
    }
  }
  return [dict create flops $flops macros $macros gates $gates unclocked $unclocked]
}

# Count, least, mean and largest
proc spread {latencies} {
  set values [dict values $latencies]
  if {![llength $values]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

proc spread_text {figures} {
  if {![llength $figures]} {
    return "none"
  }
  lassign $figures count low mean high
  format "%d registers, %.1f to %.1f ps, mean %.1f ps" $count $low $high $mean
}

proc members {latencies names} {
  set found {}
  foreach name $names {
    if {[dict exists $latencies $name]} {
      dict set found $name [dict get $latencies $name]
    }
  }
  return $found
}

proc in_partition {latencies partition} {
  dict filter $latencies key $partition/*
}

proc in_column {latencies partitions} {
  dict filter $latencies script {name latency} {
    expr {[lindex [split $name /] 0] ni $partitions}
  }
}

# SUMMARY
set clock_report [open $report_dir/clock.rpt w]
set summary [open $report_dir/summary.rpt w]
puts $summary "session $session"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary "spef_warnings $spef_warnings"
foreach line $inputs {
  puts $summary $line
}
dict for {partition directions} $crossing {
  dict for {direction sides} $directions {
    dict for {side worst} $sides {
      puts $summary "crossing_${partition}_${direction}_${side} [slack_text $worst]"
    }
  }
}
dict for {side worst} $hit_path {
  puts $summary [format "hit_path_${side}_ps %.1f" $worst]
}

if {$mode eq "func"} {
  set measured [register_latencies core_clk]
  set flops [dict get $measured flops]
  set macros [dict get $measured macros]
  if {[dict get $measured unclocked] > 0} {
    give_up "[dict get $measured unclocked] core_clk register clock pins have no single clock arrival"
  }
  if {[dict size $flops] == 0} {
    give_up "no core_clk registers found"
  }
  # Latency by level
  set all [spread $flops]
  set column [spread [in_column $flops $partitions]]
  puts $clock_report "core_clk at $corner, latency midway between early and late arrival"
  set gates [llength [get_cells -hierarchical -filter "is_clock_gate == 1" *]]
  set others [expr {[llength [all_registers -clock_pins]] - [llength [all_registers -rise_clock core_clk -clock_pins]]}]
  puts $clock_report "excluded: [dict size $macros] SRAM macros, $gates clock gates (no register sinks,\
    [dict get $measured gates] met among them), $others register clock pins of other clocks or edges"
  puts $clock_report "flops, both levels: [spread_text $all]"
  puts $clock_report "column: [spread_text $column]"
  puts $summary [format "core_registers %d" [lindex $all 0]]
  puts $summary [format "core_latency_min_ps %.1f" [lindex $all 1]]
  puts $summary [format "core_latency_mean_ps %.1f" [lindex $all 2]]
  puts $summary [format "core_latency_max_ps %.1f" [lindex $all 3]]
  puts $summary [format "column_latency_mean_ps %.1f" [lindex $column 2]]
  foreach partition $partitions {
    set figures [spread [in_partition $flops $partition]]
    if {![llength $figures]} {
      give_up "no core_clk registers found in $partition"
    }
    puts $clock_report "$partition: [spread_text $figures]"
    puts $summary [format "${partition}_latency_mean_ps %.1f" [lindex $figures 2]]
  }
  puts $clock_report "SRAM macros: [spread_text [spread $macros]]"

  # PORT ARRIVALS
  # Port timing of each copy against its mean register latency, from which the
  # partition's budgets are derived.
  set period [sta::time_sta_ui [[lindex [get_clocks core_clk] 0] period]]
  set budget_report [open $report_dir/port_budgets.rpt w]
  puts $budget_report "port group, copy, worst input delay or output delay against the copy's mean latency (ps), pins"
  foreach partition $partitions {
    set mean [lindex [spread [in_partition $flops $partition]] 2]
    foreach {direction pattern} {input rst_west_n input feed_west_* input pause_west* input cfg_west_*
        input done_east input hit_east_* input rsp_east_* output done_west output hit_west_* output rsp_west_*
        output rst_east_n output feed_east_* output pause_east* output cfg_east_*} {
      set worst ""
      set count 0
      foreach pin [edge_pins $partition $direction $pattern] {
        set net [get_nets -quiet $partition/[get_name $pin]]
        if {$net eq ""} {
          continue
        }
        set side [expr {$direction eq "input" ? "input" : "output"}]
        foreach inner [get_pins -quiet -of_objects $net -filter "direction == $side"] {
          if {![string match $partition/* [get_full_name $inner]]} {
            continue
          }
          foreach edge {rise fall} {
            set arrival [get_property $inner arrival_max_$edge]
            set slack [get_property $inner slack_max_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![string is double -strict $slack] || abs($slack) > 1e6} {
              continue
            }
            if {$direction eq "input"} {
              set value [expr {$arrival - $mean}]
            } else {
              set value [expr {$period + $mean - ($arrival + $slack)}]
            }
            if {$worst eq "" || $value > $worst} {
              set worst $value
            }
          }
          incr count
        }
      }
      puts $budget_report [format "%-12s %-8s %-8s %8s %5d" $pattern $partition $direction         [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $count]
    }
  }
  close $budget_report
  lassign $hit_ends launch capture
  if {[dict exists $flops $launch] && [dict exists $flops $capture]} {
    puts $clock_report [format "hit path, worst setup: launch %s at %.1f ps, capture %s at %.1f ps" \
      $launch [dict get $flops $launch] $capture [dict get $flops $capture]]
  }

  # Boundary registers on the west pins
  set column_names [concat \
    [lmap cell [get_fanin -to [edge_pins $near_partition input *_west*] -startpoints_only -only_cells] { get_full_name $cell }] \
    [lmap cell [get_fanout -from [edge_pins $near_partition output *_west*] -endpoints_only -only_cells] { get_full_name $cell }]]
  set far_names [concat \
    [lmap cell [get_fanin -to [edge_pins $far_partition output *_west*] -startpoints_only -only_cells] { get_full_name $cell }] \
    [lmap cell [get_fanout -from [edge_pins $far_partition input *_west*] -endpoints_only -only_cells] { get_full_name $cell }]]
  set column_boundary [spread [in_column [members $flops $column_names] $partitions]]
  set far_boundary [spread [in_partition [members $flops $far_names] $far_partition]]
  puts $clock_report "column boundary registers: [spread_text $column_boundary]"
  puts $clock_report "$far_partition boundary registers: [spread_text $far_boundary]"

  # LIMITS OF THE CORE CLOCK
  # Insertion counts the SRAM clock pins too, skew only the flops.
  set insertion [lindex [spread [dict merge $flops $macros]] 3]
  set skew [expr {[lindex $all 3] - [lindex $all 1]}]
  verdict insertion/$corner [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps, at most %.0f (%d flops, %d SRAMs)" $insertion $insertion_limit [lindex $all 0] [dict size $macros]]
  verdict skew/$corner [expr {$skew <= $skew_limit}] \
    [format "%.1f ps, at most %.0f (SRAM macros and clock gates excluded)" $skew $skew_limit]
  if {![llength $column_boundary] || ![llength $far_boundary]} {
    verdict boundary/$corner 0 "not measured, boundary registers found: column [spread_text $column_boundary],\
      $far_partition [spread_text $far_boundary]"
  } else {
    set apart [expr {abs([lindex $column_boundary 2] - [lindex $far_boundary 2])}]
    set widest [expr {max([lindex $column_boundary 3] - [lindex $far_boundary 1], [lindex $far_boundary 3] - [lindex $column_boundary 1])}]
    verdict boundary/$corner [expr {$apart <= $boundary_limit}] \
      [format "means %.1f / %.1f ps, %.1f apart, at most %.0f" [lindex $column_boundary 2] [lindex $far_boundary 2] $apart $boundary_limit]
    puts $clock_report [format "boundary means %.1f ps apart, widest pair %.1f ps" $apart $widest]
    puts $summary [format "boundary_column_mean_ps %.1f" [lindex $column_boundary 2]]
    puts $summary [format "boundary_far_mean_ps %.1f" [lindex $far_boundary 2]]
    puts $summary [format "boundary_apart_ps %.1f" $apart]
    puts $summary [format "boundary_widest_pair_ps %.1f" $widest]
  }
  puts $summary [format "insertion_ps %.1f" $insertion]
  puts $summary [format "skew_ps %.1f" $skew]
} else {
  # Record the shift clocks without a limit. The core clock is held in shift
  # mode, and its limits are judged in the functional sessions.
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set measured [register_latencies $clock]
    set figures [spread [dict get $measured flops]]
    puts $clock_report "$clock at $corner: [spread_text $figures],\
      [dict get $measured unclocked] clock pins left out with no single clock arrival"
    if {[llength $figures]} {
      puts $summary [format "${clock}_latency_min_ps %.1f" [lindex $figures 1]]
      puts $summary [format "${clock}_latency_max_ps %.1f" [lindex $figures 3]]
    }
  }
}
close $clock_report
close $summary
puts "reports in $report_dir"

finish
