# ============================================================================
# chain_cut.tcl : stitched partition with one scan chain cut
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first element on scan_in[2] loses its scan input.
set net [[$block findBTerm {scan_in[2]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    puts "cut [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    break
  }
}

write_db $::env(CASE_OUTPUT)
