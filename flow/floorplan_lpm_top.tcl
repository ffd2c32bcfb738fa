# ============================================================================
# floorplan_lpm_top.tcl : top outline, partitions, SRAMs, pins and taps
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design lpm_top
setup_timing

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four partitions in a row along the north edge, 12 um plain channels
# between them and a plain margin at each end. The die is twice as wide as
# it is high; the band below the partitions holds the top's own logic.
set partition     [$db findMaster lpm_partition]
set part_width    [ord::dbu_to_microns [$partition getWidth]]
set part_height   [ord::dbu_to_microns [$partition getHeight]]
set part_channel  12.0
set part_margin   8.1
set margin        2.16

set row_width [expr {4 * $part_width + 3 * $part_channel + 2 * $part_margin}]
set core_x0   $margin
set core_x1   [expr {$margin + ceil($row_width / 0.054) * 0.054}]
set die_x1    [expr {$core_x1 + $margin}]
set die_y1    [expr {ceil($die_x1 / 2 / 0.27) * 0.27}]
set core_y0   $margin
set core_y1   [expr {$die_y1 - $margin}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set middle [expr {$die_x1 / 2}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Pins down, flush with the north core edge, in the order of their groups.
# The x origin is a multiple of the M5 pitch (0.048 um), so the partition's
# pins stand on the top's M5 tracks; its width and the channel are too.
set part_y [expr {$core_y1 - $part_height}]
set part_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - 4 * $part_width - 3 * $part_channel) / 2}]
set part_x0 [expr {round($part_x0 / 0.048) * 0.048}]
for {set part 0} {$part < 4} {incr part} {
  set x [expr {$part_x0 + $part * ($part_width + $part_channel)}]
  place_macro -macro_name u_part$part -location [list $x $part_y] -orientation R0
}

# ----------------------------------------------------------------------------
# Leaf and scratch SRAMs
# ----------------------------------------------------------------------------

# The four leaf banks stand in two mirrored pairs, flush with the south
# core edge, either side of a central gap that holds the lookup port, the
# update input and the APB bridge. In each pair the pins face a shared
# channel; the read data pins are the lowest, next to the result port.
set leaf_width    20.33
set leaf_channel  20.088
set central_gap   40.068
set pair_width    [expr {2 * $leaf_width + $leaf_channel}]

set pair_x [list \
  [expr {$middle - $central_gap / 2 - $pair_width}] \
  [expr {$middle + $central_gap / 2}]]

for {set pair 0} {$pair < 2} {incr pair} {
  set left  [expr {round([lindex $pair_x $pair] / 0.054) * 0.054}]
  set right [expr {$left + $leaf_width + $leaf_channel}]
  place_macro -macro_name "u_leaf.g_bank\[[expr {2 * $pair}]\].u_sram.u_ram" \
    -location [list $left $core_y0] -orientation MY
  place_macro -macro_name "u_leaf.g_bank\[[expr {2 * $pair + 1}]\].u_sram.u_ram" \
    -location [list $right $core_y0] -orientation R0
}

# The scratch SRAMs of the setup unit stack east of the second pair, pins
# facing west towards the setup logic between them and the leaf banks.
set scratch_x [expr {round(([lindex $pair_x 1] + $pair_width + 40.0) / 0.054) * 0.054}]
set scratch_y $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  place_macro -macro_name [$inst getName] -location [list $scratch_x $scratch_y] -orientation R0
  set scratch_y [expr {$scratch_y + 42.0 + 1.92}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Lookup and result ports at the centre of the south edge, clock in the
# middle; reset, test and the top's own scan pins to the west of them. The
# scan pins of the chains through a partition sit on the south edge below
# that partition's scan pins. Update stream, APB and its clock and reset
# enter from the north edge through the central channel, on M5 and M7.
# The clock pin stands on the M5 track nearest the middle.
set clock_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.096] -pin_size {0.024 0.192}

