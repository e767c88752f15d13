set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 640 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# In functional mode the phase muxes pass core_clk, scan shifting is off and
# every flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# PORT BUDGETS
# The partition is placed four times, and each budget must hold at the far
# copy. West inputs take the latest arrival that flat timing reads at any copy,
# against that copy's mean register latency. A feedthrough gets the rest of
# the period, which also covers the derate of the partition's own run on its
# reference register at both ends.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set west_inputs [get_ports {feed_west_* pause_west*}]
set west_outputs [get_ports {done_west hit_west_*}]
set east_inputs [get_ports {done_east hit_east_*}]
set east_outputs [get_ports {rst_east_n feed_east_* pause_east*}]

# Every signal that crosses a partition edge leaves a register. A minimum of
# 25 ps is safe because flat timing at FF keeps at least 15.7 ps of hold into
# a copy whose inputs change 15 ps after the mean clock arrival.
set_input_delay {*}$outside -max 455 $west_inputs
set_input_delay {*}$outside -min 25 $west_inputs
set_output_delay {*}$outside -max 420 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
set_input_delay {*}$outside -max 45 $east_inputs
set_input_delay {*}$outside -min 25 $east_inputs
set_output_delay {*}$outside -max 15 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Reset
set_input_delay {*}$outside -max 465 [get_ports rst_west_n]
set_input_delay {*}$outside -min 25 [get_ports rst_west_n]

# The configuration buses start and end at a register in every partition, and
# copy 0's request arrives at 325 ps in flat timing. A hop output must not
# change before the 25 ps that the next copy's inputs assume, because no other
# path lies between the two registers.
set hop_inputs [get_ports {cfg_west_* rsp_east_*}]
set hop_outputs [get_ports {cfg_east_* rsp_west_*}]
set_input_delay {*}$outside -max 330 $hop_inputs
set_input_delay {*}$outside -min 25 $hop_inputs
set_output_delay {*}$outside -max 320 $hop_outputs
set_output_delay {*}$outside -min -25 $hop_outputs

# CONFIGURATION READ
# Give the read selects two cycles to the read registers. A group's word and
# field selects are registered in access step 1 from the held request, which
# stays unchanged until the read word is sampled at the end of step 3. The
# configuration node asserts that the held request stays unchanged.
set read_selects [get_cells {*u_group.word_select_q* *u_group.read_select_q*}]
set read_words [get_cells *u_group.u_read_reg.*]
set_multicycle_path -setup 2 -from $read_selects -to $read_words
set_multicycle_path -hold 1 -from $read_selects -to $read_words

# SCAN PORTS
# Time the scan ports at half a period, because the last flop of each chain
# drives its scan output. They carry no data in functional mode.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 320 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 320 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
