set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set report_file $::env(TARGETS_REPORT)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

set report [open $report_file w]
set failures 0

proc result {name ok detail} {
  global failures report
  set line [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

proc figure {name value} {
  global report
  puts "$name $value"
  puts $report "$name $value"
}

proc spread_pct {values} {
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  expr {100.0 * ($longest - $shortest) / $shortest}
}

# THRESHOLD VOLTAGE SHARES
# Logic cells only, without macros, taps, fillers and decaps
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "targets: [$inst getName] is a [$master getName], of no known threshold voltage"
  }
  dict incr counts $flavour
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
figure cells $cells
foreach flavour {R L SL} {
  figure cells_$flavour [dict get $counts $flavour]
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
result slvt_share [expr {$slvt_pct <= 35.0}] [format "%.1f%% of %d cells, at most 35%%" $slvt_pct $cells]

# CHAINS
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc trace_chain {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} "no net on $port"]
  }
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set found [scan_loads $net]
    if {[llength $found] != 1} {
      return [list $flops "[llength $found] scan loads after [llength $flops] flops"]
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} {
      return [list $flops $target]
    }
    if {[llength $flops] > 100000} {
      return [list $flops "no end"]
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $flops "open QN at [$target getName]"]
    }
  }
}

# PHASE OF A FLOP
# A clock gate is followed through its clock input only.
proc clock_sources {net} {
  global sources_of
  set name [$net getName]
  if {[info exists sources_of($name)]} {
    return $sources_of($name)
  }
  set sources_of($name) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|DHL|DLL)} $master_name]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* $master_name] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend sources {*}[clock_sources [$input getNet]]
    }
  }
  set sources_of($name) [lsort -unique $sources]
  return $sources_of($name)
}

proc flop_phase {inst} {
  set shift [lsearch -all -inline [clock_sources [[$inst findITerm CLK] getNet]] shift_clk*]
  if {[llength $shift] != 1} {
    return -1
  }
  return [string range [lindex $shift 0] end end]
}

set chain_count [expr {$level eq "sme_partition" ? 16 : 8}]
set lengths {}
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain "scan_in\[$chain\]"] flops end
  set rule [expr {$level eq "sme_partition" ? $chain / 4 : $chain / 2}]
  set off_phase 0
  foreach flop $flops {
    if {[flop_phase $flop] != $rule} {
      incr off_phase
    }
  }
  set ok [expr {$end eq "scan_out\[$chain\]" && $off_phase == 0}]
  result chain_$chain $ok "[llength $flops] flops, phase $rule, ends at $end, $off_phase flops on another phase"
  lappend lengths [llength $flops]
  incr on_chains [llength $flops]
}
figure chain_lengths $lengths

# PHASE GROUPS
set phase_sizes [dict create 0 0 1 0 2 0 3 0]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    set phase [flop_phase $inst]
    if {$phase < 0} {
      result phase_of_flop 0 "[$inst getName] has no single shift clock"
      continue
    }
    dict incr phase_sizes $phase
  } elseif {[regexp {^DFF} $master_name]} {
    incr plain_flops
  }
}
figure scan_flops $scan_flops
figure plain_flops $plain_flops
figure phase_sizes [dict values $phase_sizes]

result chain_count [expr {[llength $lengths] == $chain_count}] "[llength $lengths] chains"
result every_flop_chained [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on chains"
set chain_spread [spread_pct $lengths]
result chain_spread [expr {$chain_spread <= 10.0}] [format "%d to %d flops, %.1f%% of the shortest, at most 10%%" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $chain_spread]
set phase_spread [spread_pct [dict values $phase_sizes]]
result phase_spread [expr {$phase_spread <= 5.0}] [format "%s flops, %.1f%% of the smallest, at most 5%%" \
  [join [dict values $phase_sizes] " / "] $phase_spread]

close $report
if {$failures > 0} {
  puts "targets: $failures failed on $level"
  exit 1
}
