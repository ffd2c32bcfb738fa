# ============================================================================
# check_clock_slew.tcl : slew at every pin of the clock trees
# ============================================================================

# One mode and one corner a session. CHECK_VIEWS is the folder whose
# views.txt names the level's netlist and its SPEF of each corner, and
# tells whether the tree is built; CHECK_SDC holds the constraints of the
# mode that CHECK_MODE names.
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set sdc    $::env(CHECK_SDC)
set ::env(FLOW_CORNERS) $corner
source flow/setup.tcl
source flow/targets_signoff.tcl

set views    [dict create]
set file     [open $::env(CHECK_VIEWS)/views.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
    dict set views $key [string trim $value]
  }
}
close $file

set database [dict get $views database]
read_verilog [dict get $views netlist]
link_design $level
read_spef [dict get $views spef_$corner]

if {[dict get $views tree] eq "yes"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The clock network is every pin that the timer finds a clock at: inputs
# and outputs of buffers, gates and muxes, clock pins of registers and
# blocks, and each clock's port. Pins that take a clock as data are not in
# it.
set network [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict set network [get_full_name $pin] [list $pin [get_full_name $net]]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    dict set network [get_full_name $source] [list $source [get_full_name $net]]
  }
}

# A clock net without parasitics would show too sharp an edge.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # A clock net's driver is itself in the network. Others, such as an
  # adder's unconnected carry output, are passed by.
  if {![dict exists $network $name]} {
    continue
  }
  lappend bare [lindex [dict get $network $name] 1]
}

# Each pin is counted under the kind of cell that it belongs to: SRAMs and
# the partition are blocks.
proc pin_kind {pin} {
  global srams
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property $pin instance]
  if {[get_property $cell ref_name] in [concat $srams lpm_partition]} {
    return block
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[string match ICG* [get_property $cell ref_name]]} {
    return gate
  }
  return tree
}

# Slews are gathered by kind, and misses by net.
set counts [dict create port 0 tree 0 gate 0 register 0 block 0]
set worst  [dict create]
set nets   [dict create]
dict for {name entry} $network {
  lassign $entry pin net
  set kind [pin_kind $pin]
  set slew [get_property $pin slew_max]
  dict incr counts $kind
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 1]} {
    dict set worst $kind [list $name $slew]
  }
  if {$slew > $clock_slew_max} {
    if {![dict exists $nets $net]} {
      dict set nets $net [list $name $slew 0]
    }
    lassign [dict get $nets $net] worst_name worst_slew over
    if {$slew > $worst_slew} {
      set worst_name $name
      set worst_slew $slew
    }
    dict set nets $net [list $worst_name $worst_slew [incr over]]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts [format "%-12s %s, %s mode at %s" level $level $mode $corner]
puts [format "%-12s %s" database $database]
puts [format "%-12s %s" netlist [dict get $views netlist]]
puts [format "%-12s %s" constraints $sdc]
puts [format "%-12s %s, clock tree %s" parasitics [dict get $views parasitics] \
  [expr {[dict get $views tree] eq "yes" ? "built" : "not built yet"}]]
foreach kind {port tree gate register block} {
  if {[dict get $counts $kind]} {
    lassign [dict get $worst $kind] name slew
    puts [format "%-12s %6d pins, worst %7.1f ps at %s" $kind [dict get $counts $kind] $slew $name]
  }
}

if {![dict size $network]} {
  puts "FAIL slew: no clock pin found"
  puts "check_clock_slew: FAIL, $mode $corner"
  exit 1
}
# Extracted parasitics must cover every clock net; the placement estimate
# leaves out nets that it takes for ideal.
if {[llength $bare]} {
  set text "[llength $bare] clock nets have no parasitics, such as [lindex $bare 0]"
  if {[string match extracted* [dict get $views parasitics]]} {
    puts "FAIL annotation: $text"
    puts "check_clock_slew: FAIL, $mode $corner"
    exit 1
  }
  puts [format "%-12s %s" annotation $text]
}

# One line for each net with a pin over the limit, worst first
set misses {}
dict for {net entry} $nets {
  lappend misses [list $net {*}$entry]
}
set misses [lsort -real -decreasing -index 2 $misses]
set pins_over 0
foreach miss $misses {
  lassign $miss net name slew over
  incr pins_over $over
}
foreach miss [lrange $misses 0 99] {
  lassign $miss net name slew over
  puts [format "FAIL slew: net %s, %d pins over %.0f ps, worst %.1f ps at %s" \
    $net $over $clock_slew_max $slew $name]
}
if {[llength $misses] > 100} {
  puts "FAIL slew: [expr {[llength $misses] - 100}] more nets over the limit"
}
if {[llength $misses]} {
  puts "check_clock_slew: FAIL, $mode $corner, $pins_over of [dict size $network] clock pins on [llength $misses] nets over $clock_slew_max ps"
  exit 1
}
set highest 0.0
dict for {kind entry} $worst {
  set highest [expr {max($highest, [lindex $entry 1])}]
}
puts [format "check_clock_slew: PASS, %s %s, %d clock pins, worst %.1f ps, at most %.0f ps" \
  $mode $corner [dict size $network] $highest $clock_slew_max]
