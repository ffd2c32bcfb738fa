# ============================================================================
# slvt_heavy.tcl : stitched partition with every cell on SLVT
# ============================================================================

read_db $::env(CASE_INPUT)
set db [ord::get_db]

# Each RVT and LVT cell that has an SLVT twin of the same footprint takes it.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(CASE_OUTPUT)
