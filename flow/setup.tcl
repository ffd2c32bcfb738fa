# ============================================================================
# setup.tcl : libraries, corners, parasitics and layers
# ============================================================================

set level    $::env(FLOW_LEVEL)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM

file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Physical libraries
# ----------------------------------------------------------------------------

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

set srams {fakeram7_128x64 fakeram_256x128 fakeram7_2048x39 fakeram_256x64}
foreach sram $srams {
  lappend lef_files $platform/lef/$sram.lef
}

if {$level eq "lpm_top"} {
  lappend lef_files $::env(FLOW_ABSTRACT)/lpm_partition.lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is timed and repaired at SS (0.63 V, 100 C), hold at FF (0.77 V,
# 0 C). A partition's timing views are written one corner a session, TT
# included.
# The SRAM models have one typical view, which serves every corner.
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set corners $::env(FLOW_CORNERS)
} else {
  set corners {ss ff}
}
define_corners {*}$corners

foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach sram $srams {
    read_liberty -corner $corner $nldm/$sram.lib
  }
  if {$level eq "lpm_top"} {
    read_liberty -corner $corner $::env(FLOW_ABSTRACT)/lpm_partition_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# As in synthesis. Scan flops come in through the scan swap only, and the
# repair must not hand a flop to a cell without a scan twin.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  ICG*
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

if {$level eq "lpm_top"} {
  set top_layer M7
} else {
  set top_layer M6
}
set signal_layers M2-$top_layer
set clock_layers  M4-$top_layer

# ----------------------------------------------------------------------------
# Options of the layout tool
# ----------------------------------------------------------------------------

# Options that only the team's layout tool takes stand in the tool layer,
# one list for each step; without that file every list is empty.
array set layout_options {
  cts        {}
  net_layers {}
  hold       {}
}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------

# Open the saved database of a stage and bring timing up for it.
proc open_stage {stage} {
  global flow_dir signal_layers clock_layers
  read_db $flow_dir/$stage.odb
  setup_timing
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Open a stage behind the clock tree. The constraints are read with the tree
# in place, so the port budgets count from the registers' mean arrival, and
# the test controls stay free (see free_test_controls).
proc open_clocked_stage {stage} {
  set ::clock_tree_built 1
  open_stage $stage
  set_propagated_clock [all_clocks]
  free_test_controls
}

# Scan enable and test mode stay free in the flow. Shift paths then keep
# their hold checks, and the repairs see the slew on both nets, which
# reach every scan flop, clock gate and reset bypass; under case analysis
# the timer gives a constant net no slew, while sign-off checks it.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Constraints, parasitics and cells kept out, once the design is linked.
proc setup_timing {} {
  global platform dont_use_cells
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# Write the database and a DEF copy that other tools can read.
proc save_stage {stage} {
  global flow_dir
  write_db  $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}
