# ============================================================================
# report_place.tcl : timing, area and threshold reports after placement
# ============================================================================

# Sourced at the end of a placement stage, with parasitics estimated.
set reports $flow_dir/reports
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slack summary
# ----------------------------------------------------------------------------

set summary [open $reports/place_summary.rpt w]

proc slack_ps {paths} {
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc logic_depth {path} {
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  return [expr {$cells - 1}]
}

puts $summary [format "%-36s %9.1f ps" "setup WNS at SS" [worst_slack -max -scene ss]]
puts $summary [format "%-36s %9.1f ps" "setup TNS at SS" [total_negative_slack -max -scene ss]]
puts $summary [format "%-36s %9.1f ps" "hold WNS at FF"  [worst_slack -min -scene ff]]
puts $summary [format "%-36s %9.1f ps" "hold TNS at FF"  [total_negative_slack -min -scene ff]]
puts $summary [format "%-36s %9.1f ps" "hold WNS at SS"  [worst_slack -min -scene ss]]

# ----------------------------------------------------------------------------
# SRAM stages
# ----------------------------------------------------------------------------

# Read stages start at the SRAM clock; address stages end at its pins.
set sram_stages {
  fakeram7_128x64  "index (E4 to E5)"
  fakeram_256x128  "filter (E6 to E7)"
  fakeram7_2048x39 "leaf (E10 to E11)"
  fakeram_256x64   "scratch"
}

puts $summary ""
puts $summary [format "%-36s %12s %12s" "SRAM stage at SS" "read (ps)" "address (ps)"]
foreach {master label} $sram_stages {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {![llength $cells]} {
    continue
  }
  set read    [find_timing_paths -path_delay max -scenes ss -from $cells -sort_by_slack]
  set address [find_timing_paths -path_delay max -scenes ss -to $cells -sort_by_slack]
  puts $summary [format "%-36s %12s %12s" $label [slack_ps $read] [slack_ps $address]]
}

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

puts $summary ""
puts $summary [format "%9s %6s  %-48s %s" "slack" "depth" "start" "end"]
set worst [find_timing_paths -path_delay max -scenes ss -group_path_count 30 \
             -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $worst 0 29] {
  puts $summary [format "%9.1f %6d  %-48s %s" [get_property $path slack] [logic_depth $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Area and thresholds
# ----------------------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0]
set cells  0
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
puts $summary ""
puts $summary [format "%-36s %d" "standard cells" $cells]
puts $summary [format "%-36s %.1f um2" "standard cell area" $area]
dict for {flavour count} $counts {
  puts $summary [format "%-36s %d (%.1f %%)" "cells of flavour $flavour" $count [expr {100.0 * $count / $cells}]]
}
with_output_to_variable design_area {report_design_area}
puts $summary [string trim $design_area]
close $summary

report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  -format full_clock_expanded -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  -format full_clock_expanded -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
