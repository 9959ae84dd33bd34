kind = "block"
kit = "asap7"
cells = 60000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "fab*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_gbps"
min = 102.4

[[goal]]
figure = "bench_gbps_read"
min = 102.4

[[goal]]
figure = "bench_gbps_write"
min = 102.4

[[goal]]
figure = "die_area_um2"
max = 303989
