# Azov-HGE partition limits

kind = "block"
kit = "asap7"

# twice the estimate of 26,000 cells
cells = 52000

[timing]

# core clock, functional and BIST
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# the partition's share of the 3% drop; the top has the rest
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# every bank counted as active in BIST
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.2
