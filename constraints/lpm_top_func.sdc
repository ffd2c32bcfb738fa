# ============================================================================
# lpm_top_func.sdc : top constraints, functional mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 943   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  5  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan and test off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan and test off.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_max_transition 100 [current_design]
set_max_transition -clock_path 75 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The top's own views are written without drivers, since the chip's cells
# drive the top's pins.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Lookup and result ports (clk)
# ----------------------------------------------------------------------------

# The ingress pipeline keeps 65% of the period on each side.
set_input_delay  {*}$core_outside -max 613 [get_ports lk_*]
set_input_delay  {*}$core_outside -min 0   [get_ports lk_*]
set_output_delay {*}$core_outside -max 613 [get_ports rs_*]
set_output_delay {*}$core_outside -min 0   [get_ports rs_*]

# ----------------------------------------------------------------------------
# Update stream (clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 425 [get_ports {upd_valid upd_data*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {upd_valid upd_data*}]
set_output_delay {*}$core_outside -max 425 [get_ports upd_ready]
set_output_delay {*}$core_outside -min 0   [get_ports upd_ready]

# ----------------------------------------------------------------------------
# APB (pclk)
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr apb_irq}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan enable is low in this mode, so the scan ports carry nothing; they
# keep their checks with a tenth of each clock's period outside. Chains 0
# to 18 run on clk and chain 19 on pclk.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 94   $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 94   $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 1000 [get_ports {scan_in[19]}]
set_input_delay  {*}$apb_outside  -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside  -max 1000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside  -min 0    [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The APB bridge and the core registers meet over a request/acknowledge
# handshake with two-flop synchronizers; the data beside it is held while
# the handshake runs. Each crossing is bounded to one core period, so the
# data settles before the synchronized flag can select it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# As above, for the acknowledge, read data, ready and interrupt towards pclk.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through the
# synchronizer of its own clock. With test mode off, the bypass mux behind
# the synchronizer passes only the synchronized reset, so the port reaches
# just the synchronizer's reset pins. That path is bounded to one period of
# its clock and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset.*]
# Asynchronous reset input: no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# See rst_n above; presetn belongs to pclk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_cells u_apb_reset.*]
# Asynchronous reset input: no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]
