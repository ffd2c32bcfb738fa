# ============================================================================
# lpm_partition.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/lpm_partition.limits.toml"
design  = "designs/lpm_partition.json"

[files]
synth = "build/flow/lpm_partition/synth/lpm_partition.v"
def   = "build/flow/lpm_partition/10_fill.def"
gds   = "build/flow/lpm_partition/final/lpm_partition.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lpm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpm_partition_shift.sdc"]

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
