# Store columns and partition stack of release 3.0

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

proc ::hailar_place {inst x y orient} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# find the store macros by bank and half
set store {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {u_bank([0-3])\W+u_ram_(hi|lo)$} [$inst getName] -> bank half]} {
    utl::error FLW 901 "macros: store macro [$inst getName] has no bank and half in its name"
  }
  dict set store $bank $half $inst
}
set found [llength [concat {*}[lmap bank [dict keys $store] { dict values [dict get $store $bank] }]]]
if {$found != 8} {
  utl::error FLW 902 "macros: found $found store macros, expected 8"
}

# place the two store columns at the west core edge
# Each bank is a row of two macros, bank 0 at the north. The lower half of
# the line (bits 63:0) stands in the west column and the upper half in the
# east column, next to the crossbar. MY puts every macro's pins, which all
# lie on its west edge on M4, on its east edge: the east column's face the
# crossbar, and the west column's face the channel, from which they cross
# the east column on M6.
set column_x [dict create lo $core_left hi [expr {$core_left + $::store_east_offset}]]

# set the store's height so that the two longest returns are equal
# The read data pins lie in the macro's lower part, so bank 3's route north
# to u_lane0 would be longer than bank 0's south to u_lane3 with the store
# centred. A y on the 48 nm grid keeps the pins on M4 tracks.
set master [[ord::get_db] findMaster fakeram_256x64]
set read_top 0
foreach mterm [$master getMTerms] {
  if {![string match "rd_out*" [$mterm getName]]} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set read_top [expr {max($read_top, [$box yMax])}]
    }
  }
}
set read_top [expr {double($read_top) / $dbu}]
set bank_pitch [expr {$::ram_height + $::ram_gap}]
set store_bottom [expr {($core_top + $core_bottom - 3 * $bank_pitch - $read_top) / 2.0}]
set store_bottom [expr {floor($store_bottom / 0.048 + 1e-6) * 0.048}]
set store_top [expr {$store_bottom + 3 * $bank_pitch + $::ram_height}]
puts [format "macros: read data pins up to %.3f um in a macro, returns of %.2f um north and %.2f um south" \
  $read_top [expr {$core_top - $store_bottom}] [expr {$store_bottom + 3 * $bank_pitch + $read_top - $core_bottom}]]
for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$store_bottom + (3 - $bank) * $bank_pitch}]
  foreach half {lo hi} {
    ::hailar_place [dict get $store $bank $half] [dict get $column_x $half] $y MY
  }
  puts [format "macros: bank %d from y %.3f to %.3f" $bank $y [expr {$y + $::ram_height}]]
}
puts [format "macros: store columns at x %.3f and %.3f, from y %.3f to %.3f" \
  [dict get $column_x lo] [dict get $column_x hi] $store_bottom $store_top]

# clear the rows beside the store and in the channel between its columns
# The channel is a wiring channel for the west column's pins. Logic placed
# there sends its nets east over the east column, where M6 is the only free
# layer. North and south of the store the rows stay for the west-side logic.
set store_right [expr {round(($core_left + $::store_east_offset + $::ram_width + $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set store_low [expr {round(($store_bottom - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set store_high [expr {round(($store_top + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set cleared 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $store_right || [$box yMax] <= $store_low || [$box yMin] >= $store_high} continue
  set site [$row getSite]
  set width [$site getWidth]
  set skip [expr {int(ceil(double($store_right - [$box xMin]) / $width))}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set count [expr {[$row getSiteCount] - $skip}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$origin_x + $skip * $width}] $origin_y $orient HORIZONTAL \
    $count $width
  incr cleared
}
puts [format "macros: cleared %d rows from x %.2f to %.2f um between y %.2f and %.2f um" $cleared $core_left \
  [expr {double($store_right) / $dbu}] [expr {double($store_low) / $dbu}] [expr {double($store_high) / $dbu}]]

# stack the partitions east of the strip at the outline's pitch
set lane_x [expr {$core_right - $::east_width - $::halo - $::lane_width}]
set lane_x [expr {$core_left + floor(($lane_x - $core_left) / $::site_grid + 1e-9) * $::site_grid}]
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [$block findInst u_lane$lane]
  if {$inst eq "NULL"} {
    utl::error FLW 903 "macros: partition u_lane$lane not found"
  }
  set y [expr {$core_top - $lane * $::lane_pitch - $::lane_height}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $::row_grid) * $::row_grid}]
  ::hailar_place $inst $lane_x $y R0
  puts [format "macros: u_lane%d at (%.3f, %.3f)" $lane $lane_x $y]
}
puts [format "macros: partition channels %.2f um" [expr {$::lane_pitch - $::lane_height}]]

# keep the top's logic out of the far part of the partition channels
# Logic may use the first TOP_CHANNEL_LOGIC um of each channel beside the
# strip, as in release 2.0, so that the barrier unit does not spread along
# the channels' whole length.
set logic_reach $::env(TOP_CHANNEL_LOGIC)
for {set lane 0} {$lane < 3} {incr lane} {
  set upper [[$block findInst u_lane$lane] getBBox]
  set lower [[$block findInst u_lane[expr {$lane + 1}]] getBBox]
  set x0 [expr {[$upper xMin] + round($logic_reach * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x0 [$lower yMax] [$upper xMax] [$upper yMin]]
  # soft, because the channel's tap cells stand under it
  $blockage setSoft
  puts [format "macros: no logic in the channel below u_lane%d east of x %.2f um" $lane [expr {double($x0) / $dbu}]]
}
