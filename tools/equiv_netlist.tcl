# ============================================================================
# equiv_netlist.tcl : netlist of a stage, and its copy for eqcheck
# ============================================================================

# EQUIV_DB is the stage's database, EQUIV_NETLIST the netlist written from
# it, and EQUIV_COPY the copy that eqcheck reads, without the ports in
# EQUIV_REMOVE. Cells without function stay out of both.
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Taps, decaps and fillers have no signal pin.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# The RTL ties the scan outputs low, and the chains drive them only here.
foreach bterm [$block getBTerms] {
  foreach pattern $::env(EQUIV_REMOVE) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_COPY)
