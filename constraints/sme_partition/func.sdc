set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 640 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode: the phase muxes pass core_clk and every flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shifting is off.
set_case_analysis 0 [get_ports scan_en]

# DERATES
if {![info exists ::timing_model_view]} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  # The SRAM views are typical only, so they carry twice the derate of the cells.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
} else {
  # The partition's timing views leave the 5% derates to the top, which
  # applies them to the whole partition, so only the SRAMs' extra share is
  # written into the views (0.90 / 0.95 and 1.10 / 1.05).
  set_timing_derate -early -cell_delay 0.947 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.048 [get_lib_cells */fakeram7_64x256]
}

# PORT ELECTRICAL
set_load 5 [all_outputs]
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# One partition stands at four places, so each budget holds at the far one.
# West inputs arrive after the column and three feedthroughs, and the own
# hit and response registers leave time for three feedthroughs and the column.
# A feedthrough gets what its east and west budgets leave of the period,
# 125 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set west_inputs [get_ports {rst_west_n feed_west_* pause_west* cfg_west_*}]
set west_outputs [get_ports {done_west hit_west_* rsp_west_*}]
set east_inputs [get_ports {done_east hit_east_* rsp_east_*}]
set east_outputs [get_ports {rst_east_n feed_east_* pause_east* cfg_east_*}]

# Every signal that crosses a partition edge leaves a register, whose
# clock-to-output at FF is at least 32 ps with the early derate, and the
# earliest register of a level is clocked up to 17 ps before the mean, so
# an input changes no sooner than 15 ps after the mean clock arrival.
set_input_delay {*}$outside -max 465 $west_inputs
set_input_delay {*}$outside -min 15 $west_inputs
set_output_delay {*}$outside -max 435 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
set_input_delay {*}$outside -max 60 $east_inputs
set_input_delay {*}$outside -min 15 $east_inputs
set_output_delay {*}$outside -max 30 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# SCAN PORTS
# The scan ports carry no data in functional mode. Half a period keeps their
# paths timed, since the last flop of each chain drives its scan output.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 320 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 320 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
