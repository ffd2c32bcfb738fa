# ============================================================================
# report_stage.tcl : timing, clock, area and threshold reports of a stage
# ============================================================================

# Sourced at the end of a stage, with parasitics estimated or extracted;
# report_stage names the stage in the file names.
set reports $flow_dir/reports
set block   [ord::get_db_block]
set prefix  $reports/$report_stage

# ----------------------------------------------------------------------------
# Slack summary
# ----------------------------------------------------------------------------

set summary [open ${prefix}_summary.rpt w]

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
# Clock tree
# ----------------------------------------------------------------------------

# Once the tree is built: the registers' mean insertion delay at each
# corner, the spread of their arrivals, and the worst slew on any pin of a
# clock net (register, SRAM, gate and tree buffer pins alike).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  puts $summary ""
  foreach scene {ss ff} {
    puts $summary [format "%-36s %9.1f ps" "mean clk insertion at [string toupper $scene]" \
      [mean_clock_arrival clk $scene]]
  }
  set setup_skew -
  set hold_skew  -
  with_output_to_variable skew_text {report_clock_skew -scenes ss -digits 1}
  regexp {([-0-9.]+) setup skew} $skew_text -> setup_skew
  with_output_to_variable skew_text {report_clock_skew -hold -scenes ff -digits 1}
  regexp {([-0-9.]+) hold skew} $skew_text -> hold_skew
  puts $summary [format "%-36s %9s ps" "clk setup skew at SS" $setup_skew]
  puts $summary [format "%-36s %9s ps" "clk hold skew at FF" $hold_skew]

  set worst_slew 0.0
  set worst_pin  ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin  [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [$iterm getName]
      }
    }
  }
  puts $summary [format "%-36s %9.1f ps  %s" "worst clock pin slew" $worst_slew $worst_pin]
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

# Fillers and taps are left out of the cell count and area; hold buffers
# are those that hold repair named.
set counts    [dict create R 0 L 0 SL 0]
set cells     0
set area      0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
puts $summary ""
puts $summary [format "%-36s %d" "standard cells" $cells]
puts $summary [format "%-36s %.1f um2" "standard cell area" $area]
puts $summary [format "%-36s %.1f um2 (%.1f %%)" "hold buffer area" $hold_area [expr {100.0 * $hold_area / $area}]]
dict for {flavour count} $counts {
  puts $summary [format "%-36s %d (%.1f %%)" "cells of flavour $flavour" $count [expr {100.0 * $count / $cells}]]
}
with_output_to_variable design_area {report_design_area}
puts $summary [string trim $design_area]
close $summary

report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  -format full_clock_expanded -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  -format full_clock_expanded -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
