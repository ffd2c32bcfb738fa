# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

source flow/setup.tcl
open_stage 4_gplace

set block [ord::get_db_block]
source flow/scan_$level.tcl

# ----------------------------------------------------------------------------
# Scan elements
# ----------------------------------------------------------------------------

# An element is {x y scan_input_pin output_net flop}. Scan flops take the
# scan input on SI; a reset flop takes it on B1 of the mux that feeds its D.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# The clock of a flop is the port that its clock net comes from, through
# clock gates and buffers. Clocks carry the names of their ports.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no clock port reaches [$inst getName]"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

set elements [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set input [$inst findITerm SI]
    set flop  $inst
  } elseif {[string match scan_mux_* [$inst getName]]} {
    set input [$inst findITerm B1]
    set flop  [$block findInst [[odb::dbStringProperty_find $inst scan_flop] getValue]]
  } else {
    continue
  }
  # Falling-edge flops would need a chain or a lockup of their own; none is
  # planned, so such a flop stops the stitching with an error below.
  set domain [clock_of $flop]
  if {[string match SDFL* [[$flop getMaster] getName]]} {
    append domain /falling
  }
  lassign [$flop getLocation] x y
  dict lappend elements $domain [list $x $y $input [output_net $flop] $flop]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# The chains of a clock split the die into upright stripes of equal count,
# west to east. Each chain runs north through the west half of its stripe
# and back south through the east half, so it starts and ends near the
# scan pins on the south edge. Within a half it snakes across bins 4.32 um
# high.
set bin [ord::microns_to_dbu 4.32]

proc snake {items bin direction} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {$y / $bin}]
    if {$direction eq "north"} {
      set key [list $row [expr {$row % 2 ? -$x : $x}]]
    } else {
      set key [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
    }
    lappend keyed [list {*}$key $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [string map {[ _ ] {}} $name]]
    $port connect $net
  }
  return $net
}

# The chain's end drives the port through a buffer beside the pin, since
# sign-off wants a buffer between every switching port and the logic. The
# port leaves its old net, whose tie-off and buffers then drive nothing;
# they go too.
proc drive_port {name net chain} {
  set block  [ord::get_db_block]
  set port   [$block findBTerm $name]
  set old    [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  set output [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $port disconnect
  $port connect $output
  if {$old ne "NULL" && $old ne $net} {
    remove_unloaded_drivers $old
  }
}

# Walks back from a net without loads through the buffers and tie cells
# that drive it, removing each once its own output has no load left.
proc remove_unloaded_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    puts "scan stitch: removed [[$driver getMaster] getName] [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set report [open $flow_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-6s %8s  %s" chain clock length "first / last"]

dict for {clock members} $elements {
  set numbers {}
  foreach chain $chains {
    if {[lindex $chain 1] eq $clock} {
      lappend numbers [lindex $chain 0]
    }
  }
  if {![llength $numbers]} {
    error "no chain is planned for clock $clock"
  }
  set members [lsort -integer -index 0 $members]
  set count   [llength $members]
  set stripes [llength $numbers]

  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last  [expr {($stripe + 1) * $count / $stripes - 1}]
    set part  [lrange $members $first $last]
    set half  [expr {[llength $part] / 2}]
    set order [concat \
      [snake [lrange $part 0 [expr {$half - 1}]] $bin north] \
      [snake [lrange $part $half end] $bin south]]

    set chain [lindex $numbers $stripe]
    set net   [port_net "scan_in\[$chain\]"]
    foreach element $order {
      lassign $element x y input output
      $input connect $net
      set net $output
    }

    # The last element drives the scan output in place of the RTL's tie-off.
    drive_port "scan_out\[$chain\]" $net $chain

    puts $report [format "%-6s %-6s %8d  %s / %s" $chain $clock [llength $order] \
      [[lindex $order 0 4] getName] [[lindex $order end 4] getName]]
  }
}

close $report

global_connect

save_stage 5_stitch
