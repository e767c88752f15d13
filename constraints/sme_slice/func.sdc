set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 640 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# MODE
# In functional mode the phase muxes pass core_clk and fabric_clk, scan
# shifting is off and every flop takes its D input. The tester holds the shift
# clocks low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]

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

# CLOCK CROSSINGS
# Bound each crossing by one core period and drop its hold check. The AHB
# request and acknowledge toggles pass two-flop synchronisers, and the address,
# data and read data are held until the far side has seen the toggle.
set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 640 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# Bound the reset inputs by one core period and drop their hold and removal
# checks. Both resets are asynchronous and only assert the reset
# synchronisers, which release them on their own clock.
set resets [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 640 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# PORT BUDGETS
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

# PACKET STREAM AND VERDICTS
set outside [port_reference core_clk]
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* verdict_ready}]
set stream_outputs [get_ports {s_axis_tready verdict_valid verdict_data*}]
set_input_delay {*}$outside -max 290 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 256 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# CONFIGURATION
set outside [port_reference fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$outside -max 500 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 500 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# SCAN PORTS
# Time the scan ports at a quarter of the period. With half in the partition,
# a quarter is left for the column's wires to a partition's scan pins. The
# ports carry no data in functional mode.
set outside [port_reference core_clk]
set_input_delay {*}$outside -max 160 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 160 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
