# lpm_partition: limits from the specification (revision A0)

kind = "block"
kit  = "asap7"

# planned size: twice the estimate of 22,000 cells
cells = 44000

[limits]
# the 3% static drop is shared with the top level
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.100

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.005, 0.028]

[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_256x128 = 4.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: near square, 52% starting utilization (168.5 um)
[[goal]]
figure = "die_area_um2"
max    = 28400.0
