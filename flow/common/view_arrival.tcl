# Mean clock arrival with partitions behind views

namespace eval ::view_arrival {}

# list the rising-edge registers of a clock, less macros and clock gates
proc ::view_arrival::registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend pins $pin
  }
  return $pins
}

# read the early and late rising arrival at a pin
proc ::view_arrival::arrival {pin clock scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 6 $pin]
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report $at+[string length $head] end] %f:%f early late] != 2} {
    error "view arrival: no rising $clock arrival at [get_full_name $pin] in scene $scene: $report"
  }
  list $early $late
}

# read the rising slew at a pin, midway between early and late
proc ::view_arrival::slew {pin scene} {
  with_output_to_variable report [list report_slews -scene $scene $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "view arrival: no rising slew at [get_full_name $pin] in scene $scene: $report"
  }
  expr {($early + $late) / 2.0}
}

# Write each clock's register count, mean latency from its port and mean
# half spread of early and late latency, at a range of port slews. Call it
# after write_timing_model, since it sets the clock ports' input transition.
proc write_clock_sinks {file cell corner {slews {0 10 20 30 40 60 80 120}}} {
  set scene [[lindex [sta::scenes] 0] name]
  set channel [open $file w]
  puts $channel "# clock, clock port, registers, port slew, mean latency, mean half spread (ps)"
  puts $channel "cell $cell"
  puts $channel "corner $corner"
  set written 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ports [get_property $clock sources]
    if {[llength $ports] != 1} {
      close $channel
      error "clock sinks: $name has [llength $ports] sources, one port expected"
    }
    set port [get_full_name [lindex $ports 0]]
    set pins [::view_arrival::registers $name]
    if {![llength $pins]} continue
    set means {}
    foreach slew $slews {
      set_input_transition $slew [get_ports $port]
      set middle 0.0
      set half 0.0
      foreach pin $pins {
        lassign [::view_arrival::arrival $pin $name $scene] early late
        set middle [expr {$middle + ($early + $late) / 2.0}]
        set half [expr {$half + ($late - $early) / 2.0}]
      }
      set count [llength $pins]
      lappend means [expr {$middle / $count}]
      puts $channel [format "sink %s %s %d %g %.3f %.3f" $name $port $count $slew \
        [expr {$middle / $count}] [expr {$half / $count}]]
    }
    puts [format "clock sinks: %s, %d registers, mean latency %.1f to %.1f ps at %g to %g ps slew" \
      $name [llength $pins] [lindex $means 0] [lindex $means end] [lindex $slews 0] [lindex $slews end]]
    incr written
  }
  close $channel
  if {!$written} {
    error "clock sinks: no clock of $cell reaches a register"
  }
  puts "clock sinks: wrote $file"
}

# read sinks files into {cell {corner {clock {port P count N points {{slew latency half} ...}}}}}
proc ::view_arrival::read_sinks {files} {
  set table {}
  foreach file $files {
    set channel [open $file]
    set cell ""
    set corner ""
    foreach line [split [read $channel] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      switch -- [lindex $line 0] {
        cell { set cell [lindex $line 1] }
        corner { set corner [lindex $line 1] }
        sink {
          lassign $line - clock port count slew latency half
          if {$cell eq "" || $corner eq "" || [llength $line] != 7 || ![string is integer -strict $count]
              || ![string is double -strict $slew] || ![string is double -strict $latency]
              || ![string is double -strict $half]} {
            close $channel
            error "view arrival: unparsed line in $file: $line"
          }
          set points {}
          if {[dict exists $table $cell $corner $clock points]} {
            set points [dict get $table $cell $corner $clock points]
          }
          dict set table $cell $corner $clock port $port
          dict set table $cell $corner $clock count $count
          dict set table $cell $corner $clock points [linsert $points end [list $slew $latency $half]]
        }
        default {
          close $channel
          error "view arrival: unparsed line in $file: $line"
        }
      }
    }
    close $channel
    if {$cell eq "" || $corner eq ""} {
      error "view arrival: $file names no cell or corner"
    }
  }
  return $table
}

# interpolate latency and half spread at a slew, inside the written range only
proc ::view_arrival::latency {points slew} {
  set points [lsort -real -index 0 $points]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] low_slew low_latency low_half
    lassign [lindex $points $i] high_slew high_latency high_half
    if {$slew >= $low_slew && $slew <= $high_slew} {
      set part [expr {double($slew - $low_slew) / ($high_slew - $low_slew)}]
      return [list [expr {$low_latency + ($high_latency - $low_latency) * $part}] \
        [expr {$low_half + ($high_half - $low_half) * $part}]]
    }
  }
  error "view arrival: port slew $slew ps is outside the written range [lindex $points 0 0] to [lindex $points end 0] ps"
}

