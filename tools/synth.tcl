# ============================================================================
# synth.tcl : gatesyn script for both levels
# ============================================================================

# Settings come from the environment, set by tools/tools.mk:
#   SYNTH_TOP      top module
#   SYNTH_FILES    RTL files, in compile order
#   SYNTH_SDC      constraints of the functional mode
#   SYNTH_BOXES    hardened blocks kept as instances (may be empty)
#   SYNTH_LIBS     Liberty of those blocks (may be empty)
#   SYNTH_OUT      result folder
#   SYNTH_THREADS  thread count

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS corner of three threshold flavours. RVT comes first because the first
# library sets the units. SRAMs and hardened blocks come last.
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeram7_128x64 fakeram_256x128 fakeram7_2048x39 fakeram_256x64} {
  read_liberty $nldm/$sram.lib
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# The tiniest cells crowd the pins of M1 and M2. DFFHQx4 and DFFLQx4 drive Q
# and have no scan twin, so the scan swap could not replace them. Scan flops
# come in only through the scan swap; clock gates only through the gate
# wrapper, since clock gating is not inferred.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  SDF*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set boxes {}
foreach box $::env(SYNTH_BOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $::env(SYNTH_FILES)

# Registers keep their names and polarity, and none is merged away, so the
# netlist pairs register by register with the RTL in the sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                  > $out_dir/results.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
report_checks -path_count 20    > $out_dir/paths.rpt
write_netlist -flat $out_dir/$top.v
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/counts.rpt
