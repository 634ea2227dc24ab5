# Placed pin table
# Settings: PIN_DB (a placed or final database) and PIN_TABLE (the file to
# write). Supply pins are left out, because the LEF view carries them.

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "pin_table: [$block getName] from $::env(PIN_DB)"

# find each signal pin's edge, layer and centre
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 960 "pin_table: $name is not placed"
  }
  set box [lindex [$bpin getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    utl::error FLW 961 "pin_table: $name lies inside the die"
  }
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set along [expr {$edge in {west east} ? -$y : $x}]
  lappend rows [list [lsearch {west north east south} $edge] $along $name $edge \
    [[$box getTechLayer] getName] $x $y]
}
if {![llength $rows]} {
  utl::error FLW 962 "pin_table: no signal pins in $::env(PIN_DB)"
}

# Write the pins edge by edge, north to south on the west and east edges and
# west to east on the others.
file mkdir [file dirname $::env(PIN_TABLE)]
set table [open $::env(PIN_TABLE) w]
puts $table "name\tedge\tlayer\tx\ty"
set counts {}
foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]] {
  lassign $row - - name edge layer x y
  puts $table [format "%s\t%s\t%s\t%.3f\t%.3f" $name $edge $layer $x $y]
  dict incr counts $edge
}
close $table
puts "pin_table: [llength $rows] pins ($counts), wrote $::env(PIN_TABLE)"
