# lpm_top: limits from the specification (revision A0)

kind = "block"
kit  = "asap7"

# planned size of the top's own logic: twice the estimate of 18,000 cells
cells = 36000

[limits]
# the 3% static drop is shared with the partitions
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

[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.005, 0.028]

# lookup port: 65% of the core period at each end
[[timing.port]]
name      = "lk_*"
modes     = ["func"]
input_ns  = [0.0, 0.613]

[[timing.port]]
name      = "rs_*"
modes     = ["func"]
output_ns = [0.0, 0.613]

# update stream
[[timing.port]]
name      = "upd_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

# APB: half the pclk period
[[timing.port]]
name      = "apb_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift at 100 MHz: half the period at each end
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# board side of every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeram7_2048x39 = 6.0
macro_mw.fakeram_256x64   = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# sustained lookup rate of the workload run: 63 lookups in 64 cycles
[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 984.0

# outline at RTL freeze: 2:1, four partitions in a row with 12 um channels
[[goal]]
figure = "die_area_um2"
max    = 267000.0
