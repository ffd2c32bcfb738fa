# ============================================================================
# lpm_top_shift.sdc : top constraints, scan shift mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 100 MHz and stay asynchronous to each other.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  5  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]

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
# Ports of the core clock
# ----------------------------------------------------------------------------

# Half the shift period outside at each end. Chains 0 to 18 run on clk.
set core_inputs  [get_ports {lk_* upd_valid upd_data*}]
set core_outputs [get_ports {rs_* upd_ready}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Ports of the APB clock
# ----------------------------------------------------------------------------

# Half the shift period outside at each end. Chain 19 runs on pclk.
set apb_inputs  [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata* scan_in[19]}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr apb_irq scan_out[19]}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The chains keep to one clock each; what still crosses is functional logic
# behind the scan inputs, bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# As above, towards pclk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In test mode each reset port drives the reset pins of its clock's flops
# through the bypass mux. It stays asynchronous to the shift clocks, so it
# is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous reset input: no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# As rst_n, for the pclk flops.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Asynchronous reset input: no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]
