# ============================================================================
# supply_open.tcl : stitched partition with one supply pin left open
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first scan flop loses its connection to VDD.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "opened [$inst getName]/VDD"
    break
  }
}

write_db $::env(CASE_OUTPUT)