# Return how far, in ps, the -max input delays of a clock move at one scene
# when the registers behind the views of VIEW_SINKS count too. side is the
# words of at_mean_arrival. The register nearest the mean of all registers
# is expected to have their mean half spread between early and late
# arrival. Before the tree the shift is 0.
proc view_input_shift {side {scene ""}} {
  if {![info exists ::env(VIEW_SINKS)] || ![llength $::env(VIEW_SINKS)]} {
    error "view arrival: VIEW_SINKS names no sinks file"
  }
  set table [::view_arrival::read_sinks $::env(VIEW_SINKS)]
  set options [dict create {*}$side]
  set clock [dict get $options -clock]
  if {![dict exists $options -reference_pin]} {
    return 0.0
  }
  set reference [dict get $options -reference_pin]

  # the scene, named unless it is the only one
  set scenes [lmap one [sta::scenes] { $one name }]
  if {$scene eq ""} {
    if {[llength $scenes] != 1} {
      error "view arrival: name one of the scenes $scenes"
    }
    set scene [lindex $scenes 0]
  } elseif {$scene ni $scenes} {
    error "view arrival: no scene $scene among $scenes"
  }

  # registers of the top, checked against the sign-off mean
  set signoff_mean [mean_clock_arrival $clock $scene]
  set top_pins [::view_arrival::registers $clock]
  set middle 0.0
  set half 0.0
  foreach pin $top_pins {
    lassign [::view_arrival::arrival $pin $clock $scene] early late
    set middle [expr {$middle + ($early + $late) / 2.0}]
    set half [expr {$half + ($late - $early) / 2.0}]
  }
  set count [llength $top_pins]
  set top_mean [expr {$middle / $count}]
  if {abs($top_mean - $signoff_mean) > 0.01} {
    error [format "view arrival: top mean %.3f ps at %s differs from mean_clock_arrival %.3f ps" \
      $top_mean $scene $signoff_mean]
  }

  # registers behind each view, at their clock pin's arrival and slew
  dict for {cell corners} $table {
    if {[dict exists $corners $scene]} {
      set corner $scene
    } elseif {[llength $scenes] == 1 && [dict size $corners] == 1} {
      set corner [lindex [dict keys $corners] 0]
    } else {
      error "view arrival: no sinks of $cell for scene $scene"
    }
    if {![dict exists $corners $corner $clock]} continue
    set sinks [dict get $corners $corner $clock]
    set instances [get_cells -quiet -filter "ref_name == $cell" *]
    if {![llength $instances]} {
      error "view arrival: no instance of $cell"
    }
    foreach instance $instances {
      set pin [get_pins [get_full_name $instance]/[dict get $sinks port]]
      lassign [::view_arrival::arrival $pin $clock $scene] early late
      lassign [::view_arrival::latency [dict get $sinks points] [::view_arrival::slew $pin $scene]] \
        inner_latency inner_half
      set registers [dict get $sinks count]
      set middle [expr {$middle + $registers * (($early + $late) / 2.0 + $inner_latency)}]
      set half [expr {$half + $registers * (($late - $early) / 2.0 + $inner_half)}]
      incr count $registers
    }
  }

  # late arrival of the expected reference against the top's own
  set mean [expr {$middle / $count}]
  set spread [expr {$half / $count}]
  lassign [::view_arrival::arrival $reference $clock $scene] early late
  set shift [expr {$mean + $spread - $late}]
  puts [format "view arrival: %s at %s, mean %.1f ps and half spread %.1f ps over %d registers, top %.1f ps over %d;\
 reference %s late at %.1f ps; -max input delays move %+.1f ps" \
    $clock $scene $mean $spread $count $top_mean [llength $top_pins] [get_full_name $reference] $late $shift]

  # With VIEW_SHIFT_FLOOR (ps), the delays never move below it, so that the
  # layout keeps the budgets of the views' sign-off too when the top's own
  # registers clock later than the flat mean.
  if {[info exists ::env(VIEW_SHIFT_FLOOR)] && $::env(VIEW_SHIFT_FLOOR) ne "" && $shift < $::env(VIEW_SHIFT_FLOOR)} {
    set shift [expr {double($::env(VIEW_SHIFT_FLOOR))}]
    puts [format "view arrival: -max input delays move %+.1f ps, the floor" $shift]
  }
  return $shift
}
