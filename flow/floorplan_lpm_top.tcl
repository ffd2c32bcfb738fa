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

# Pins down, in the order of their groups, below a strip of four rows along
# the north core edge that holds the port buffers of the update and APB
# wires, two rows clear of the partitions.
# The x origin is a multiple of the M5 pitch (0.048 um), so the partition's
# pins stand on the top's M5 tracks; its width and the channel are too.
set row_height  0.27
set strip_rows  4
set strip_gap   2
set part_y [expr {$core_y1 - ($strip_rows + $strip_gap) * $row_height - $part_height}]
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
# that partition's scan pins.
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

# The update, APB, pclk and presetn pins stand on the north edge over the
# two middle partitions, either side of the central channel, each above
# its wire down to the band. They are sorted by name, half on each side.
set channel_left  [ord::dbu_to_microns [[[$block findInst u_part1] getBBox] xMax]]
set channel_right [ord::dbu_to_microns [[[$block findInst u_part2] getBBox] xMin]]
set wire_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^(upd_|apb_|pclk$|presetn$)} [$port getName]]} {
    lappend wire_ports [$port getName]
  }
}
set wire_ports [lsort -dictionary $wire_ports]
set pin_pitch  0.864
set pin_y      [expr {$die_y1 - 0.096}]
set west_count [expr {([llength $wire_ports] + 1) / 2}]
for {set index 0} {$index < [llength $wire_ports]} {incr index} {
  if {$index < $west_count} {
    set x [expr {$channel_left - 1.0 - ($west_count - 1 - $index) * $pin_pitch}]
  } else {
    set x [expr {$channel_right + 1.0 + ($index - $west_count) * $pin_pitch}]
  }
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name [lindex $wire_ports $index] -layer M5 -location [list $x $pin_y] \
    -pin_size {0.024 0.192}
}

place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The channels and the margins at the ends of the partition row carry
# wires only, so the rows beside the partitions go before the taps go in.
# The strip keeps its rows over the span of the update and APB pins only.
set dbu         [$block getDbUnitsPerMicron]
set row_floor   [ord::microns_to_dbu [expr {$part_y - 2.16}]]
set strip_floor [ord::microns_to_dbu [expr {$core_y1 - $strip_rows * $row_height - 0.001}]]
set pin_xs {}
foreach name $wire_ports {
  lappend pin_xs [[[$block findBTerm $name] getBBox] xMin]
}
set site_width [ord::microns_to_dbu 0.054]
set core_left  [ord::microns_to_dbu $core_x0]
set zone_x0 [expr {$core_left + (([tcl::mathfunc::min {*}$pin_xs] - 2 * $dbu - $core_left) / $site_width) * $site_width}]
set zone_x1 [expr {$core_left + (([tcl::mathfunc::max {*}$pin_xs] + 2 * $dbu - $core_left) / $site_width + 1) * $site_width}]

set strip_rows_kept {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_floor} {
    lappend strip_rows_kept [list [$row getName] [$row getSite] [$box yMin] [$row getOrient]]
  }
}
cut_rows -halo_width_x 2.16 -halo_width_y 2.16
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $row_floor} {
    odb::dbRow_destroy $row
  }
}
foreach row $strip_rows_kept {
  lassign $row name site y orient
  odb::dbRow_create $block $name $site $zone_x0 $y $orient HORIZONTAL \
    [expr {($zone_x1 - $zone_x0) / $site_width}] $site_width
}

# The rows are cut already, and the tap step would cut them again by its
# halo, strip rows included: it gets a smaller one upright.
tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_R \
  -endcap_master   TAPCELL_ASAP7_75t_R \
  -halo_width_x    2.16 \
  -halo_width_y    0.27

# ----------------------------------------------------------------------------
# Update and APB wires
# ----------------------------------------------------------------------------

# Each update and APB wire runs about 180 um on M7 over a middle partition,
# from a buffer in the strip below its pin to one in the band's top rows.
# At 0.16 um the wire has a fifth of the narrow one's resistance, so it
# needs no repeater between its ends, which a plain channel could not hold.
# The buffers and the wire are fixed and the repairs leave them alone.
# The rule gives the width alone, since the technology's spacing table
# already asks 0.072 um beside a wide wire, and a rule's spacing made the
# global router take the wires off M7 into the channel.
create_ndr -name wide_m7 -width {M7 0.16}
set wide_rule [$block findNonDefaultRule wide_m7]

