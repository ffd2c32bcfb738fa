# ============================================================================
# hold_heavy.tcl : stitched partition with hold buffers over an eighth of it
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
  }
}

# Buffers named the way hold repair names its cells hang on a data net
# until they take 12 % of the cell area.
set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
set data   [[[$block findBTerm {bc_key[0]}] getNet] getName]
set added  0.0
set count  0
while {$added < 0.12 * ($cell_area + $added)} {
  set inst [odb::dbInst_create $block $buffer hold[expr {90000 + $count}]]
  set net  [odb::dbNet_create $block case_hold_net_$count]
  [$inst findITerm A] connect [$block findNet $data]
  [$inst findITerm Y] connect $net
  set added [expr {$added + [area $buffer]}]
  incr count
}
puts "added $count hold buffers, [format %.1f $added] um2"

write_db $::env(CASE_OUTPUT)
