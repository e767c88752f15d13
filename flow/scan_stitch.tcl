set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK PHASE OF A FLOP
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_phase {net} {
  global phase_of_net
  if {[info exists phase_of_net($net)]} {
    return $phase_of_net($net)
  }
  set phase -1
  foreach bterm [$net getBTerms] {
    if {[regexp {^shift_clk(\d)$} [$bterm getName] -> number]} {
      set phase $number
    }
  }
  set driver [driver_of $net]
  if {$phase < 0 && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set phase [net_phase [[$inst findITerm CLK] getNet]]
    } elseif {[string match AO22* $master] && [string match *clock_mux.u_select [$inst getName]]} {
      set phase [net_phase [[$inst findITerm B1] getNet]]
    } elseif {[string match BUF* $master]} {
      set phase [net_phase [[$inst findITerm A] getNet]]
    }
  }
  set phase_of_net($net) $phase
  return $phase
}

# FUNCTIONAL CLOCK OF A FLOP
proc net_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [net_port [[[$driver getInst] findITerm A] getNet]]
  }
  return ""
}

proc net_domain {net} {
  global domain_of_net
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  set domain ""
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set domain [net_domain [[$inst findITerm CLK] getNet]]
    } elseif {[string match AO22* $master] && [string match *clock_mux.u_select [$inst getName]]} {
      set domain [net_port [[$inst findITerm A1] getNet]]
    } elseif {[string match BUF* $master]} {
      set domain [net_domain [[$inst findITerm A] getNet]]
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

proc is_fabric {inst} {
  expr {[net_domain [[$inst findITerm CLK] getNet]] eq "fabric_clk"}
}

# CHAIN ENDS
# End every chain on core_clk flops, because the scan ports are timed against
# core_clk in functional mode. A fabric_clk flop at an end would put a port
# path under the crossing bound between the clocks.
proc core_ends {flops} {
  set core {}
  foreach flop $flops {
    if {![is_fabric $flop]} {
      lappend core $flop
    }
  }
  if {[llength $core] < 2} {
    error "scan: a chain holds fewer than two core_clk flops"
  }
  set first [lindex $core 0]
  set last [lindex $core end]
  set middle {}
  foreach flop $flops {
    if {$flop ne $first && $flop ne $last} {
      lappend middle $flop
    }
  }
  concat [list $first] $middle [list $last]
}

# FLOPS BY PHASE
set by_phase {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set phase [net_phase [[$inst findITerm CLK] getNet]]
  if {$phase < 0} {
    error "scan: [$inst getName] has no clock from a phase mux"
  }
  lassign [$inst getLocation] x y
  dict lappend by_phase $phase [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ORDER BY LOCATION
proc snake {flops band descending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$descending ? -$row : $row}] [expr {$descending ? -$along : $along}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc order_chain {flops band} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [snake [lrange $by_x 0 $half-1] $band 0]
  set down [snake [lrange $by_x $half end] $band 1]
  concat $up $down
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# NETS
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low through a buffer from a tie cell. Remove
# that buffer, and the tie cell once it has no load.
proc free_output {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|TIE)} $master]} {
    error "scan: [$net getName] is driven by $master [$inst getName]"
  }
  set inputs {}
  if {[string match BUF* $master]} {
    set inputs [[$inst findITerm A] getNet]
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      set tie [[lindex [$input getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input
      }
    }
  }
}

proc stitch {chain flops in_port out_port} {
  global block db SCAN_OUT_BUFFER
  [[lindex $flops 0] findITerm SI] connect [port_net $in_port]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous [lindex $flops $index-1]
    [[lindex $flops $index] findITerm SI] connect [output_net $previous QN]
  }
  set last [lindex $flops end]
  set out_net [port_net $out_port]
  free_output $out_net
  set buffer [odb::dbInst_create $block [$db findMaster $SCAN_OUT_BUFFER] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [output_net $last QN]
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

# STITCH
# SDFH has only QN, so the data is inverted at every second flop of a chain.
set phases [lsort -integer [dict keys $by_phase]]
if {$phases ne {0 1 2 3}} {
  error "scan: flops found on phases $phases"
}
set report [open $build_dir/4_place.chains.rpt w]
set listing [open $build_dir/scan_chains.txt w]
set lengths {}
foreach phase $phases {
  set stripes [split_even [lsort -real -index 1 [dict get $by_phase $phase]] $SCAN_CHAINS_PER_PHASE]
  set stripe_index 0
  foreach stripe $stripes {
    set chain [expr {$phase * $SCAN_CHAINS_PER_PHASE + $stripe_index}]
    set flops [core_ends [order_chain $stripe $SCAN_BAND]]
    stitch $chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend lengths [llength $flops]
    puts $report [format "chain %2d  phase %d  flops %6d  first %s  last %s" $chain $phase \
      [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts $listing "chain $chain phase $phase length [llength $flops]"
    foreach flop $flops {
      puts $listing "  [$flop getName]"
    }
    incr stripe_index
  }
}
set fabric_flops 0
dict for {phase flops} $by_phase {
  foreach flop $flops {
    if {[is_fabric [lindex $flop 0]]} {
      incr fabric_flops
    }
  }
}
puts $report "fabric_clk flops $fabric_flops, none at a chain's end"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts $report [format "chains %d  shortest %d  longest %d  spread %.1f%%" [llength $lengths] $shortest $longest $spread]
close $report
close $listing
puts [format "scan: %d chains, %d to %d flops, spread %.1f%%" [llength $lengths] $shortest $longest $spread]
