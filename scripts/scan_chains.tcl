set level $::env(LEVEL)
read_db $::env(BUILD_DIR)/8_final.odb
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

proc is_flop {master} {
  regexp {^(SDFH|DFF|DHL|DLL)} $master
}

# SCAN LOADS OF A NET
proc scan_loads {start} {
  set found {}
  set queue [list [list $start 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block [list $inst $pin] $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + ($kind in {INV CKINV})}]]
        }
      }
    }
  }
  return $found
}

# PORTS BEHIND A CLOCK NET
# Follow every input of a combinational driver but only CLK of a clock gate.
# The mux select and the functional clock then show up beside the shift clock,
# and the caller filters them out.
proc clock_ports {net} {
  global clock_memo
  set key [$net getName]
  if {[info exists clock_memo($key)]} {
    return $clock_memo($key)
  }
  set clock_memo($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_flop [$master getName]] || [$master isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* [$master getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend ports {*}[clock_ports [$input getNet]]
    }
  }
  set clock_memo($key) [lsort -unique $ports]
}

proc shift_clock {net what} {
  set clocks [lsearch -all -inline -glob [clock_ports $net] shift_clk*]
  if {[llength $clocks] != 1} {
    error "chains: $what is clocked by [llength $clocks] shift clocks ($clocks)"
  }
  lindex $clocks 0
}

# PARTITION CHAINS
set partition_chains {}
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
  set source [open $::env(PARTITION_CHAINS)]
  set current ""
  while {[gets $source line] >= 0} {
    set fields [split [string trim $line]]
    switch [lindex $fields 0] {
      level {
        set partition_master [lindex $fields 1]
        set partition_flops [lindex $fields 5]
      }
      chain {
        set current [lindex $fields 3]
        dict set partition_chains $current out [lindex $fields 5]
        dict set partition_chains $current clock [lindex $fields 7]
        set flops_of($current) {}
      }
      flop {
        lappend flops_of($current) [list [lindex $fields 3] [lindex $fields 2]]
      }
      end {
        dict set partition_chains $current end [lindex $fields 1]
      }
    }
  }
  close $source
  foreach pin [array names flops_of] {
    dict set partition_chains $pin flops $flops_of($pin)
  }
}

# TRACE ONE CHAIN
# Each element is a flop name and the inversions on the wire into its SI pin.
proc trace_chain {in_port} {
  global block partition_chains
  set net [[$block findBTerm $in_port] getNet]
  set elements {}
  set clocks {}
  set carried 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set where [expr {[llength $elements] > 0 ? [lindex $elements end 0] : $in_port}]
      error "chains: after $where the chain has [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind target inversions
    incr inversions $carried
    set carried 0
    switch $kind {
      port {
        return [list $elements $inversions $target [lsort -unique $clocks]]
      }
      flop {
        set name [plain [$target getName]]
        lappend elements [list $name $inversions]
        lappend clocks [shift_clock [[$target findITerm CLK] getNet] $name]
        set net [[$target findITerm QN] getNet]
      }
      block {
        lassign $target inst pin
        set instance [plain [$inst getName]]
        if {![dict exists $partition_chains $pin]} {
          error "chains: $instance/$pin starts no chain of the partition's chain file"
        }
        set inner [dict get $partition_chains $pin]
        set first 1
        foreach flop [dict get $inner flops] {
          lassign $flop name wire
          if {$first} {
            incr wire $inversions
            set first 0
          }
          lappend elements [list $instance/$name $wire]
        }
        set inner_clock [dict get $inner clock]
        lappend clocks [shift_clock [[$inst findITerm $inner_clock] getNet] $instance/$inner_clock]
        set carried [dict get $inner end]
        set net [[$inst findITerm [dict get $inner out]] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "chains: the chain from $in_port stops at an unconnected output"
    }
  }
}

# ALL CHAINS
set in_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend in_ports [list $index [$bterm getName]]
  }
}
set in_ports [lsort -integer -index 0 $in_ports]

set on_chains {}
set chains {}
foreach entry $in_ports {
  lassign $entry index in_port
  lassign [trace_chain $in_port] elements end_inversions out_port clocks
  if {[llength $clocks] != 1} {
    error "chains: chain $index mixes the shift clocks $clocks"
  }
  set clock [lindex $clocks 0]
  regexp {^shift_clk(\d)$} $clock -> phase
  set inversions [expr {[llength $elements] + $end_inversions}]
  foreach element $elements {
    set name [lindex $element 0]
    if {[dict exists $on_chains $name]} {
      error "chains: $name is on two chains"
    }
    dict set on_chains $name $index
    incr inversions [lindex $element 1]
  }
  lappend chains [list $index $in_port $out_port $clock $phase $elements $end_inversions [expr {$inversions % 2}]]
}

# EVERY SCAN FLOP ON A CHAIN
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    if {![dict exists $on_chains [plain [$inst getName]]]} {
      error "chains: [plain [$inst getName]] is on no chain"
    }
  } elseif {[info exists partition_master] && [$master getName] eq $partition_master} {
    incr scan_flops $partition_flops
  }
}
if {$scan_flops != [dict size $on_chains]} {
  error "chains: $scan_flops scan flops, [dict size $on_chains] on chains"
}

# CHAIN FILE
set temporary $::env(CHAIN_FILE).part
set listing [open $temporary w]
puts $listing "level $level chains [llength $chains] scan_flops $scan_flops"
set lengths {}
foreach chain $chains {
  lassign $chain index in_port out_port clock phase elements end_inversions inverted
  puts $listing "chain $index in $in_port out $out_port clock $clock phase $phase length [llength $elements] inverted $inverted"
  set position 0
  foreach element $elements {
    incr position
    puts $listing "flop $position [lindex $element 1] [lindex $element 0]"
  }
  puts $listing "end $end_inversions"
  lappend lengths [llength $elements]
}
close $listing
file rename -force $temporary $::env(CHAIN_FILE)
puts "chains: $level, [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops, $scan_flops scan flops, written to $::env(CHAIN_FILE)"
