# Placed design checks

set failures 0
puts "placed_checks: $::env(PLACED_DB) with $::env(PLACED_SDC)"

proc report {rule passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $rule $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Return the lines of a captured report that are not blank.
proc lines_of {text} {
  return [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$}]
}

# read the libraries and the design
foreach lib $::env(PLACED_LIBS) { read_liberty $lib }
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Read the constraints. Every warning fails, because a name that matches
# nothing only warns and leaves its constraint out.
set sdc_log ""
set read_failed [catch {tee -quiet -variable sdc_log [list read_sdc $::env(PLACED_SDC)]} message]
set warnings [lsearch -all -inline -regexp [lines_of $sdc_log] {WARNING|ERROR}]
if {$read_failed} { lappend warnings $message }
report constraints [expr {![llength $warnings]}] \
  "[llength $warnings] warnings reading [file tail $::env(PLACED_SDC)]: [lrange $warnings 0 4]"

# Check the timing setup. check_setup prints nothing when every endpoint
# is constrained and every register is clocked.
set setup_log ""
set setup_failed [catch {tee -quiet -variable setup_log {check_setup -verbose}} message]
set findings [lines_of $setup_log]
if {$setup_failed} { lappend findings $message }
set headlines [lsearch -all -inline -not -regexp $findings {^\s}]
report "timing setup" [expr {![llength $findings]}] "[llength $headlines] findings: [lrange $headlines 0 4]"
foreach line [lrange [lsearch -all -inline -regexp $findings {^\s}] 0 19] {
  puts "     $line"
}

# legal placement of the standard cells
set placement_log ""
set placement_failed [catch {tee -quiet -variable placement_log {check_placement -verbose}} message]
set faults [lines_of $placement_log]
if {$placement_failed} {
  lappend faults $message
}
report placement [expr {!$placement_failed}] "check_placement: [lrange $faults 0 4]"

# macros: placed, inside the core, on the grid, upright and apart
set core [$block getCoreArea]
set grid [expr {[[$block getTech] getManufacturingGrid]}]
if {$grid <= 0} { set grid 1 }
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set wrong {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend wrong "$name [$inst getPlacementStatus]"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend wrong "$name outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend wrong "$name off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend wrong "$name [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend wrong "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report macros [expr {[llength $macros] > 0 && ![llength $wrong]}] "[llength $macros] macros; wrong: [lrange $wrong 0 4]"

# supply pins of every instance on a supply net
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net }
}
set open {}
set count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr count
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report "supply pins" [expr {$count > 0 && ![llength $open]}] \
  "$count supply pins on [llength $supplies] nets; open: [lrange $open 0 4]"

# each supply net in one piece and fed from its ports
foreach net $supplies {
  set grid_log ""
  set failed [catch {tee -quiet -variable grid_log [list check_power_grid -net [$net getName]]} result]
  set passed [expr {!$failed && $result == 1}]
  set faults [lsearch -all -inline -regexp [lines_of $grid_log] {WARNING|ERROR}]
  if {$failed} { lappend faults $result }
  report "grid [$net getName]" $passed "check_power_grid: [lrange [lines_of $grid_log] 0 2] [lrange $faults 0 2]"
}
if {![llength $supplies]} {
  report grid 0 "no supply net"
}

puts "placed_checks: [expr {$failures ? "FAIL, $failures rules" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
