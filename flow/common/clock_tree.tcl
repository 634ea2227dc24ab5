# Clock insertion delay and skew of a level

set name $::env(FLAT_NAME)
set out $::env(FLAT_OUT)
set level_pct $::env(CLOCK_LEVEL_PCT)
file mkdir $out
set failures 0

proc report {rule passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $rule $detail]
  if {!$passed} {
    incr ::failures
  }
}

# read the corner's libraries, netlists and parasitics as the flat timing does
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Return the group of a register pin: the block instance it lies in, or the level's own.
proc group_of {pin} {
  set path [get_full_name $pin]
  foreach instance $::env(FLAT_BLOCK_INSTANCES) {
    if {[string match "$instance/*" $path]} { return $instance }
  }
  return $::env(FLAT_TOP)
}

# Collect the late rising arrival at every register clock pin, by clock and group
set table [open $out/$name.clocks w]
puts $table "clock\tgroup\tregisters\tmin_ps\tmean_ps\tmax_ps\tskew_ps"
set clocked {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    dict set clocked [get_full_name $pin] 1
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0} {
      report "arrival $clock_name" 0 "[get_full_name $pin] has no propagated arrival ($arrival)"
      continue
    }
    dict lappend arrivals [group_of $pin] $arrival
  }
  if {![dict size $arrivals]} {
    report "clock $clock_name" 0 "reaches no register"
    continue
  }

  # insertion delay and skew of each group
  set means {}
  dict for {group values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    puts $table [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock_name $group [llength $values] $low $mean $high [expr {$high - $low}]]
    puts [format "     %-10s %-8s %6d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $clock_name $group [llength $values] $low $high $mean [expr {$high - $low}]]
  }

  # Hold each block's mean insertion delay near the level's own, because
  # the paths between the levels see that difference as skew.
  set own $::env(FLAT_TOP)
  if {[dict exists $means $own] && [dict size $means] > 1} {
    set limit [expr {$level_pct / 100.0 * $period}]
    set wrong {}
    dict for {group mean} $means {
      if {$group eq $own} continue
      set offset [expr {$mean - [dict get $means $own]}]
      if {abs($offset) > $limit} { lappend wrong [format "%s %+.1f ps" $group $offset] }
    }
    report "levels $clock_name" [expr {![llength $wrong]}] \
      [format "block means within %.1f ps of %s's; outside: %s" $limit $own $wrong]
  }
}
close $table

# every register on some clock
set loose {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} { lappend loose [get_full_name $pin] }
}
report "registers clocked" [expr {[dict size $clocked] > 0 && ![llength $loose]}] \
  "[dict size $clocked] register clock pins; unclocked: [llength $loose] [lrange $loose 0 2]"

# the tool's skew between joined registers, for the record
report_clock_skew -setup -digits 1 > $out/$name.skew.rpt
report_clock_skew -hold -digits 1 >> $out/$name.skew.rpt
report_clock_latency -digits 1 > $out/$name.latency.rpt

puts "clock_tree: $name [expr {$failures ? "FAIL, $failures rules" : "PASS"}], table in $out/$name.clocks"
exit [expr {$failures ? 1 : 0}]
