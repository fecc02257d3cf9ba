kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dac_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 38

# Outline at RTL freeze: 52% starting utilization, 1.6:1 core, die 2,480.64 x 1,561.14 um
[[goal]]
figure = "die_area_um2"
max = 3872700
