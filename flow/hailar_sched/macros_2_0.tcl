# Store columns and partition stack of release 2.0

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

# find the store macros by bank and slice
set store {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  if {![regexp {u_bank([0-3])\W+u_ram([0-3])$} [$inst getName] -> bank slice]} {
    utl::error FLW 901 "macros: store macro [$inst getName] has no bank and slice in its name"
  }
  dict set store $bank $slice $inst
}
set found [llength [concat {*}[lmap bank [dict keys $store] { dict values [dict get $store $bank] }]]]
if {$found != 16} {
  utl::error FLW 902 "macros: found $found store macros, expected 16"
}

# place the two store columns at the west core edge
# Each bank is a 2 x 2 block, bank 0 at the north. The upper row holds the
# upper half of the line (slices 3 and 2) and the lower row slices 1 and 0.
# The odd slices go in the east column, next to the crossbar. MY puts every
# macro's pins, which all lie on its west edge on M4, on its east edge: the
# east column's face the crossbar, and the west column's face the channel,
# from which they cross the east column on M6. A y on the 48 nm grid keeps
# the pins on M4 tracks.
set columns [list $core_left [expr {$core_left + $::store_east_offset}]]
for {set bank 0} {$bank < 4} {incr bank} {
  foreach {row slices} {0 {2 3} 1 {0 1}} {
    set slot [expr {2 * $bank + $row}]
    set y [expr {floor(($core_top - ($slot + 1) * $::ram_height - $slot * $::ram_gap) / 0.048 + 1e-6) * 0.048}]
    foreach slice $slices x $columns {
      ::hailar_place [dict get $store $bank $slice] $x $y MY
    }
  }
}
puts [format "macros: store columns at x %.3f and %.3f, from y %.3f to %.3f" {*}$columns $y $core_top]

# clear the rows of both columns and the channel between them
# The channel is a wiring channel for the west column's pins. Logic placed
# there sends its nets east over the east column, where M6 is the only free
# layer, and each placed cell would need a spare cluster of its own.
set store_right [expr {round(($core_left + $::store_east_offset + $::ram_width + $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set cleared 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $store_right} continue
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
puts [format "macros: cleared %d rows from x %.2f to %.2f um" $cleared $core_left [expr {double($store_right) / $dbu}]]

# stack the partitions east of the strip, as in the earlier releases
set lane_x [expr {$core_right - $::east_width - $::halo - $::lane_width}]
set lane_x [expr {$core_left + floor(($lane_x - $core_left) / $::site_grid) * $::site_grid}]
set pitch [expr {min($::lane_height + $::channel_max, ($::core_height - $::lane_height) / 3.0)}]
set pitch [expr {floor($pitch / $::row_grid) * $::row_grid}]
set stack [expr {3 * $pitch + $::lane_height}]
set stack_top [expr {$core_top - floor(($::core_height - $stack) / 2.0 / $::row_grid) * $::row_grid}]
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [$block findInst u_lane$lane]
  if {$inst eq "NULL"} {
    utl::error FLW 903 "macros: partition u_lane$lane not found"
  }
  set y [expr {$stack_top - $lane * $pitch - $::lane_height}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $::row_grid) * $::row_grid}]
  ::hailar_place $inst $lane_x $y R0
  puts [format "macros: u_lane%d at (%.3f, %.3f)" $lane $lane_x $y]
}
puts [format "macros: partition channels %.2f um" [expr {$pitch - $::lane_height}]]

# keep the top's logic out of the far part of the partition channels
# The narrower strip leaves the placer room only along the channels between
# the partitions, where the barrier unit spread over their whole 100 um length
# and took 80 spare clusters in place of about 50. Logic may use the first
# TOP_CHANNEL_LOGIC um of each channel beside the strip.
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
