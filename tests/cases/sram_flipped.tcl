# ============================================================================
# sram_flipped.tcl : stitched partition with one filter SRAM unmirrored
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The west filter SRAM of group 1 turns its pins away from the channel.
set inst [$block findInst {g_group\[1\].u_group.u_filter0.u_ram}]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM

write_db $::env(CASE_OUTPUT)
