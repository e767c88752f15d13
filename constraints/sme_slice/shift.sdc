set_units -time ps -capacitance fF

# CLOCKS
for {set phase 0} {$phase < 4} {incr phase} {
  set rise [expr {$phase * 1250}]
  create_clock -name shift_clk$phase -period 5000 -waveform [list $rise [expr {$rise + 2500}]] \
    [get_ports shift_clk$phase]
  set_clock_uncertainty -setup 30 [get_clocks shift_clk$phase]
  set_clock_uncertainty -hold 8 [get_clocks shift_clk$phase]
}

# MODE
# In shift mode the phase muxes pass the shift clocks, the SRAMs are held off
# and every scan flop takes SI. The tester holds the functional clocks low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk fabric_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Double the derate on the SRAMs, whose views are typical only.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT ELECTRICAL
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ASYNCHRONOUS RESETS
# Bound the resets as in functional mode and drop their hold and removal
# checks. The tester holds both inactive while the chains shift, and they only
# assert the reset synchronisers, which are on no chain.
set resets [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 640 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN PORTS
# Chains 0 to 7 are the top's own, on shift_clk(j / 2). Chain 8 + 16k + j is
# chain j of partition k, on shift_clk(j / 4).
source /opt/signoff/sdc.tcl

# Flat timing passes in the reference registers of this level's own run. A
# mean over the whole slice would include the partitions' registers, which
# the shift trunks clock some 160 ps earlier.
proc port_reference {clock} {
  if {[info exists ::top_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::top_reference($clock)]]
  }
  at_mean_arrival $clock
}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain < 8} {
    set phase [expr {$chain / 2}]
  } else {
    set phase [expr {(($chain - 8) % 16) / 4}]
  }
  set outside [port_reference shift_clk$phase]
  set_input_delay {*}$outside -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# FUNCTIONAL PORTS
# Time the functional ports against shift_clk0 with 500 ps. That leaves the
# 1.25 ns between two phases for a path from a port into a phase 1 flop or
# from a phase 3 flop to a port. The ports carry no data while the chains shift.
set outside [port_reference shift_clk0]
set quiet {test_mode scan_en core_clk fabric_clk core_rst_n fabric_rst_n shift_clk* scan_in* scan_out*}
proc functional_ports {ports quiet} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set match 0
    foreach pattern $quiet {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      lappend kept $port
    }
  }
  return $kept
}
set functional_inputs [functional_ports [all_inputs] $quiet]
set functional_outputs [functional_ports [all_outputs] $quiet]
set_input_delay {*}$outside -max 500 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 500 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
