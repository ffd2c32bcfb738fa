# ============================================================================
# lpm_partition_b0.toml : sign-off configuration of the partition, B0
# ============================================================================

include = "signoff/lpm_partition.limits.toml"
design  = "designs/lpm_partition.json"

# A test case points the run at another layout with -D layout=FILE.
[vars]
layout = "build/flow/lpm_partition_b0/11_eco.def"

# B0 changes no logic, so the A0 synthesized netlist stays the reference.
[files]
synth = "build/flow/lpm_partition/synth/lpm_partition.v"
def   = "$layout"
gds   = "build/flow/lpm_partition_b0/final/lpm_partition.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The B0 margins are read over each mode's A0 constraints.
[[mode]]
name = "func"
sdc  = ["constraints/lpm_partition_func.sdc", "constraints/lpm_partition_b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpm_partition_shift.sdc", "constraints/lpm_partition_b0.sdc"]

# ----------------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/lpm_partition/10_fill.def"
keep   = ["logic", "ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 partition: the tree, macros, pins and outline stay, and only buffers and sizes may change"

# At most 3% of the A0 cells may be added, resized or moved. A cell that is
# both resized and moved counts twice here.
[[goal]]
figure = "eco_share"
value  = "(cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max    = 0.03

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The broadcast inputs and group results come from and go to flops in the
# top, which keeps 45% of the core period outside the partition. The
# inputs' minimum delay is the top's earliest launch, derived from flat
# timing in the partition interface, section 4.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.015, 0.424]
output_ns = [0.0, 0.424]

# scan shift at 100 MHz: half the period at each end, and the functional
# minimum input delay
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.015, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The partition is tested where it stands, in the top's bench, which also
# needs the top's SRAM models.
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the muxes before reset flops and the chains are added in layout; the RTL ties the scan outputs low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the partition's synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the bypass mux hands the reset port to every flop, and shift holds it released"