set_io_pin_constraint -pin_names [get_ports lk_*] \
  -region bottom:[expr {$middle - 24}]-[expr {$middle - 1}]
set_io_pin_constraint -pin_names [get_ports rs_*] \
  -region bottom:[expr {$middle + 1}]-[expr {$middle + 24}]
set top_scan {}
for {set chain 16} {$chain < 20} {incr chain} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [concat [get_ports {rst_n scan_en test_mode}] [get_ports $top_scan]] \
  -region bottom:[expr {$middle - 60}]-[expr {$middle - 26}]

for {set part 0} {$part < 4} {incr part} {
  set box    [[$block findInst u_part$part] getBBox]
  set centre [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
  set pins {}
  for {set chain [expr {4 * $part}]} {$chain < 4 * $part + 4} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -pin_names [get_ports $pins] \
    -region bottom:[expr {$centre - 5}]-[expr {$centre + 5}]
}

set channel_left  [ord::dbu_to_microns [[[$block findInst u_part1] getBBox] xMax]]
set channel_right [ord::dbu_to_microns [[[$block findInst u_part2] getBBox] xMin]]
set_io_pin_constraint -pin_names [get_ports {upd_* apb_* pclk presetn}] \
  -region top:[expr {$channel_left + 0.5}]-[expr {$channel_right - 0.5}]

place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The channels between the partitions and the margins at the ends of
# their row carry wires only, so the rows beside the partitions go before
# the taps go in. Two islands of rows stay in the central channel for its
# repeaters (below).
set island_rows   14
set row_height    0.27
set channel_floor [ord::microns_to_dbu [expr {$part_y - 2.16}]]
set islands {}
foreach share {0.33 0.67} {
  set bottom [expr {$part_y + $share * $part_height - $island_rows * $row_height / 2}]
  set bottom [expr {$core_y0 + round(($bottom - $core_y0) / $row_height) * $row_height}]
  lappend islands [list $bottom [expr {$bottom + $island_rows * $row_height}]]
}

proc in_island {box} {
  global islands channel_left channel_right
  foreach island $islands {
    lassign $island bottom top
    if {[$box yMin] >= [ord::microns_to_dbu $bottom] - 1 && [$box yMax] <= [ord::microns_to_dbu $top] + 1 &&
        [$box xMin] >= [ord::microns_to_dbu $channel_left] && [$box xMax] <= [ord::microns_to_dbu $channel_right]} {
      return 1
    }
  }
  return 0
}

cut_rows -halo_width_x 2.16 -halo_width_y 2.16
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_floor && ![in_island $box]} {
    odb::dbRow_destroy $row
  }
}

tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_R \
  -endcap_master   TAPCELL_ASAP7_75t_R \
  -halo_width_x    2.16 \
  -halo_width_y    2.16

# ----------------------------------------------------------------------------
# Channel repeaters
# ----------------------------------------------------------------------------

# The update, APB, pclk and presetn wires run 170 um down the central
# channel between their north pins and the logic at its mouth. Unbuffered,
# they read 280 to 295 ps of transition at SS against the 100 ps limit, and
# still 225 to 255 ps when held to M7, so each gets a repeater in each
# island and no stretch is longer than about 60 um. The islands hold these
# repeaters only: they stand fixed, fillers take the rest of the islands'
# rows, and the repairs leave the repeaters and their nets alone. The
# specification keeps the channels plain; these islands are the one
# exception, since no layer carries the wires far enough alone.
set data_repeater  [$db findMaster BUFx4f_ASAP7_75t_R]
set clock_repeater [$db findMaster BUFx6f_ASAP7_75t_L]
set site_width     [ord::microns_to_dbu 0.054]

