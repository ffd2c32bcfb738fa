# ============================================================================
# macro_overlap.tcl : stitched partition with one filter SRAM moved
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The east filter SRAM of group 0 moves onto its west twin.
set moved [$block findInst {g_group\[0\].u_group.u_filter1.u_ram}]
set fixed [$block findInst {g_group\[0\].u_group.u_filter0.u_ram}]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$fixed getBBox] xMin] + 4000}] [[$fixed getBBox] yMin]

write_db $::env(CASE_OUTPUT)
