# Integration constraints of one mode

set source_path $::env(INTEGRATION_SDC_SOURCE)
set target_path $::env(INTEGRATION_SDC_TARGET)
puts "integration_sdc: $source_path to $target_path"

set channel [open $source_path]
set lines [split [read -nonewline $channel] "\n"]
close $channel

# Drop the sign-off helper and give each budget its clock at the pins
# The helper moves the budgets to a register at the mean clock arrival, which
# exists only in the routed block. The integration notes give that arrival.
set references {}
set kept {}
foreach line $lines {
  if {[regexp {^source .*/sdc\.tcl$} $line]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    dict set references $name $clock
    continue
  }
  if {$line eq "# budgets from the mean clock arrival"} {
    lappend kept "# Port budgets count from the clock at the block's pins. The block was"
    lappend kept "# closed with them counted from the mean clock arrival at its registers."
    continue
  }
  dict for {name clock} $references {
    set line [string map [list "{*}\$$name" "-clock $clock"] $line]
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
if {$leftovers} {
  exit 1
}

set channel [open $target_path w]
puts $channel [join $kept "\n"]
close $channel
puts "integration_sdc: wrote [llength $kept] lines, budgets on [lsort [dict values $references]]"
