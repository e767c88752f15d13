# SHIFT CLOCK REBALANCE
# The functional constraints hold the shift clocks low. Lift that case
# analysis while they are balanced, and set it again at the end.
set shift_ports [get_ports {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
unset_case_analysis $shift_ports

# ROUTED ARRIVALS AND LAGS
proc routed_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "eco: no $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc routed_lag {pin fabric_offset} {
  set cell [get_full_name [$pin instance]]
  if {[string match u_part* $cell]} {
    set twin [get_pins $cell/core_clk]
    set clock core_clk
  } else {
    set twin [get_pins $cell/A1]
    set clock [expr {[string match *fabric* $cell] ? "fabric_clk" : "core_clk"}]
  }
  set offset [expr {[string match *fabric* $cell] ? $fabric_offset : 0.0}]
  expr {[routed_arrival $pin shift_probe] - [routed_arrival $twin $clock] + $offset}
}

# Below its mux the fabric tree is shorter than the core tree, so the fabric
# sink makes up the difference of the two register means.
set means {}
foreach clock {fabric_clk core_clk} {
  set times [dict values [dict get [::clock_arrival::sinks $clock] SS]]
  lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set fabric_offset [expr {[lindex $means 0] - [lindex $means 1]}]

# BUFFERS ON THE ROUTED WIRES
# Give each sink that lags less than the latest more delay buffers at its pin.
# The clock tree stage balanced on placement estimates, which put each trunk
# segment some 40 ps slower than routed, and in the routed top partition 3
# lagged the column by about 100 ps while partition 0 led it by 76 ps.
set mux_shift_inputs [get_pins -of_objects [get_cells -hierarchical *clock_mux.u_select] -filter "name == B1"]
set added 0
for {set phase 0} {$phase < 4} {incr phase} {
  create_clock -name shift_probe -period 5000 [get_ports shift_clk$phase]
  set_propagated_clock [get_clocks shift_probe]
  set sinks [get_pins u_part*/shift_clk$phase]
  foreach pin $mux_shift_inputs {
    with_output_to_variable text [list report_arrival -scene SS $pin]
    if {[string match "*(shift_probe ^)*" $text]} {
      lappend sinks $pin
    }
  }

  set lag {}
  foreach pin $sinks {
    dict set lag [get_full_name $pin] [routed_lag $pin $fabric_offset]
  }
  set latest [tcl::mathfunc::max {*}[dict values $lag]]

  set trunk_y [expr {$SHIFT_TRUNK_Y + $phase * 0.27}]
  foreach pin $sinks {
    set name [get_full_name $pin]
    regsub -all {[^A-Za-z0-9]} $name _ label
    set count 0
    while {[dict get $lag $name] < $latest - $BALANCE_STEP / 2 && $count < $SHIFT_BALANCE_MAX_STAGES} {
      incr count

      # Reopen the sink net for the buffer
      [[sta::sta_to_db_pin $pin] getNet] setDoNotTouch 0
      set place {}
      if {![string match u_part* $name]} {
        set place [list -location [list [expr {$SHIFT_PAD_X + ($SHIFT_BALANCE_MAX_STAGES + $count) * 2.0}] $trunk_y]]
      }
      insert_buffer -buffer_cell $BALANCE_BUFFER -load_pins [list $pin] {*}$place \
        -buffer_name shift_rebalance_${count}_$label -net_name shift_rebalance_${count}_$label
      foreach cell [get_cells shift_rebalance_${count}_${label}*] {
        set_dont_touch $cell
        foreach buffer_pin [[sta::sta_to_db_inst $cell] getITerms] {
          if {[$buffer_pin getNet] ne "NULL" && [[$buffer_pin getNet] getSigType] eq "SIGNAL"} {
            [$buffer_pin getNet] setDoNotTouch 1
          }
        }
      }
      dict set lag $name [routed_lag $pin $fabric_offset]
    }
    incr added $count
    puts [format "eco: %s %d more buffers, lag %.1f ps" $name $count [dict get $lag $name]]
  }
  puts [format "eco: shift_clk%d lags %.1f to %.1f ps at SS on the routed wires" $phase \
    [tcl::mathfunc::min {*}[dict values $lag]] [tcl::mathfunc::max {*}[dict values $lag]]]
  delete_clock [get_clocks shift_probe]
}
puts "eco: $added shift balance buffers added"
set_case_analysis 0 $shift_ports
