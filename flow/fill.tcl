# ============================================================================
# fill.tcl : filler cells in every gap of the rows
# ============================================================================

source flow/setup.tcl
open_stage 9_route

# Plain fillers only: the decap cells carry M1 shapes of their own, which
# can break spacing to the wires already routed over the gaps. Each gap
# takes the threshold flavour of its neighbours, so all three are offered.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 10_fill
