# Top pins of release 3.0 from release 1.4's, on the new edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign $::env(TOP_1_4_DIE) old_width old_height
set old_lane_y $::env(TOP_1_4_LANE_Y)
lassign $::env(TOP_1_4_STRIP) old_strip_left old_strip_right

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

# find the strip and the partitions in this floorplan
set store_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set store_right [expr {max($store_right, [[$inst getBBox] xMax])}]
  }
}
set lane_left [[[$block findInst u_lane0] getBBox] xMin]
set strip_left [expr {double($store_right) / $dbu + $::env(MACRO_ROWS_HALO_X)}]
set strip_right [expr {double($lane_left) / $dbu - $::env(MACRO_ROWS_HALO_X)}]
set lane_shift {}
for {set lane 0} {$lane < 4} {incr lane} {
  set y [expr {double([[[$block findInst u_lane$lane] getBBox] yMin]) / $dbu}]
  lappend lane_shift [expr {$y - [lindex $old_lane_y $lane]}]
}
puts [format "pins: strip from %.3f to %.3f um, partitions moved by %s um" $strip_left $strip_right \
  [join [lmap shift $lane_shift { format %.3f $shift }] " "]]

# Return the track of a layer nearest to a coordinate, in um.
proc ::hailar_nearest_track {layer_name value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set target [expr {round($value * $dbu)}]
  set best ""
  foreach track $tracks {
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

# map each pin onto the new edge
# West pins keep their share of the edge, east pins move with their
# partition, and scan pins are mapped from release 1.4's strip onto this one.
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  dict set ports [$term getName] 1
}
set used {}
set counts {west 0 east 0 north 0}
foreach pin $pins {
  lassign $pin name layer x y width height
  if {![dict exists $ports $name]} {
    utl::error FLW 957 "pins: release 1.4's pin $name is no port of this netlist"
  }
  if {$x < 1.0} {
    set edge west
    set y [::hailar_nearest_track $layer [expr {$y * $die_height / $old_height}]]
  } elseif {$x > $old_width - 1.0} {
    set edge east
    if {![regexp {^lane([0-3])_} $name -> lane]} {
      utl::error FLW 959 "pins: east pin $name belongs to no lane"
    }
    set x [expr {$die_width - ($old_width - $x)}]
    set y [::hailar_nearest_track $layer [expr {$y + [lindex $lane_shift $lane]}]]
  } elseif {$y > $old_height - 1.0} {
    set edge north
    set share [expr {($x - $old_strip_left) / ($old_strip_right - $old_strip_left)}]
    set x [::hailar_nearest_track $layer [expr {$strip_left + $share * ($strip_right - $strip_left)}]]
    set y [expr {$die_height - ($old_height - $y)}]
  } else {
    utl::error FLW 960 "pins: release 1.4's pin $name is on no edge that this release keeps"
  }
  set key [format "%s %s %.3f %.3f" $edge $layer $x $y]
  if {[dict exists $used $key]} {
    utl::error FLW 961 "pins: $name and [dict get $used $key] fall on one track of $layer"
  }
  dict set used $key $name
  dict incr counts $edge
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict unset ports $name
}
if {[dict size $ports]} {
  utl::error FLW 958 "pins: ports without a place in release 1.4: [dict keys $ports]"
}
puts "pins: [llength $pins] pins from $::env(TOP_PIN_BOXES): [dict get $counts west] west, \
[dict get $counts east] east, [dict get $counts north] north"
