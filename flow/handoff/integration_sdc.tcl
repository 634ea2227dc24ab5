# Integration constraints of one mode

set source_path $::env(INTEGRATION_SDC_SOURCE)
set target_path $::env(INTEGRATION_SDC_TARGET)
puts "integration_sdc: $source_path to $target_path"

# Read the mean clock arrivals of both corners
set arrivals {}
set reference_pins {}
foreach path $::env(INTEGRATION_SDC_ARRIVALS) {
  set channel [open $path]
  foreach line [split [read -nonewline $channel] "\n"] {
    lassign $line clock corner mean reference
    dict set arrivals $clock $corner $mean
    dict set reference_pins $clock $corner $reference
  }
  close $channel
}
set corner_of {max ss min ff}

set channel [open $source_path]
set lines [split [read -nonewline $channel] "\n"]
close $channel

# Write the reference for the read-back instead, when a corner is named
# The level's own constraints then keep their budgets, counted from the
# register that the helper chose on the routed database. Timed flat, the
# helper would choose among the partitions' registers too, which sign-off
# of the top does not see.
set reference_corner [expr {[info exists ::env(INTEGRATION_SDC_REFERENCE_CORNER)] ? $::env(INTEGRATION_SDC_REFERENCE_CORNER) : ""}]
if {$reference_corner ne ""} {
  set kept {}
  set fixed 0
  foreach line $lines {
    if {[regexp {^source .*/sdc\.tcl$} $line]} continue
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
      set pin [dict get $reference_pins $clock $reference_corner]
      lappend kept "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      incr fixed
      continue
    }
    lappend kept $line
  }
  lset kept 0 "[lindex $kept 0], budgets from the reference registers at $reference_corner"
  set channel [open $target_path w]
  puts $channel [join $kept "\n"]
  close $channel
  puts "integration_sdc: wrote [llength $kept] lines, $fixed reference registers at $reference_corner"
  exit [expr {$fixed ? 0 : 1}]
}

# Drop the sign-off helper and move each budget to the clock at the pins
# The helper counts a budget from the register at the mean clock arrival,
# which exists only in the routed block. Here an input delay gains that
# arrival and an output delay loses it, at SS for -max and at FF for -min.
set references {}
set kept {}
set moved 0
foreach line $lines {
  if {[regexp {^source .*/sdc\.tcl$} $line]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    dict set references $name $clock
    continue
  }
  if {$line eq "# budgets from the mean clock arrival"} {
    lappend kept "# Port budgets count from the clock at the block's pins. The block was"
    lappend kept "# closed with them counted from the mean clock arrival at its registers,"
    lappend kept "# so each input delay here adds that arrival and each output delay"
    lappend kept "# subtracts it, at SS for -max and at FF for -min. The arrivals, in ps"
    lappend kept "# after the pin, were measured on the routed database with extracted"
    lappend kept "# parasitics ($::env(INTEGRATION_SDC_ARRIVAL_SOURCE)):"
    dict for {clock corners} $arrivals {
      lappend kept [format "#   %-9s SS %6.1f   FF %6.1f" $clock [dict get $corners ss] [dict get $corners ff]]
    }
    continue
  }
  if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.+)$} $line -> direction name side budget ports]} {
    if {![dict exists $references $name]} {
      puts "integration_sdc: FAIL, no clock behind \$$name: $line"
      exit 1
    }
    set clock [dict get $references $name]
    set corner [dict get $corner_of $side]
    if {![dict exists $arrivals $clock $corner]} {
      puts "integration_sdc: FAIL, no arrival of $clock at $corner"
      exit 1
    }
    set arrival [dict get $arrivals $clock $corner]
    set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
    lappend kept [format "set_%s_delay -clock %s -%s %.1f %s" $direction $clock $side $delay $ports]
    incr moved
    continue
  }
  lappend kept $line
}
lset kept 0 "[lindex $kept 0], for integration"

# refuse anything left of the helper
set leftovers 0
foreach line $kept {
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|/opt/signoff|clock_tree_built} $line]} {
    puts "integration_sdc: FAIL, flow-only line left: $line"
    incr leftovers
  }
}
if {$leftovers || !$moved} {
  puts "integration_sdc: FAIL, $moved budgets moved"
  exit 1
}

set channel [open $target_path w]
puts $channel [join $kept "\n"]
close $channel
puts "integration_sdc: wrote [llength $kept] lines, $moved budgets moved to the pins of [lsort -unique [dict values $references]]"
