# ============================================================================
# abstract.tcl : LEF and timing views of a routed level
# ============================================================================

# ABSTRACT_CORNER is lef for the physical view, or the one corner of this
# session's timing view. With several corners loaded, every view would take
# the slow corner's clock to output.
set view $::env(ABSTRACT_CORNER)
if {$view ne "lef"} {
  set ::env(FLOW_CORNERS) $view
}

source flow/setup.tcl

# The routed stage: the fill stage of A0, or the ECO stage of B0
set stage 10_fill
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}

set abstract_dir $flow_dir/abstract
file mkdir $abstract_dir

if {$view eq "lef"} {
  read_db $flow_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
} else {
  # The cells that drive a level's pins stand outside it (the top's for the
  # partition, the chip's for the top), so the view is written without the
  # driving cells of the stand-alone constraints. The clocks are propagated
  # through the routed tree, so the view carries the level's insertion
  # delay. Scan enable stays free, so the scan pins keep their checks for
  # shift mode; test mode stays held off, or the reset port would reach
  # every reset pin through the bypass. At the top the partitions are timed
  # by their own views, which setup.tcl reads.
  set ::abstract_view 1
  set ::clock_tree_built 1
  open_stage $stage
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  read_spef $flow_dir/final/$level.spef

  write_timing_model \
    -scene        $view \
    -library_name ${level}_$view \
    -cell_name    $level \
    $abstract_dir/${level}_$view.lib
}
