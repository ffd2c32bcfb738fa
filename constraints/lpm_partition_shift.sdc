# ============================================================================
# lpm_partition_shift.sdc : partition constraints, scan shift mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates open and the reset synchronizer bypassed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_max_transition 100 [current_design]
set_max_transition -clock_path 75 [get_clocks clk]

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

set inputs_clocked  [get_ports {bc_* scan_in*}]
set outputs_clocked [get_ports {gr_* scan_out*}]

# Views for the top are written without drivers, since the top's own cells
# drive the partition's pins.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan and functional ports
# ----------------------------------------------------------------------------

# Shift runs at 100 MHz with half the period outside at each end. The
# inputs' minimum delay is that of functional mode, since the same top
# flops and scan ports launch them.
set inputs_min_delay 15
set_input_delay  {*}$outside -max 5000 $inputs_clocked
set_input_delay  {*}$outside -min $inputs_min_delay $inputs_clocked
set_output_delay {*}$outside -max 5000 $outputs_clocked
set_output_delay {*}$outside -min 0    $outputs_clocked

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# In test mode the reset port drives the flops' reset pins through the
# bypass mux. It stays asynchronous to the shift clock, so it is bounded to
# one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous reset input: no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
