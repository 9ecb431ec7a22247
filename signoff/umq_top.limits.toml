# umq_top: limits of the top level, from the specification

kind = "block"
kit  = "asap7"

# twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
# the top's share of the 2% static drop; each slice holds the other 0.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.84
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# port budgets by interface and mode
[[timing.port]]
name      = "ev_*"
modes     = ["func"]
input_ns  = [0.0, 0.336]
output_ns = [0.0, 0.336]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.378]
output_ns = [0.0, 0.378]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained run: accepted events per cycle
[[goal]]
figure = "bench_events_per_cycle"
min    = 0.9

# latency without contention, capture to result, in cycles
[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max    = 20
