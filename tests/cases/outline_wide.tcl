# ============================================================================
# outline_wide.tcl : stitched partition with its die a fifth wider
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] \
  [expr {[$die xMax] + [$die dx] / 5}] [$die yMax]]

write_db $::env(CASE_OUTPUT)
