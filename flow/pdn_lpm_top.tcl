# ============================================================================
# pdn_lpm_top.tcl : top power grid
# ============================================================================

source flow/setup.tcl
open_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, upright straps on M5 and level straps on M6 in the
# band, and upright M7 straps over the whole die, partitions included. The
# M7 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64  -offset 1.08

# One more M6 pair over the strip of port buffers along the north core
# edge, whose four rows the periodic pairs miss.
set core_box    [[ord::get_db_block] getCoreArea]
set core_height [ord::dbu_to_microns [expr {[$core_box yMax] - [$core_box yMin]}]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 \
  -offset [expr {$core_height - 0.54 - 0.336}] -number_of_straps 1

# M7 straps on the partitions' pitch
# An even number of pitches of at most 10.8 um spans the partitions' pitch,
# so every partition sees the same straps, one pair stands on each
# partition's centre line and one in the middle of each channel. An odd
# number put a strap beside a partition's edge, where its via pads broke
# M6 spacing to the partition. Sign-off's drop analysis draws a
# partition's current at the middle of each of its M6 pins, and with the
# pair 4 um off that line it read 3.5% at the third partition.
set block      [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_partition"} {
    lappend partitions [list [[$inst getBBox] xMin] [[$inst getMaster] getWidth]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
lassign [lindex $partitions 0] part_x0 part_width
set part_pitch [ord::dbu_to_microns [expr {[lindex $partitions 1 0] - $part_x0}]]
set part_x0    [ord::dbu_to_microns $part_x0]
set part_width [ord::dbu_to_microns $part_width]
set strap_width   0.544
set strap_spacing 0.128
set strap_count   [expr {2 * int(ceil($part_pitch / 21.6))}]
set strap_pitch   [expr {floor(1000.0 * $part_pitch / $strap_count) / 1000.0}]
set part_centre   [expr {$part_x0 + $part_width / 2}]
set core_x0       [ord::dbu_to_microns [[$block getCoreArea] xMin]]
# The offset places the centre of the first strap, which is VSS.
set first_strap   [expr {$part_centre - ($strap_spacing + $strap_width) / 2 - $core_x0}]
set strap_offset  [expr {$first_strap - floor($first_strap / $strap_pitch) * $strap_pitch}]
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
puts [format "M7 straps: pitch %.3f um, offset %.3f um, partition pitch %.3f um" \
  $strap_pitch $strap_offset $part_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of spacing; the default array packs them at 34 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------

# The M7 straps cross each partition and drop onto its M6 supply pins.
define_pdn_grid -name partition -macro -voltage_domains CORE \
  -cells lpm_partition -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# As in the partition: M5 straps over each SRAM join its M4 bars to M6.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram7_2048x39 fakeram_256x64} -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
