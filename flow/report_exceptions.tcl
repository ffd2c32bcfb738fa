# ============================================================================
# report_exceptions.tcl : endpoints covered by each timing exception
# ============================================================================

# One mode a session, at SS, on a routed top with the partition's timing
# view. The path exceptions are held back while the mode's constraints are
# read, and each is then counted as the sign-off command counts it: the
# endpoints of every path, early and late, that its -from, -to and -through
# lists select, with the delay limits already applied and no false path yet.
# Case analyses are listed but cover no endpoint.
set mode   $::env(REPORT_MODE)
set sdc    $::env(REPORT_SDC)
set report $::env(REPORT_OUT)

set ::env(FLOW_CORNERS) ss
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_verilog $::env(REPORT_NETLIST)
link_design $level
read_spef -corner ss $::env(REPORT_SPEF)

# ----------------------------------------------------------------------------
# Constraints with the exceptions held back
# ----------------------------------------------------------------------------

set held     {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set listed   {set_case_analysis set_disable_timing}
set calls    {}
set sdc_file [file normalize $sdc]

# The line of the constraints file that made the call
proc call_site {} {
  for {set depth [info frame]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::sdc_file} {
      return [dict get $frame line]
    }
  }
  return ?
}

foreach command [concat $held $listed] {
  rename $command ::real_$command
}
foreach command $held {
  proc $command {args} "lappend ::calls \[list $command \[call_site\] \$args\]"
}
foreach command $listed {
  proc $command {args} "lappend ::calls \[list $command \[call_site\] \$args\]
    ::real_$command {*}\$args"
}

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

foreach command [concat $held $listed] {
  rename $command {}
  rename ::real_$command $command
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Delay limits first, since they time paths that had no clock.
foreach call $calls {
  lassign $call command line arguments
  if {$command in {set_max_delay set_min_delay}} {
    $command {*}$arguments
  }
}

# The sign-off timer ends a path at every input pin that a delay limit's
# -to names, also where no check stands (the reset bypass muxes), and the
# layout tool's timer does not. Such pins are counted for each exception
# whose -from reaches them. Objects are told apart by the type that their
# handle names.
proc objects_of {arguments option type} {
  set found {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    if {[lindex $arguments $at] eq $option} {
      foreach object [lindex $arguments [incr at]] {
        if {[string match *_p_$type $object]} {
          lappend found $object
        }
      }
    }
  }
  return $found
}

set inner {}
foreach call $calls {
  lassign $call command line arguments
  if {$command ni {set_max_delay set_min_delay}} {
    continue
  }
  set pins [objects_of $arguments -to Pin]
  foreach cell [objects_of $arguments -to Instance] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
  foreach pin $pins {
    if {![llength [find_timing_paths -path_delay min_max -to $pin]]} {
      dict set inner [get_full_name $pin] 1
    }
  }
}

# Inner pins that the -from of an exception reaches, within its -to
proc inner_ends {arguments} {
  set from [concat [objects_of $arguments -from Pin] [objects_of $arguments -from Port] \
                   [objects_of $arguments -from Instance]]
  if {![llength $from] || ![dict size $::inner]} {
    return {}
  }
  set reached [lmap pin [get_fanout -from $from -flat] { get_full_name $pin }]
  set to [concat [objects_of $arguments -to Pin] [objects_of $arguments -to Instance]]
  set within [lmap object $to { get_full_name $object }]
  set found {}
  foreach pin [dict keys $::inner] {
    if {$pin ni $reached} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
    if {[llength $to] && $cell ni $within && $pin ni $within} {
      continue
    }
    lappend found $pin
  }
  return $found
}

set lines [split [read [set file [open $sdc]]] \n]
close $file

set rows  {}
set total 0
foreach call $calls {
  lassign $call command line arguments
  set covered 0
  if {$command in $held} {
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set word [lindex $arguments $at]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
        lappend filter $word [lindex $arguments [incr at]]
      } elseif {$word in {-comment -name}} {
        incr at
      }
    }
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min_max -group_path_count 10000000 {*}$filter] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
    foreach pin [inner_ends $arguments] {
      dict set ends $pin 1
    }
    set covered [dict size $ends]
  }
  set text [string trim [lindex $lines [expr {$line - 1}]]]
  lappend rows [format "%-6s %4s  %7d  %s" $mode $line $covered $text]
  incr total $covered
}

# Then the false paths, so that the session ends as the mode is timed.
foreach call $calls {
  lassign $call command line arguments
  if {$command in {set_false_path set_multicycle_path set_clock_groups}} {
    $command {*}$arguments
  }
}

set file [open $report w]
foreach row $rows {
  puts $file $row
}
close $file
foreach row $rows {
  puts "exception $row"
}
puts [format "exceptions %s: %d, endpoints %d" $mode [llength $calls] $total]
