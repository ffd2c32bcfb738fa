# ============================================================================
# eco_b0.tcl : revision B0 hold and slew repair on routed A0
# ============================================================================

source flow/setup.tcl

set start_db   $::env(ECO_START)
set start_spef $::env(ECO_SPEF)
set b0_sdc     $::env(ECO_SDC)

# A later pass starts from the last one's routed database and extracted
# parasitics, saves a stage of its own, and counts its share against the
# A0 cells that the first pass listed.
set eco_stage 11_eco
if {[info exists ::env(ECO_STAGE)]} {
  set eco_stage $::env(ECO_STAGE)
}

# ----------------------------------------------------------------------------
# Routed A0 layout
# ----------------------------------------------------------------------------

# The A0 constraints come first and the B0 margins over them, with the tree
# in place and the test controls free, as in the flow's clocked stages.
set ::clock_tree_built 1
read_db $start_db
setup_timing
read_sdc $b0_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
free_test_controls

foreach corner $corners {
  read_spef -corner $corner $start_spef
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start figures
# ----------------------------------------------------------------------------

proc eco_figures {label} {
  puts [format "%-8s setup WNS at SS %8.1f ps  hold WNS at FF %8.1f ps  slew violations %d" \
    $label [worst_slack -max -scene ss] [worst_slack -min -scene ff] [sta::max_slew_violation_count]]
}

eco_figures start
report_check_types -max_slew > $flow_dir/reports/eco_start_slew.rpt

# Every A0 cell with its master, place and status. Fillers are taken out
# and put back, so they do not count as cells of the design.
proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

if {[info exists ::env(ECO_BASE)]} {
  set base_file [open $::env(ECO_BASE)]
  set base_cells [read $base_file]
  close $base_file
} else {
  set base_cells $start_cells
  set base_file [open $flow_dir/reports/eco_base.txt w]
  puts $base_file $base_cells
  close $base_file
}

# ----------------------------------------------------------------------------
# Frozen clock tree
# ----------------------------------------------------------------------------

# The repairs leave every clock net and the cells that drive one as they
# are: the tree, its gates and its sinks are frozen.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
puts "clock nets held: $clock_nets"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Slew is repaired 5% inside the 75 ps limit, since nets that the router
# takes a new way read a few ps more once extracted. Hold is repaired to a
# margin beyond the 10 ps uncertainty: 5 ps at the top, the margin of the A0
# flow, and 3 ps in the partition. A0 leaves the partition at +1.2 ps with
# the 10 ps of B0, and 44 ends below +5 ps: a 5 ps margin took 42 hold
# buffers (626 in all, over the partition's 600), 4 ps took 21 (605) and
# 3 ps takes 8 (592). The partition's flat hold in the top then equals its
# own, since its inputs arrive well after their assumed 15 ps. The buffer
# cap of 1% keeps the change well inside its 3% share.
set eco_hold_margin [dict get {lpm_partition 3 lpm_top 5} $level]
repair_design -slew_margin 5

# A slew buffer can land on a long path with little setup slack to spare:
# on one A0 top three of them took 60 ps from a partition's read data to
# its capture flop and left it 20 ps short at SS. Setup is repaired before
# hold, which then keeps it.
repair_timing -setup

# The team's layout tool also pads ends that already meet the margin (257
# buffers here), which its own option in the tool layer turns off.
if {![info exists layout_options(eco_hold)]} {
  set layout_options(eco_hold) {}
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1 {*}$layout_options(eco_hold)

# Only new and resized cells move: every other cell is locked while the
# placement is made legal, and gets its own status back after it.
proc legalize_new_cells {} {
  global block start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
  }
}
legalize_new_cells

# The frozen placement lets no A0 cell move, and a resized cell that no
# longer fits its place is moved by legalizing. Such a cell takes back its
# A0 cell and place, is held, and the repairs run once more, so that its
# net gets a buffer instead.
for {set round 1} {$round <= 2} {incr round} {
  set moved_back {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    lassign [dict get $start_cells $name] master location status
    if {$location eq [$inst getLocation]} {
      continue
    }
    replace_cell [get_cells $name] $master
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    set_dont_touch [get_cells $name]
    lappend moved_back $name
  }
  puts "resized cells moved back: [llength $moved_back] [join $moved_back {, }]"
  if {[llength $moved_back] == 0} {
    break
  }
  repair_design -slew_margin 5
  repair_timing -setup
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1 {*}$layout_options(eco_hold)
  legalize_new_cells
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

# A cell counts as touched when it is new, or has another master or
# another place than in A0. Removed cells count too. The cells that this
# pass changed have their nets routed again.
set added   {}
set resized {}
set moved   {}
set touched {}
set changed_here {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [lrange [dict get $start_cells $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed_here $inst
  }
  if {![dict exists $base_cells $name]} {
    lappend added $name
    lappend touched $inst
    continue
  }
  lassign [dict get $base_cells $name] master location
  set changed 0
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
    set changed 1
  }
  if {$location ne [$inst getLocation]} {
    lappend moved $name
    set changed 1
  }
  if {$changed} {
    lappend touched $inst
  }
}
set removed {}
dict for {name entry} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The wires of every net on a touched cell are taken away, so that the
# router draws them anew from the updated guides.
set rerouted [dict create]
foreach inst $changed_here {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

global_route -end_incremental

detailed_route \
  -output_drc           $flow_dir/reports/eco_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -verbose              1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Port nets
# A new buffer on a port's net can leave the port's name on an inner net,
# which a netlist reads as the port itself, so the names are set again as
# in the A0 fill stage.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set name net_[string map {[ _ ] _} [$bterm getName]]
  while {[$block findNet $name] ne "NULL"} {
    append name _
  }
  $net rename $name
  set port_net [$bterm getNet]
  if {$port_net ne "NULL" && [llength [$port_net getBTerms]] == 1} {
    $port_net rename [$bterm getName]
  }
}

save_stage $eco_stage

# ----------------------------------------------------------------------------
# ECO share
# ----------------------------------------------------------------------------

# The share counts each touched cell once, against the A0 standard cells
# without taps and fillers.
set start_count 0
dict for {name entry} $base_cells {
  set master [[ord::get_db] findMaster [lindex $entry 0]]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr start_count
  }
}
set touched_count [expr {[llength $touched] + [llength $removed]}]

set share [open $flow_dir/reports/eco_share.rpt w]
puts $share [format "%-24s %6d" "A0 cells"       $start_count]
puts $share [format "%-24s %6d" "added"          [llength $added]]
puts $share [format "%-24s %6d" "resized"        [llength $resized]]
puts $share [format "%-24s %6d" "moved"          [llength $moved]]
puts $share [format "%-24s %6d" "removed"        [llength $removed]]
puts $share [format "%-24s %6d (%.2f %%)" "touched" $touched_count \
  [expr {100.0 * $touched_count / $start_count}]]
puts $share [format "%-24s %6d" "nets routed anew" [dict size $rerouted]]
puts $share ""
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
  foreach name [lsort $names] {
    puts $share "$kind $name"
  }
}
close $share

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

# Written after the database, since extraction drops the router's patches.
set final_dir $flow_dir/final
file mkdir $final_dir

set physical {TAPCELL_ASAP7_75t_R}
foreach flavour {R L SL} {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $final_dir/$level.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach corner $corners {
  read_spef -corner $corner $final_dir/$level.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

eco_figures B0
report_check_types -max_slew > $flow_dir/reports/eco_final_slew.rpt

set report_stage eco
source flow/report_stage.tcl
