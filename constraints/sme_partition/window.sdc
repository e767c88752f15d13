set_units -time ps -capacitance fF

# CLOCKS
# One phase shifts alone, clocked at the stagger interval, so that every
# cycle of the power run carries exactly one window's switching.
set phase $::phase
create_clock -name shift_clk$phase -period 1250 [get_ports shift_clk$phase]
set_clock_uncertainty -setup 30 [get_clocks shift_clk$phase]
set_clock_uncertainty -hold 8 [get_clocks shift_clk$phase]

# MODE
# Shift mode: the phase muxes pass the shift clocks and the SRAMs are held off.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds the functional clock low.
set_case_analysis 0 [get_ports core_clk]
foreach other {0 1 2 3} {
  if {$other != $phase} {
    # The other phases wait with their clocks low during this window.
    set_case_analysis 0 [get_ports shift_clk$other]
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# PORT ELECTRICAL
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