# An extraction that takes the wide wire at the layer's minimum width, as
# the sign-off command's does, read up to 75.8 ps at SS at the far end of a
# data wire driven by an RVT BUFx12f, against the 75 ps that these wires
# keep in A0. The wire's own RC sets most of that, so the strongest buffer,
# on SLVT, drives each data wire: 68.9 ps at most on that reading. pclk's
# wire belongs to its clock tree and keeps the tree's LVT root buffer,
# whose far end reads 53.1 ps there.
set data_driver  [$db findMaster BUFx24_ASAP7_75t_SL]
set data_end     [$db findMaster BUFx6f_ASAP7_75t_R]
set clock_driver [$db findMaster BUFx12f_ASAP7_75t_L]
set clock_end    [$db findMaster BUFx6f_ASAP7_75t_L]

# Rows that take the buffers, as segments {y x0 x1 orient}, and the spans
# already taken in each.
proc row_segments {low high} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMin] < $high} {
      lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  return [lsort -integer -decreasing -index 0 $segments]
}

proc taken_spans {segments} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach segment $segments {
      if {[$box yMin] == [lindex $segment 0]} {
        dict lappend taken [lindex $segment 0] [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

# The free place nearest to a centre x, one site clear of every other cell.
proc free_place {segments takenVar centre width} {
  upvar $takenVar taken
  global site_width core_left
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set x [expr {$centre - $width / 2 + $sign * $step * $site_width}]
      set x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
      foreach segment $segments {
        lassign $segment y x0 x1 orient
        if {$x < $x0 + $site_width || $x + $width > $x1 - $site_width} {
          continue
        }
        set clear 1
        if {[dict exists $taken $y]} {
          foreach span [dict get $taken $y] {
            lassign $span left right
            if {$x < $right + $site_width && $x + $width > $left - $site_width} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          dict lappend taken $y [list $x [expr {$x + $width}]]
          return [list $x $y $orient]
        }
      }
    }
  }
  error "no free place for a port buffer near x = [ord::dbu_to_microns $centre] um"
}

proc place_fixed {inst place} {
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

set north_rows  [row_segments $strip_floor [ord::microns_to_dbu $core_y1]]
set south_rows  [row_segments [expr {$row_floor - 4 * [ord::microns_to_dbu $row_height]}] $row_floor]
set north_taken [taken_spans $north_rows]
set south_taken [taken_spans $south_rows]

set count 0
foreach name $wire_ports {
  set port [$block findBTerm $name]
  set net  [$port getNet]
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  if {$name eq "pclk"} {
    set driver $clock_driver
    set end    $clock_end
  } else {
    set driver $data_driver
    set end    $data_end
  }
  set input [expr {[$port getIoType] eq "INPUT"}]
  if {$input} {
    set north_master $driver
    set south_master $end
  } else {
    set north_master $end
    set south_master $driver
  }
  set north    [odb::dbInst_create $block $north_master "port_buffer_${count}_north"]
  set south    [odb::dbInst_create $block $south_master "port_buffer_${count}_south"]
  set pin_net  [odb::dbNet_create $block "port_wire_${count}_pin"]
  set long_net [odb::dbNet_create $block "port_wire_${count}_long"]
  if {[$net getSigType] eq "CLOCK" || $name eq "pclk"} {
    $pin_net setSigType CLOCK
    $long_net setSigType CLOCK
  }
  $port disconnect
  $port connect $pin_net
  if {$input} {
    [$north findITerm A] connect $pin_net
    [$north findITerm Y] connect $long_net
    [$south findITerm A] connect $long_net
    [$south findITerm Y] connect $net
  } else {
    [$south findITerm A] connect $net
    [$south findITerm Y] connect $long_net
    [$north findITerm A] connect $long_net
    [$north findITerm Y] connect $pin_net
  }
  set centre [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
  place_fixed $north [free_place $north_rows north_taken $centre [$north_master getWidth]]
  place_fixed $south [free_place $south_rows south_taken $centre [$south_master getWidth]]
  $pin_net setDoNotTouch 1
  $long_net setDoNotTouch 1
  $long_net setNonDefaultRule $wide_rule
  incr count
}

# Held to M7, or the global router brings the wires down the channel,
# where its vias and lower layers cost less than the way over the
# partitions.
if {$layout_options(net_layers) eq ""} {
  error "the layout tool gives no way to hold the port wires to M7"
}
{*}$layout_options(net_layers) M7 [get_nets port_wire_*_long]
puts "port wires: $count nets on M7 at 0.16 um, each with a buffer at either end"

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
