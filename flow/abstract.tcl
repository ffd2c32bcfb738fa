# ============================================================================
# abstract.tcl : partition LEF and timing views
# ============================================================================

# ABSTRACT_CORNER is lef for the physical view, or the one corner of this
# session's timing view. With several corners loaded, every view would take
# the slow corner's clock to output.
set view $::env(ABSTRACT_CORNER)
if {$view ne "lef"} {
  set ::env(FLOW_CORNERS) $view
}

source flow/setup.tcl

set abstract_dir $flow_dir/abstract
file mkdir $abstract_dir

read_db $flow_dir/6_place.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/lpm_partition.lef
} else {
  # The top's drivers sit on the other side of the pins, so the view is
  # written without the driving cells of the stand-alone constraints.
  set ::abstract_view 1
  setup_timing
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement

  write_timing_model \
    -scene        $view \
    -library_name lpm_partition_$view \
    -cell_name    lpm_partition \
    $abstract_dir/lpm_partition_$view.lib
}
