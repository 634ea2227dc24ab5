# Pin order file reader

# Return the rows of a pin order file as dicts of edge, layer, place and
# ports, in file order, with each row's ports in dictionary order. Every
# signal port of the block must match exactly one row, and every row at
# least one port. A pattern is literal except for "*".
proc ::pin_order_rows {path places} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  if {[lindex $lines 0] ne "edge\tlayer\tplace\tports"} {
    utl::error FLW 970 "pin order: $path does not start with the header edge, layer, place, ports"
  }

  # read the rows
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      utl::error FLW 971 "pin order: $path line $number has [llength $fields] fields, not 4"
    }
    lassign $fields edge layer place pattern
    if {$edge ni {west east north south}} {
      utl::error FLW 972 "pin order: $path line $number has no edge $edge"
    }
    if {[$tech findLayer $layer] eq "NULL"} {
      utl::error FLW 973 "pin order: $path line $number names no layer $layer"
    }
    if {$place ni $places} {
      utl::error FLW 974 "pin order: $path line $number places by $place, not one of $places"
    }
    set glob [string map {\\ \\\\ ? \\? [ \\[ ] \\]} $pattern]
    lappend rows [dict create edge $edge layer $layer place $place pattern $pattern glob $glob \
      line $number ports {}]
  }

  # match every signal port to its row
  set unmatched {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set found {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      if {[string match [dict get [lindex $rows $index] glob] $name]} {
        lappend found $index
      }
    }
    if {[llength $found] > 1} {
      set where [lmap index $found { dict get [lindex $rows $index] line }]
      utl::error FLW 975 "pin order: port $name matches the rows on lines [join $where {, }] of $path"
    }
    if {![llength $found]} {
      lappend unmatched $name
      continue
    }
    set row [lindex $rows $found]
    dict lappend row ports $name
    lset rows $found $row
  }
  if {[llength $unmatched]} {
    utl::error FLW 976 "pin order: [llength $unmatched] ports match no row of $path: [lrange $unmatched 0 9]"
  }

  # sort each row and refuse an empty one
  set result {}
  foreach row $rows {
    if {![llength [dict get $row ports]]} {
      utl::error FLW 977 "pin order: row [dict get $row pattern] on line [dict get $row line] of $path matches no port"
    }
    dict set row ports [lsort -dictionary [dict get $row ports]]
    lappend result $row
  }
  puts "pin order: [llength $result] rows from $path"
  return $result
}
