# ============================================================================
# eco_share_heavy.tcl : B0 partition with 4% of its cells resized
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

# Cells off the clock tree take the low-threshold twin of their master,
# which has the same footprint, until 4% of the standard cells differ.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    incr cells
  }
}

set clocked [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clocked [[$iterm getInst] getName] 1
    }
  }
}

set target  [expr {int(ceil(0.04 * $cells))}]
set resized 0
foreach inst [$block getInsts] {
  if {$resized >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[dict exists $clocked [$inst getName]] || ![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L twin]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER)} $name]} {
    continue
  }
  set low [$db findMaster $twin]
  if {$low ne "NULL" && [$inst swapMaster $low]} {
    incr resized
  }
}
puts "resized $resized of $cells cells"

write_def $::env(CASE_OUTPUT)
