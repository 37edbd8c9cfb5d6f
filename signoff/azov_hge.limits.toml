# Azov-HGE top limits

kind = "block"
kit = "asap7"

# twice the estimate of 15,000 cells at the top
cells = 30000

[timing]

# core clock, functional and BIST
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# register port clock, asynchronous to clk
[[timing.clock]]
name = "clk_reg"
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ray port
[[timing.port]]
name = "ray_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# feature port
[[timing.port]]
name = "feat_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# register port, half of the clk_reg period
[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the top's share of the 3% drop; each partition has the rest
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# every grid bank counted as active in BIST
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 1.8

# sustained throughput, samples per 1,000 cycles
[[goal]]
figure = "bench_samples_per_kcycle"
min = 700

# marcher to feature port, lone samples
[[goal]]
figure = "bench_latency_cycles"
max = 28

# March C- on all 72 macros
[[goal]]
figure = "bench_bist_cycles"
max = 6000
