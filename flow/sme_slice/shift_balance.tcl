# CLOCK ARRIVALS
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "cts: no $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Below its mux the fabric tree is shorter than the core tree, so a fabric
# sink's shift clock must make up the difference of the two register means.
proc register_offset {pin corner} {
  if {![string match *fabric* [get_full_name [$pin instance]]]} {
    return 0.0
  }
  set means {}
  foreach clock {fabric_clk core_clk} {
    set times [dict values [dict get [::clock_arrival::sinks $clock] $corner]]
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  expr {[lindex $means 0] - [lindex $means 1]}
}

# Functional clock beside each shift sink
proc functional_twin {pin} {
  set cell [get_full_name [$pin instance]]
  if {[string match u_part* $cell]} {
    return [list [get_pins $cell/core_clk] core_clk]
  }
  set twin [get_pins $cell/A1]
  set clock [expr {[string match *fabric* $cell] ? "fabric_clk" : "core_clk"}]
  return [list $twin $clock]
}

# The functional constraints hold the shift clocks low. Lift that case
# analysis while they are balanced, and set it again at the end.
set shift_ports [get_ports {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
unset_case_analysis $shift_ports

# SHIFT CLOCK TRUNKS
proc buffers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[buffers_after [$out getNet]]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set phase 0} {$phase < 4} {incr phase} {
  set trunk_y [expr {$SHIFT_TRUNK_Y + $phase * 0.27}]
  set port_net [[$block findBTerm shift_clk$phase] getNet]
  set strung [buffers_after $port_net]
  if {[llength $strung]} {
    remove_buffers {*}$strung
  }
  set loads [list]
  for {set part 3} {$part >= 0} {incr part -1} {
    set pin [get_pins u_part$part/shift_clk$phase]
    set box [[[$block findInst u_part$part] findITerm shift_clk$phase] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend loads $pin
    insert_buffer -buffer_cell $SHIFT_TRUNK_BUFFER -load_pins $loads -location [list $x $trunk_y] \
      -buffer_name shift_trunk_${phase}_$part -net_name shift_trunk_${phase}_$part
    set loads [get_pins shift_trunk_${phase}_${part}*/A]
  }
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports shift_clk$phase]]] {
    if {[get_full_name $pin] ni [lmap load $loads { get_full_name $load }] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  insert_buffer -buffer_cell $SHIFT_TRUNK_BUFFER -load_pins $loads -location [list $SHIFT_TRUNK_ROOT_X $trunk_y] \
    -buffer_name shift_trunk_${phase}_root -net_name shift_trunk_${phase}_root
}
# Keep the trunks out of repair, which would resize them and take the balance
# buffers off again, because the functional constraints do not time these nets.
foreach cell [get_cells shift_trunk_*] {
  set_dont_touch $cell
}
detailed_placement

# Split the trunk segments longer than the repair wire limit before the lags
# are measured. In the signoff-02 layouts repair split them after the balance,
# which made every partition's shift clock about 130 ps earlier.
repair_design

# LAG BALANCE
# Give each shift clock sink (a partition pin or a column phase mux) delay
# buffers until it lags the functional clock at the same place by as much as
# the latest sink does, so that shift mode keeps the functional tree's balance.
# Buffered by repair as plain nets, the far partition's shift clock arrived
# some 780 ps after the column's.
estimate_parasitics -placement
set mux_shift_inputs [get_pins -of_objects [get_cells -hierarchical *clock_mux.u_select] -filter "name == B1"]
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
    lassign [functional_twin $pin] twin clock
    dict set lag [get_full_name $pin] [expr {[clock_arrival $pin shift_probe SS] - [clock_arrival $twin $clock SS] \
      + [register_offset $pin SS]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $lag]]

  set stages 0
  set trunk_y [expr {$SHIFT_TRUNK_Y + $phase * 0.27}]
  foreach pin $sinks {
    set name [get_full_name $pin]
    lassign [functional_twin $pin] twin clock
    regsub -all {[^A-Za-z0-9]} $name _ label
    set count 0
    while {[dict get $lag $name] < $latest - $BALANCE_STEP / 2 && $count < $SHIFT_BALANCE_MAX_STAGES} {
      incr count
      # Place the column's buffers in the south channel, clear of the stream
      # logic around the phase muxes.
      set place {}
      if {![string match u_part* $name]} {
        set place [list -location [list [expr {$SHIFT_PAD_X + $count * 2.0}] $trunk_y]]
      }
      insert_buffer -buffer_cell $BALANCE_BUFFER -load_pins [list $pin] {*}$place \
        -buffer_name shift_balance_${count}_$label -net_name shift_balance_${count}_$label
      foreach cell [get_cells shift_balance_${count}_${label}*] {
        set_dont_touch $cell
      }
      estimate_parasitics -placement
      dict set lag $name [expr {[clock_arrival $pin shift_probe SS] - [clock_arrival $twin $clock SS] \
        + [register_offset $pin SS]}]
    }
    incr stages $count
    puts [format "cts: %s %d buffers, lag %.1f ps" $name $count [dict get $lag $name]]
  }
  set fast {}
  foreach pin $sinks {
    lassign [functional_twin $pin] twin clock
    lappend fast [expr {[clock_arrival $pin shift_probe FF] - [clock_arrival $twin $clock FF] \
      + [register_offset $pin FF]}]
  }
  puts [format "cts: shift_clk%d, %d sinks, %d balance buffers, lag behind the functional clock %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
    $phase [llength $sinks] $stages [tcl::mathfunc::min {*}[dict values $lag]] [tcl::mathfunc::max {*}[dict values $lag]] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  delete_clock [get_clocks shift_probe]
}

# Balanced nets kept out of repair
set kept 0
for {set phase 0} {$phase < 4} {incr phase} {
  set port_net [[$block findBTerm shift_clk$phase] getNet]
  $port_net setDoNotTouch 1
  foreach name [buffers_after $port_net] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
        incr kept
      }
    }
  }
}
puts "cts: $kept shift clock nets kept out of repair"
set_case_analysis 0 $shift_ports
