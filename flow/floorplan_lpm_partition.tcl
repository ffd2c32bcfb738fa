# ============================================================================
# floorplan_lpm_partition.tcl : partition outline, SRAMs, pins and taps
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design lpm_partition
setup_timing

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is sized for 52% utilization of cells and SRAMs. Flops are counted
# at the size of their scan twins (SDFH is 1.35 um wide against 1.08 um),
# since the scan swap follows right after the floorplan.
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } elseif {[string match DFF?QN* [$master getName]]} {
    set cell_area [expr {$cell_area + ($width + 0.27) * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

set utilization 0.52
set grid        2.16
set side [expr {sqrt(($macro_area + $cell_area) / $utilization)}]
set side [expr {ceil($side / $grid) * $grid}]

# The margin keeps the core on the SRAMs' M4 pin tracks (0.048 um) and on
# the rows (0.27 um) at once.
set margin $grid
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $side}]
set core_y1 [expr {$margin + $side}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# One column per group, filters in a mirrored pair along the north edge and
# the three index SRAMs below them. Every SRAM pin faces the channel in the
# middle of its column, where the group's read logic sits. The columns take
# the whole core width: the backs of neighbouring SRAMs touch, so all the
# free width goes into the three channels, and the outer SRAMs lie flush
# with the west core edge and within a few sites of the east one. The
# columns abut exactly, since SRAM obstructions that stand a few nanometres
# apart break the metal spacing rules.
set sram_width     16.72
set filter_height  84.0
set index_height   21.6
set stack_gap      1.92
set channel        [expr {floor(($side - 6 * $sram_width) / 3 / 0.054) * 0.054}]
set column_width   [expr {2 * $sram_width + $channel}]

set column_x [list \
  $core_x0 \
  [expr {$core_x0 + $column_width}] \
  [expr {$core_x0 + 2 * $column_width}]]

set filter_y  [expr {$core_y1 - $filter_height}]
set index_y   [expr {$filter_y - $stack_gap - $index_height}]
set index2_y  [expr {$index_y - $stack_gap - $index_height}]

proc sram_of {group name} {
  set inst [[ord::get_db_block] findInst "g_group\[$group\].u_group.$name.u_ram"]
  if {$inst eq "NULL"} {
    error "no SRAM $name in group $group"
  }
  return [$inst getName]
}

for {set group 0} {$group < 3} {incr group} {
  set left  [lindex $column_x $group]
  set right [expr {$left + $sram_width + $channel}]

  # filter memories 0 and 1, slot bit 9
  place_macro -macro_name [sram_of $group u_filter0] \
    -location [list $left $filter_y] -orientation MY
  place_macro -macro_name [sram_of $group u_filter1] \
    -location [list $right $filter_y] -orientation R0

  # index tables 0 to 2
  place_macro -macro_name [sram_of $group "g_index\[0\].u_index"] \
    -location [list $left $index_y] -orientation MY
  place_macro -macro_name [sram_of $group "g_index\[1\].u_index"] \
    -location [list $right $index_y] -orientation R0
  place_macro -macro_name [sram_of $group "g_index\[2\].u_index"] \
    -location [list $left $index2_y] -orientation MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin is on the south edge, on M5. The broadcast inputs take the
# west half and the group results the east half, with the clock, reset and
# test pins in the middle.
set die_width $die_x1
set middle    [expr {$die_width / 2}]

# The clock pin stands on the M5 track nearest the middle.
set clock_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.096] -pin_size {0.024 0.192}

set_io_pin_constraint -pin_names [get_ports bc_*] \
  -region bottom:[expr {0.04 * $die_width}]-[expr {$middle - 6}]
set_io_pin_constraint -pin_names [get_ports gr_*] \
  -region bottom:[expr {$middle + 6}]-[expr {0.96 * $die_width}]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_* test_mode}] \
  -region bottom:[expr {$middle - 6}]-[expr {$middle + 6}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The halo keeps rows 2.16 um off the SRAMs for pin access. It is wider than
# the halo of the SRAM power grids, so the last rail beside an SRAM still
# gets its vias up to the straps.
tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_R \
  -endcap_master   TAPCELL_ASAP7_75t_R \
  -halo_width_x    2.16 \
  -halo_width_y    2.16

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core_area [expr {$side * $side}]
set report [open $flow_dir/reports/floorplan.rpt w]
puts $report [format "die          %.2f x %.2f um" $die_x1 $die_y1]
puts $report [format "core         %.2f x %.2f um" $side $side]
puts $report [format "macro area   %.1f um2" $macro_area]
puts $report [format "cell area    %.1f um2 (flops at scan size)" $cell_area]
puts $report [format "utilization  %.1f %%" [expr {100 * ($macro_area + $cell_area) / $core_area}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-44s %-16s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $report

save_stage 1_floorplan
