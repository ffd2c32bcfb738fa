# ============================================================================
# pin_north.tcl : stitched partition with one signal pin on the north edge
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die   [$block getDieArea]

# The shape of test_mode moves to the top of the die, as it stands.
set bpin  [lindex [[$block findBTerm test_mode] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0    [$box xMin]
set x1    [$box xMax]
set dy    [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - $dy}] $x1 [$die yMax]

write_db $::env(CASE_OUTPUT)
