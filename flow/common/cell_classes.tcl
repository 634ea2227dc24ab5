# Cell classes of a routed database

foreach name {CLASS_DB CLASS_OUT CLASS_SUMMARY} {
  if {![info exists ::env($name)]} {
    puts "FAIL cell_classes: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CLASS_DB)]} {
  puts "FAIL cell_classes: no database $::env(CLASS_DB)"
  exit 1
}
set partitions [expr {[info exists ::env(CLASS_PARTITIONS)] ? $::env(CLASS_PARTITIONS) : {}}]

puts "cell_classes: reading $::env(CLASS_DB)"
read_db $::env(CLASS_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Buffers that the resizer adds carry these name prefixes. Port buffers
# count with them.
set repair_prefixes {rebuffer split wire max_cap max_length load_slew input output place}

proc value_of {table key default} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : $default}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc class_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return [expr {$cell in $::partitions ? "partition" : "macro"}]
  }
  if {[string match TAPCELL* $cell]} { return tap }
  if {[string match FILLER* $cell] || [string match DECAP* $cell]} { return fill }
  if {[string match ICG* $cell]} { return clock_gate }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} { return register }
  if {[regexp {^hold[0-9]+$} $name]} { return hold_buffer }
  if {[regexp {^(BUF|INV|HB)} $cell]} {
    set net [output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock_buffer }
    foreach prefix $::repair_prefixes {
      if {[string match ${prefix}* $name]} { return repair_buffer }
    }
  }
  return logic
}

# classify every instance
set out [open $::env(CLASS_OUT) w]
puts $out "instance\tcell\tclass\tvt\tarea_um2"
set count [dict create]
set area [dict create]
set vt_count [dict create]
set vt_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set class [class_of $inst]
  set vt -
  regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  puts $out [join [list [$inst getName] $cell $class $vt [format %.5f $cell_area]] \t]
  dict incr count $class
  dict set area $class [expr {[value_of $area $class 0.0] + $cell_area}]
  if {$class ni {tap fill macro partition}} {
    dict incr vt_count $vt
    dict set vt_area $vt [expr {[value_of $vt_area $vt 0.0] + $cell_area}]
  }
}
close $out

# Write the summary
set summary [open $::env(CLASS_SUMMARY) w]
puts $summary "group\tname\tcells\tarea_um2\tshare_pct"
set classes {clock_buffer clock_gate register hold_buffer repair_buffer logic tap fill macro partition}
foreach class $classes {
  puts $summary [join [list class $class [value_of $count $class 0] [format %.3f [value_of $area $class 0.0]] -] \t]
}
set placed 0
set placed_area 0.0
foreach class {clock_buffer clock_gate register hold_buffer repair_buffer logic} {
  incr placed [value_of $count $class 0]
  set placed_area [expr {$placed_area + [value_of $area $class 0.0]}]
}
puts $summary [join [list total "without taps, fill and blocks" $placed [format %.3f $placed_area] -] \t]
foreach vt {R L SL} {
  set cells [value_of $vt_count $vt 0]
  set share [expr {$placed ? 100.0 * $cells / $placed : 0.0}]
  puts $summary [join [list vt $vt $cells [format %.3f [value_of $vt_area $vt 0.0]] [format %.2f $share]] \t]
}
close $summary
puts "cell_classes: [$block getName], $placed cells besides taps, fill and blocks, [format %.1f $placed_area] um2"
foreach class $classes {
  puts [format "  %-14s %6d %10.3f um2" $class [value_of $count $class 0] [value_of $area $class 0.0]]
}
foreach vt {R L SL} {
  puts [format "  Vt %-11s %6d" $vt [value_of $vt_count $vt 0]]
}
