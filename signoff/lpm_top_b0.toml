# ============================================================================
# lpm_top_b0.toml : sign-off configuration of the top, B0
# ============================================================================

include = "signoff/lpm_top.limits.toml"
design  = "design.json"

# A test case points the run at other layouts with -D, such as a copy of
# the A0 top.
[vars]
top_a0       = "build/flow/lpm_top"
top_b0       = "build/flow/lpm_top_b0"
partition_b0 = "build/flow/lpm_partition_b0"

# B0 changes no logic, so the A0 synthesized netlist stays the reference.
[files]
synth = "$top_a0/synth/lpm_top.v"
def   = "$top_b0/11_eco.def"
gds   = "$top_b0/final/lpm_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The B0 margins are read over each mode's A0 constraints.
[[mode]]
name = "func"
sdc  = ["constraints/lpm_top_func.sdc", "constraints/lpm_top_b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpm_top_shift.sdc", "constraints/lpm_top_b0.sdc"]

# ----------------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------------

# Placement is kept whole, since it also holds the partitions and SRAMs
# where they are: the ECO locks every A0 cell that it does not resize.
[frozen]
start  = "$top_a0/10_fill.def"
keep   = ["logic", "ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 top: the tree, macros, pins and outline stay, and only buffers and sizes may change"

# At most 3% of the A0 cells may be added, resized or moved. A cell that is
# both resized and moved counts twice here.
[[goal]]
figure = "eco_share"
value  = "(cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max    = 0.03

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The specification gives the scan ports a budget in shift mode only. In
# functional mode they carry nothing and keep a tenth of the period outside.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.094]
output_ns = [0.0, 0.094]

# ----------------------------------------------------------------------------
# Hardened partition and SRAMs
# ----------------------------------------------------------------------------

# Views and layout of the B0 partition.
[[macro]]
name = "lpm_partition"
lef  = "$partition_b0/abstract/lpm_partition.lef"
gds  = "$partition_b0/final/lpm_partition.gds"
lib  = { slow = "$partition_b0/abstract/lpm_partition_ss.lib", typical = "$partition_b0/abstract/lpm_partition_tt.lib", fast = "$partition_b0/abstract/lpm_partition_ff.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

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
reason = "scan flops, the muxes before reset flops and the top's chains 16 to 19 are added in layout; the RTL ties their scan outputs low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the bypass muxes hand each reset port to the flops of its clock, and shift holds them released"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_regs.ack", "u_regs.core_ready", "u_regs.irq"]
reason = "APB request and acknowledge handshake, core ready and interrupt flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata", "u_regs.ack_rdata", "u_regs.ack_error"]
reason = "request and answer words, held while the request or acknowledge that selects them is high"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "the registers are 32-bit words, and the byte address's bits 1 and 0 are ignored (interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["upd_data[50]", "upd_data[51]", "upd_data[52]", "upd_data[53]", "upd_data[54]", "upd_data[55]"]
reason = "bits 55 to 50 of an update beat belong to no field of any command (interface, section 5.2)"
