# Top pins at release 1.4's places

set block [ord::get_db_block]

# read the table
set file [open $::env(TOP_PIN_BOXES)]
set pins {}
foreach line [split [string trim [read $file]] "\n"] {
  if {[string match "#*" $line] || [string match "name\t*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    utl::error FLW 955 "pins: can't read the line '$line' of $::env(TOP_PIN_BOXES)"
  }
  lappend pins $fields
}
close $file
if {![llength $pins]} {
  utl::error FLW 956 "pins: no pins in $::env(TOP_PIN_BOXES)"
}

# place each pin with release 1.4's layer, centre and size
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  dict set ports [$term getName] 1
}
foreach pin $pins {
  lassign $pin name layer x y width height
  if {![dict exists $ports $name]} {
    utl::error FLW 957 "pins: release 1.4's pin $name is no port of this netlist"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict unset ports $name
}
if {[dict size $ports]} {
  utl::error FLW 958 "pins: ports without a place in release 1.4: [dict keys $ports]"
}
puts "pins: [llength $pins] pins placed as in $::env(TOP_PIN_BOXES)"
