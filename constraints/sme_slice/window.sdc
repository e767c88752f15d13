set_units -time ps -capacitance fF

# CLOCKS
# Clock the one active phase at the stagger interval, so that each cycle of
# the power run carries one window's switching.
set phase $::phase
create_clock -name shift_clk$phase -period 1250 [get_ports shift_clk$phase]
set_clock_uncertainty -setup 30 [get_clocks shift_clk$phase]
set_clock_uncertainty -hold 8 [get_clocks shift_clk$phase]

# MODE
# In shift mode the phase muxes pass the shift clocks, the SRAMs are held off
# and every scan flop takes SI. The tester holds the functional clocks low,
# and the other phases wait with their clocks low during this window.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk fabric_clk}]
foreach other {0 1 2 3} {
  if {$other != $phase} {
    set_case_analysis 0 [get_ports shift_clk$other]
  }
}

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
