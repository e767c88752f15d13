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
set_case_analysis 0 [get_ports {core_clk}]

# DERATES
if {![info exists ::timing_model_view]} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  # Double the derate on the SRAMs, whose views are typical only.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
} else {
  # Write only the SRAMs' extra share into the timing views (0.90 / 0.95 and
  # 1.10 / 1.05). The top applies the 5% derates to the whole partition.
  set_timing_derate -early -cell_delay 0.947 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.048 [get_lib_cells */fakeram7_64x256]
}

# PORT ELECTRICAL
set_load 5 [all_outputs]
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# SCAN PORTS
# Chain j shifts on shift_clk(j / 4)
source /opt/signoff/sdc.tcl
for {set chain 0} {$chain < 16} {incr chain} {
  set outside [at_mean_arrival shift_clk[expr {$chain / 4}]]
  set_input_delay {*}$outside -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# FUNCTIONAL PORTS
# Time the functional ports against shift_clk0 with 500 ps. That leaves the
# 1.25 ns between two phases for a path from a port into a phase 1 flop or
# from a phase 3 flop to a port. The ports carry no data while the chains shift.
set outside [at_mean_arrival shift_clk0]
set quiet {test_mode scan_en core_clk shift_clk* scan_in* scan_out*}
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
# Every input leaves a register at least 15 ps after the mean clock arrival,
# as in functional mode.
set_input_delay {*}$outside -min 15 $functional_inputs
set_output_delay {*}$outside -max 500 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
