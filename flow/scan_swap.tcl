# ============================================================================
# scan_swap.tcl : plain flops to scan flops, muxes before reset flops
# ============================================================================

source flow/setup.tcl
open_stage 2_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# Synchronizer stages stay out of the chains (see the level's scan file).
source flow/scan_$level.tcl

proc is_synchronizer {name} {
  global synchronizers
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Plain flops
# ----------------------------------------------------------------------------

# Each DFFHQN and DFFLQN has a twin of the same drive with scan data and
# enable pins (SDFH, SDFL). The twin takes the flop's name, place and nets.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Flops with an asynchronous reset
# ----------------------------------------------------------------------------

# ASAP7 has no scan flop with a reset, so DFFASRHQN keeps its cell and gets
# an AO22 in front of D: D when scan_en is low, the scan input when high.
# The scan input pin of such a flop is the mux's B1, and the mux records
# the flop's name, since placement may buffer the net between them.
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
set scan_enable_n [odb::dbNet_create $block scan_en_n]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_n

set muxed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFFASRHQNx1_ASAP7_75t_* $master]} {
    continue
  }
  if {[is_synchronizer [$inst getName]]} {
    continue
  }
  set data_pin [$inst findITerm D]
  set data     [$data_pin getNet]
  set muxed_data [odb::dbNet_create $block scan_mux_data_$muxed]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] scan_mux_$muxed]
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $scan_enable_n
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y]  connect $muxed_data
  $data_pin disconnect
  $data_pin connect $muxed_data
  odb::dbStringProperty_create $mux scan_flop [$inst getName]
  incr muxed
}

global_connect

set report [open $flow_dir/reports/scan_swap.rpt w]
puts $report "scan flops  $swapped"
puts $report "scan muxes  $muxed"
close $report
puts "scan swap: $swapped flops swapped, $muxed reset flops muxed"

save_stage 3_scan
