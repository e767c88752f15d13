kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.64

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.256]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.256]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_gbps"
min = 100.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_gbps_max_frame"
min = 100.0

[[goal]]
figure = "die_area_um2"
min = 201000.0
max = 210000.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
