# Pins at their released places
# Every signal pin is placed where the released pin table (PINS_TABLE) has it,
# on its layer, so that the block's edge stays as released. Pins on the west
# and east edges lie along x and those on the north and south along y, with
# the sizes that the pin placer gave them.

set block [ord::get_db_block]

# read the table
set file [open $::env(PINS_TABLE)]
set lines [split [string trim [read $file]] "\n"]
close $file
set pins {}
foreach line $lines {
  if {[string match "#*" $line] || [string match "name\t*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    utl::error FLW 951 "pins: can't read the line '$line' of $::env(PINS_TABLE)"
  }
  lappend pins $fields
}
if {![llength $pins]} {
  utl::error FLW 950 "pins: no pins in $::env(PINS_TABLE)"
}

# place them, and require that every signal port of this netlist is there
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  dict set ports [$term getName] 1
}
foreach pin $pins {
  lassign $pin name edge layer x y
  if {![dict exists $ports $name]} {
    utl::error FLW 952 "pins: released pin $name is no port of this netlist"
  }
  set size [expr {$edge in {west east} ? {0.084 0.024} : {0.024 0.084}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  dict unset ports $name
}
if {[dict size $ports]} {
  utl::error FLW 953 "pins: ports without a released place: [dict keys $ports]"
}
puts "pins: [llength $pins] pins placed as in $::env(PINS_TABLE)"
