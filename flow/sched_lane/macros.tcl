# Fetch-buffer macros in the west third

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# find the macros by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
  utl::error FLW 910 "macros: found [llength $macros] fetch-buffer macros, expected 2"
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Keep a strip west of the column, in which the west pins' wires run to the
# channels.
set strip [expr {$::env(LANE_WEST_STRIP)}]
set x [expr {$core_left + round($strip / 0.216) * 0.216}]
if {$x + $macro_width > $core_left + $core_width / 3.0} {
  utl::error FLW 911 "macros: the column does not fit in the west third"
}

# Stack the two macros with three equal channels, so that the west pins can
# cross the column above, between and below them. MY turns the pins, which
# lie on the west edge on M4, toward the core. A y on the 48 nm grid keeps
# them on M4 tracks.
set channel [expr {($core_height - 2 * $macro_height) / 3.0}]
set slot 0
foreach inst $macros {
  set y [expr {$core_bottom + ($slot + 1) * $channel + $slot * $macro_height}]
  set y [expr {round($y / 0.048) * 0.048}]
  $inst setOrient MY
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at (%.3f, %.3f) MY" [$inst getName] $x $y]
  incr slot
}
puts [format "macros: west strip %.2f um, channels %.2f um" [expr {$x - $core_left}] $channel]

# Clear the strip's rows beside the column, so that it stays a wiring
# channel. Logic placed there sends its nets east through the column's
# channels, which hold only about 340 tracks.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set column_bottom [expr {[[[lindex $macros 0] getBBox] yMin] - round($halo_y * $dbu)}]
set column_top [expr {[[[lindex $macros end] getBBox] yMax] + round($halo_y * $dbu)}]
set column_right [expr {[[[lindex $macros 0] getBBox] xMax] + round($halo_x * $dbu)}]
set cleared 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $column_bottom || [$box yMin] >= $column_top || [$box xMin] >= $column_right} continue
  set site [$row getSite]
  set width [$site getWidth]
  set skip [expr {int(ceil(double($column_right - [$box xMin]) / $width))}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set count [expr {[$row getSiteCount] - $skip}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$origin_x + $skip * $width}] $origin_y $orient HORIZONTAL \
    $count $width
  incr cleared
}
puts [format "macros: cleared %d strip rows from x %.2f to %.2f um" $cleared $core_left [expr {double($column_right) / $dbu}]]
