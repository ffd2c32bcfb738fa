# ============================================================================
# chain_skip.tcl : stitched partition whose chain 1 skips its first flop
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first element of chain 1 takes the chain on SI, or a reset flop on B1
# of its scan mux; the second hangs on the first one's output.
proc scan_input {iterm} {
  set pin  [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  return [expr {($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]) ||
                ($pin eq "B1" && [string match scan_mux_* [$inst getName]])}]
}

proc element_output {inst} {
  if {[string match scan_mux_* [$inst getName]]} {
    set flop [[ord::get_db_block] findInst [[odb::dbStringProperty_find $inst scan_flop] getValue]]
    return [[$flop findITerm QN] getNet]
  }
  return [[$inst findITerm QN] getNet]
}

set chain_net [[$block findBTerm {scan_in[1]}] getNet]
set first ""
foreach iterm [$chain_net getITerms] {
  if {[scan_input $iterm]} {
    set first [$iterm getInst]
  }
}

# The second element now takes scan_in[1] straight from the port.
foreach iterm [[element_output $first] getITerms] {
  if {[$iterm isInputSignal] && [scan_input $iterm]} {
    puts "skip [$first getName], [[$iterm getInst] getName] takes scan_in\[1\]"
    $iterm disconnect
    $iterm connect $chain_net
    break
  }
}

write_db $::env(CASE_OUTPUT)
