# umq_slice: limits of the slice partition, from the specification

kind = "block"
kit  = "asap7"

# twice the planned 26,000 cells of a slice
cells = 52000

[limits]
# the slice's share of the 2% static drop; the top holds the other 1.5%
ir_drop_pct = 0.5

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram_256x128 = 1.5

# clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.84
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# outline fixed at RTL freeze by 54% utilization: die 195.21 x 223.83 um
[[goal]]
figure = "die_area_um2"
max    = 43694
