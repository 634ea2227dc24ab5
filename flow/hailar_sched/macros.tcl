# Store column and partition stack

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
  dict set store [expr {2 * $bank + ($half eq "hi" ? 0 : 1)}] $inst
}
if {[dict size $store] != 8} {
  utl::error FLW 902 "macros: found [dict size $store] store macros, expected 8"
}

# stack the store column at the west core edge
# Bank 0 is at the north with its upper half (bits 127:64) above the lower.
# MY puts the macro pins, which all lie on its west edge on M4, on the east
# edge toward the crossbar. A y on the 48 nm grid keeps the pins on M4 tracks,
# and neighbours keep the gap that the outline allowed for.
for {set slot 0} {$slot < 8} {incr slot} {
  set y [expr {floor(($core_top - ($slot + 1) * $::ram_height - $slot * $::ram_gap) / 0.048 + 1e-6) * 0.048}]
  ::hailar_place [dict get $store $slot] $core_left $y MY
}
puts "macros: store column at x $core_left, from y $y to $core_top"

# stack the partitions east of the strip
# Channels are as wide as the core allows up to 12 um. Origins lie on the
# 2.16 um row grid and the 0.432 um site grid, so the partitions' rows and
# tracks line up with the top's.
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
