# ============================================================================
# channel_wide.tcl : four partition outlines with one channel too wide
# ============================================================================

read_db $::env(CASE_INPUT)
read_lef tests/cases/channel_block.lef
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster lpm_partition]

# Four blocks in a row, 12 um apart but 20 um between the last two
set x [ord::microns_to_dbu 2.16]
set y [ord::microns_to_dbu 2.16]
foreach number {0 1 2 3} gap {12.0 12.0 20.0 0.0} {
  set inst [odb::dbInst_create $block $master case_part$number]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [$master getWidth] + [ord::microns_to_dbu $gap]}]
}

write_db $::env(CASE_OUTPUT)
