# ============================================================================
# final.tcl : extraction, final reports, netlist and parasitics
# ============================================================================

source flow/setup.tcl
open_clocked_stage 10_fill

set final_dir $flow_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps and fillers have no signal pins and stay out of the netlist.
set physical {TAPCELL_ASAP7_75t_R}
foreach flavour {R L SL} {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $final_dir/$level.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, which serves every corner. The
# database is not written again here: extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
# Read once for each corner, so that every corner's report has them.
foreach corner $corners {
  read_spef -corner $corner $final_dir/$level.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_stage final
source flow/report_stage.tcl
