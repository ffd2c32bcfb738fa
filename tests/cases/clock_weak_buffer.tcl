# ============================================================================
# clock_weak_buffer.tcl : stitched partition with flops behind a small buffer
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

# 48 flops that take the clock straight from the port move behind a BUFx2
# that stands among them, which the clock slew limit does not allow.
set clock_net [[$block findBTerm clk] getNet]
set leaf_net  [odb::dbNet_create $block case_clock_leaf]
set flops     {}
foreach iterm [$clock_net getITerms] {
  if {[llength $flops] == 48} {
    break
  }
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $leaf_net
    lappend flops $inst
  }
}

set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] case_clock_buffer]
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $leaf_net
$buffer setLocation {*}[[lindex $flops 0] getLocation]
$buffer setPlacementStatus PLACED
global_connect

write_db $::env(CASE_OUTPUT)
