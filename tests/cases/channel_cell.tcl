# ============================================================================
# channel_cell.tcl : partition row with a buffer in a channel
# ============================================================================

read_db $::env(CASE_INPUT)
read_lef tests/cases/channel_block.lef
set db     [ord::get_db]
set block  [ord::get_db_block]
set master [$db findMaster lpm_partition]
set die    [$block getDieArea]
set core   [$block getCoreArea]

# The core grows north and east by a band that holds the row, so that the
# partition's own cells stay clear of the channels and margins.
set margin  [ord::microns_to_dbu 5.0]
set channel [ord::microns_to_dbu 10.0]
set width   [$master getWidth]
set row_y   [expr {[$core yMax] + [ord::microns_to_dbu 4.32]}]
set core_x1 [expr {max([$core xMax], [$core xMin] + 2 * $margin + 4 * $width + 3 * $channel)}]
set core_y1 [expr {$row_y + [$master getHeight]}]
set edge    [expr {[$die xMax] - [$core xMax]}]
$block setDieArea  [odb::Rect die_box 0 0 [expr {$core_x1 + $edge}] [expr {$core_y1 + $edge}]]
$block setCoreArea [odb::Rect core_box [$core xMin] [$core yMin] $core_x1 $core_y1]

# Four partitions 10 um apart, 5 um in from the core edges
set x [expr {[$core xMin] + $margin}]
foreach number {0 1 2 3} {
  set inst [odb::dbInst_create $block $master case_part$number]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $channel}]
}

# One buffer midway down the channel between the middle two
set west   [[$block findInst case_part1] getBBox]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] case_channel_buffer]
$buffer setLocation [expr {[$west xMax] + $channel / 2}] [expr {$row_y + [$master getHeight] / 2}]
$buffer setPlacementStatus PLACED
global_connect

write_db $::env(CASE_OUTPUT)
