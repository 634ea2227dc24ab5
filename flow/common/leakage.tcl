# Leakage of a routed database at one corner

proc fail {message} {
  puts "FAIL leakage: $message"
  exit 1
}

foreach name {LEAK_CORNER LEAK_LIBS LEAK_DB LEAK_SDC LEAK_SPEF LEAK_ACTIVITY LEAK_OUT LEAK_SUMMARY} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(LEAK_LIBS) [list $::env(LEAK_DB) $::env(LEAK_SDC) $::env(LEAK_SPEF) $::env(LEAK_ACTIVITY)]] {
  if {![file exists $file]} { fail "missing $file" }
}
set corner $::env(LEAK_CORNER)
set partitions [expr {[info exists ::env(LEAK_PARTITIONS)] ? $::env(LEAK_PARTITIONS) : {}}]

# Count the leakage groups that carry a when condition
proc leakage_states {file} {
  set channel [open $file r]
  if {[string match *.gz $file]} { zlib push gunzip $channel }
  set groups 0
  set conditional 0
  set cells 0
  set flat 0
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(} $line]} { incr cells }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} { incr flat }
    if {[regexp {^\s*leakage_power\s*\(\s*\)} $line]} {
      incr groups
      set inside 1
    } elseif {$inside && [regexp {^\s*when\s*:} $line]} {
      incr conditional
      set inside 0
    } elseif {$inside && [string match *\}* $line]} {
      set inside 0
    }
  }
  close $channel
  return [list $cells $groups $conditional $flat]
}

puts "leakage: corner $corner"
set states {}
foreach lib $::env(LEAK_LIBS) {
  lassign [leakage_states $lib] cells groups conditional flat
  lappend states [list [file tail $lib] $cells $groups $conditional $flat]
  puts [format "leakage: %-45s %3d cells, %5d leakage groups, %5d with a when condition, %3d cell values" \
    [file tail $lib] $cells $groups $conditional $flat]
  read_liberty $lib
}

read_db $::env(LEAK_DB)
set ::clock_tree_built 1
read_sdc $::env(LEAK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEAK_SPEF)

# Read the workload's activity
# The file ends with a loop that applies its own table. That loop is skipped
# here because the densities are applied below per pin and port.
set channel [open $::env(LEAK_ACTIVITY) r]
set number 0
set skipped 0
set in_loop 0
array set activity {}
while {[gets $channel line] >= 0} {
  incr number
  if {$in_loop} {
    incr skipped
  } elseif {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      fail "line $number of $::env(LEAK_ACTIVITY) has no numbers: $line"
    }
    set activity([subst -nocommands -novariables $name]) [list $density $duty]
  } elseif {[string match "foreach *" $line]} {
    set in_loop 1
    incr skipped
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line $number of $::env(LEAK_ACTIVITY): $line"
  }
}
close $channel
if {![array size activity]} { fail "no activity in $::env(LEAK_ACTIVITY)" }

# Apply the densities and duties
# Densities are in transitions per second and set_power_activity takes them
# per ps, the libraries' time unit.
array set applied {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists activity($name)]} continue
  lassign $activity($name) density duty
  set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
  set applied($name) 1
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {![info exists activity($name)]} continue
  set applied($name) 1
  if {[get_property $port direction] ne "input"} continue
  lassign $activity($name) density duty
  set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
}
set unmatched [expr {[array size activity] - [array size applied]}]
puts "leakage: [array size applied] of [array size activity] activities applied, $skipped lines of the file's own loop skipped"
if {$unmatched} {
  set names {}
  foreach name [array names activity] {
    if {![info exists applied($name)]} { lappend names $name }
  }
  fail "$unmatched activities name no pin or port, such as [lrange $names 0 4]"
}

# leakage per instance
set sta_corner [sta::cmd_corner]
set out [open $::env(LEAK_OUT) w]
puts $out "instance\tcell\tvt\tleakage_w"
set by_vt [dict create]
set by_kind [dict create]
set total 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set leakage [lindex [sta::instance_power $inst $sta_corner] 2]
  set vt -
  regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt
  if {$vt ne "-"} {
    set kind cells
  } elseif {$cell in $partitions} {
    set kind partitions
  } else {
    set kind macros
  }
  puts $out [join [list [get_full_name $inst] $cell $vt $leakage] \t]
  dict set by_vt $vt [expr {([dict exists $by_vt $vt] ? [dict get $by_vt $vt] : 0.0) + $leakage}]
  dict set by_kind $kind [expr {([dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0.0) + $leakage}]
  set total [expr {$total + $leakage}]
}
close $out

# Write the summary
set summary [open $::env(LEAK_SUMMARY) w]
puts $summary "corner\tgroup\tname\tleakage_uw"
foreach vt {R L SL} {
  set value [expr {[dict exists $by_vt $vt] ? [dict get $by_vt $vt] : 0.0}]
  puts $summary [join [list $corner vt $vt [format %.4f [expr {$value * 1e6}]]] \t]
}
foreach kind {cells macros partitions} {
  set value [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0.0}]
  puts $summary [join [list $corner kind $kind [format %.4f [expr {$value * 1e6}]]] \t]
}
puts $summary [join [list $corner total all [format %.4f [expr {$total * 1e6}]]] \t]
foreach entry $states {
  lassign $entry lib cells groups conditional flat
  puts $summary [join [list $corner library $lib "$cells cells, $groups groups, $conditional with when, $flat cell values"] \t]
}
close $summary
puts [format "leakage: %s total %.3f uW (cells %.3f uW), table in %s" $corner [expr {$total * 1e6}] \
  [expr {([dict exists $by_kind cells] ? [dict get $by_kind cells] : 0.0) * 1e6}] $::env(LEAK_SUMMARY)]
