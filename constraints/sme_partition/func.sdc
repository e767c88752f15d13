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
# West inputs take the latest arrival that flat timing reads at any copy,
# against that copy's mean register latency. A feedthrough gets the rest of
# the period, which must also cover the derate that the partition's own run
# puts on its reference register at both ends.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set west_inputs [get_ports {feed_west_* pause_west*}]
set west_outputs [get_ports {done_west hit_west_*}]
set east_inputs [get_ports {done_east hit_east_*}]
set east_outputs [get_ports {rst_east_n feed_east_* pause_east*}]

# Every signal that crosses a partition edge leaves a register. Flat timing
# at FF keeps at least 15.7 ps of hold on every path into a copy with inputs
# that change 15 ps after the mean clock arrival, so 25 ps stays inside it.
set_input_delay {*}$outside -max 455 $west_inputs
set_input_delay {*}$outside -min 25 $west_inputs
set_output_delay {*}$outside -max 420 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
set_input_delay {*}$outside -max 45 $east_inputs
set_input_delay {*}$outside -min 25 $east_inputs
set_output_delay {*}$outside -max 15 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# The reset keeps the budget of the first pass.
set_input_delay {*}$outside -max 465 [get_ports rst_west_n]
set_input_delay {*}$outside -min 25 [get_ports rst_west_n]

# The configuration buses leave and end at a register in every partition.
# Copy 0's request arrives at 325 ps flat. A hop output may not change before
# the 25 ps that the next copy's inputs assume, since no other path lies
# between the two registers.
set hop_inputs [get_ports {cfg_west_* rsp_east_*}]
set hop_outputs [get_ports {cfg_east_* rsp_west_*}]
set_input_delay {*}$outside -max 330 $hop_inputs
set_input_delay {*}$outside -min 25 $hop_inputs
set_output_delay {*}$outside -max 320 $hop_outputs
set_output_delay {*}$outside -min -25 $hop_outputs

# CONFIGURATION READ
# A group's word and field selects come from the held request, which stays
# unchanged from access step 1 to step 3, and they are registered in step 1.
# The read word is sampled at the end of step 3, so these paths have two
# cycles. The configuration node asserts that the held request stays unchanged.
set read_selects [get_cells {*u_group.word_select_q* *u_group.read_select_q*}]
set read_words [get_cells *u_group.u_read_reg.*]
set_multicycle_path -setup 2 -from $read_selects -to $read_words
set_multicycle_path -hold 1 -from $read_selects -to $read_words

# SCAN PORTS
# The scan ports carry no data in functional mode. Half a period keeps their
# paths timed, since the last flop of each chain drives its scan output.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 320 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 320 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
