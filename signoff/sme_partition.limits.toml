kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
min = 40000.0
max = 41800.0
