# Clock arrival by gate branch and at block clock pins

proc fail {message} {
  puts "FAIL clock_skew: $message"
  exit 1
}

foreach name {SKEW_CORNER SKEW_LIBS SKEW_DB SKEW_SDC SKEW_SPEF SKEW_GATES_OUT SKEW_PINS_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(SKEW_LIBS) [list $::env(SKEW_DB) $::env(SKEW_SDC) $::env(SKEW_SPEF)]] {
  if {![file exists $file]} { fail "missing $file" }
}
set corner $::env(SKEW_CORNER)
set radius [expr {[info exists ::env(SKEW_RADIUS)] ? $::env(SKEW_RADIUS) : 10.0}]
set partitions [expr {[info exists ::env(SKEW_PARTITIONS)] ? $::env(SKEW_PARTITIONS) : {}}]

puts "clock_skew: corner $corner, reading $::env(SKEW_DB)"
foreach lib $::env(SKEW_LIBS) { read_liberty $lib }
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return [list none ""]
}

# Walk up from a clock pin to its root port and the first clock gate
proc trace_clock {iterm} {
  set net [$iterm getNet]
  set gate free
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} { return [list $object $gate] }
    if {$kind ne "pin"} { return [list none $gate] }
    set driver [$object getInst]
    if {$gate eq "free" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
    set next ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} { return [list none $gate] }
    set net $next
  }
  return [list none $gate]
}

proc arrival_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin $name" }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { fail "no clock arrival at $name" }
  return $value
}

proc stats {values} {
  if {![llength $values]} { return {- - - 0} }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set sorted [lsort -real $values]
  return [list [format %.2f [expr {$sum / [llength $values]}]] [format %.2f [lindex $sorted 0]] \
    [format %.2f [lindex $sorted end]] [llength $values]]
}

proc offset {value mean} {
  if {$value eq "-"} { return - }
  return [format %.2f [expr {$value - $mean}]]
}

# Collect clock sinks: registers, macros and partitions
# A clock pin is any input on a net of type CLOCK. Buffers and gates of the
# tree are left out by master.
set registers {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set is_block [$master isBlock]
  if {!$is_block && ![regexp {^(SDF|DFF|DHL|DLL)} $cell]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
    lassign [trace_clock $iterm] root gate
    set arrival [arrival_of $iterm]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {$is_block} {
      set kind [expr {$cell in $partitions ? "partition" : "macro"}]
      lappend blocks [list "[$inst getName]/[[$iterm getMTerm] getName]" $kind $root $gate $arrival]
    } else {
      lappend registers [list [$inst getName] $root $gate $arrival $x $y]
    }
  }
}
if {![llength $registers]} { fail "no clocked registers found" }

# Level mean by clock root
set by_root [dict create]
set by_gate [dict create]
foreach register $registers {
  lassign $register name root gate arrival
  dict lappend by_root $root $arrival
  dict lappend by_root "$root.[expr {$gate eq "free" ? "free" : "gated"}]" $arrival
  if {$gate ne "free"} { dict lappend by_gate $gate $register }
}
set level_mean [dict create]
foreach root [dict keys $by_root] {
  dict set level_mean $root [lindex [stats [dict get $by_root $root]] 0]
}

# Gate branches against nearby free flops
set out [open $::env(SKEW_GATES_OUT) w]
puts $out [join {corner gate clock sinks mean_ps min_ps max_ps centre_x_um centre_y_um free_flops free_mean_ps free_min_ps free_max_ps gated_minus_free_ps} \t]
set differences {}
foreach gate [lsort [dict keys $by_gate]] {
  set members [dict get $by_gate $gate]
  set arrivals {}
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member name root - arrival x y
    lappend arrivals $arrival
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set near {}
  foreach register $registers {
    lassign $register name free_root free_gate arrival x y
    if {$free_gate ne "free" || $free_root ne $root} continue
    if {hypot($x - $centre_x, $y - $centre_y) <= $radius} { lappend near $arrival }
  }
  lassign [stats $arrivals] mean low high count
  lassign [stats $near] free_mean free_low free_high free_count
  set difference -
  if {$free_count} {
    set difference [format %.2f [expr {$mean - $free_mean}]]
    lappend differences $difference
  }
  puts $out [join [list $corner $gate $root $count $mean $low $high [format %.2f $centre_x] [format %.2f $centre_y] \
    $free_count $free_mean $free_low $free_high $difference] \t]
}
close $out

# Block clock pins against the level mean
set out [open $::env(SKEW_PINS_OUT) w]
puts $out [join {corner kind pin clock arrival_ps level_mean_ps minus_mean_ps} \t]
foreach root [lsort [dict keys $by_root]] {
  if {[string first . $root] >= 0} continue
  lassign [stats [dict get $by_root $root]] mean low high count
  lassign [stats [expr {[dict exists $by_root $root.gated] ? [dict get $by_root $root.gated] : {}}]] gated_mean - - gated_count
  lassign [stats [expr {[dict exists $by_root $root.free] ? [dict get $by_root $root.free] : {}}]] free_mean - - free_count
  puts $out [join [list $corner registers "all $count" $root $mean $mean 0.00] \t]
  puts $out [join [list $corner registers "min" $root $low $mean [format %.2f [expr {$low - $mean}]]] \t]
  puts $out [join [list $corner registers "max" $root $high $mean [format %.2f [expr {$high - $mean}]]] \t]
  puts $out [join [list $corner registers "gated $gated_count" $root $gated_mean $mean [offset $gated_mean $mean]] \t]
  puts $out [join [list $corner registers "free $free_count" $root $free_mean $mean [offset $free_mean $mean]] \t]
  puts "clock_skew: $root, $count registers, mean $mean ps, from $low to $high ps ($gated_count gated, $free_count free)"
}
foreach entry $blocks {
  lassign $entry pin kind root gate arrival
  if {![dict exists $level_mean $root]} { fail "$pin hangs on $root, which clocks no register" }
  set mean [dict get $level_mean $root]
  puts $out [join [list $corner $kind $pin $root [format %.2f $arrival] $mean [format %.2f [expr {$arrival - $mean}]]] \t]
}
close $out
lassign [stats $differences] mean low high count
puts "clock_skew: [dict size $by_gate] gates, $count with free flops within $radius um,\
  gated minus free mean $mean ps, from $low to $high ps"
puts "clock_skew: [llength $blocks] block clock pins, tables in $::env(SKEW_GATES_OUT) and $::env(SKEW_PINS_OUT)"