# Free places in each island's rows, west to east and south to north, with
# a gap of the given number of sites beside each.
proc island_places {bottom top width {gap 1}} {
  global site_width
  set space [expr {$gap * $site_width}]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[in_island $box]} {
      lappend taken [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set places {}
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[in_island $box] && [$box yMin] >= [ord::microns_to_dbu $bottom] - 1 &&
        [$box yMax] <= [ord::microns_to_dbu $top] + 1} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row y x0 x1 orient
    set x [expr {$x0 + $space}]
    while {$x + $width + $space <= $x1} {
      set clear 1
      foreach cell $taken {
        lassign $cell cx0 cx1 cy
        if {$cy == $y && $x < $cx1 + $space && $x + $width > $cx0 - $space} {
          set clear 0
          set x [expr {$cx1 + $space}]
          break
        }
      }
      if {$clear} {
        lappend places [list $x $y $orient]
        set x [expr {$x + $width + $space}]
      }
    }
  }
  return $places
}

# Each net is cut twice: the port's side runs to the upper island, the
# logic's side to the lower one.
set channel_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^(upd_|apb_|pclk$|presetn$)} [$port getName]]} {
    lappend channel_ports [list [[$port getBBox] xMin] $port]
  }
}
set channel_ports [lmap entry [lsort -integer -index 0 $channel_ports] {lindex $entry 1}]

set width [expr {max([$data_repeater getWidth], [$clock_repeater getWidth])}]
lassign [lindex $islands 0] low_bottom low_top
lassign [lindex $islands 1] high_bottom high_top
set low_places  [island_places $low_bottom $low_top $width]
set high_places [island_places $high_bottom $high_top $width]
if {[llength $low_places] < [llength $channel_ports] || [llength $high_places] < [llength $channel_ports]} {
  error "the channel islands hold [llength $low_places] and [llength $high_places] repeaters, not [llength $channel_ports]"
}

set count 0
foreach port $channel_ports {
  set master [expr {[$port getName] eq "pclk" ? $clock_repeater : $data_repeater}]
  set net    [$port getNet]
  set high   [odb::dbInst_create $block $master "channel_repeater_${count}_high"]
  set low    [odb::dbInst_create $block $master "channel_repeater_${count}_low"]
  set port_net   [odb::dbNet_create $block "channel_${count}_port"]
  set middle_net [odb::dbNet_create $block "channel_${count}_middle"]
  if {[$net getSigType] eq "CLOCK"} {
    $port_net setSigType CLOCK
    $middle_net setSigType CLOCK
  }
  $port disconnect
  $port connect $port_net
  if {[$port getIoType] eq "INPUT"} {
    [$high findITerm A] connect $port_net
    [$high findITerm Y] connect $middle_net
    [$low  findITerm A] connect $middle_net
    [$low  findITerm Y] connect $net
  } else {
    [$low  findITerm A] connect $net
    [$low  findITerm Y] connect $middle_net
    [$high findITerm A] connect $middle_net
    [$high findITerm Y] connect $port_net
  }
  foreach {inst places} [list $high [lindex $high_places $count] $low [lindex $low_places $count]] {
    lassign $places x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  $port_net setDoNotTouch 1
  $middle_net setDoNotTouch 1
  incr count
}

# Fixed fillers take every free site of the islands, so placement and the
# repairs find no room there. A placement blockage would do the same, but
# the repeaters under it would count as cells outside the rows.
set filler [$db findMaster FILLERxp5_ASAP7_75t_R]
set fillers 0
foreach island $islands {
  lassign $island bottom top
  foreach place [island_places $bottom $top [$filler getWidth] 0] {
    lassign $place x y orient
    set inst [odb::dbInst_create $block $filler "channel_filler_$fillers"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr fillers
  }
}
puts "channel: $count nets with two repeaters each, $fillers fillers"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $flow_dir/reports/floorplan.rpt w]
puts $report [format "die          %.2f x %.2f um" $die_x1 $die_y1]
puts $report [format "core         %.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-36s %-16s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $report

save_stage 1_floorplan
