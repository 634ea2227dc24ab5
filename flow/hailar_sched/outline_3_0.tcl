# Top outline of release 3.0

# Return the width and height of a master in um, from its LEF.
proc ::hailar_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 900 "outline: master $name is not loaded"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Round a length up or down to a whole number of grid steps.
proc ::hailar_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc ::hailar_snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# read the two macro sizes
lassign [::hailar_master_size fakeram_256x64] ::ram_width ::ram_height
lassign [::hailar_master_size sched_lane] ::lane_width ::lane_height

# margins and strips, as in the earlier releases
set ::die_margin 2.16
set ::halo 2.16
set ::east_width $::env(TOP_EAST_WIDTH)
set ::channel_max 12.0
set ::row_grid 2.16
set ::site_grid 0.432
set ::ram_gap 0.096

# The store is two columns of four 256x64 macros with the pin channel between
# them. The east column's x lies on the 48 nm M4 and M5 grid, so the channel
# is at least TOP_STORE_CHANNEL wide.
set ::store_channel_min $::env(TOP_STORE_CHANNEL)
set ::store_east_offset [::hailar_snap_up [expr {$::ram_width + $::store_channel_min}] 0.048]
set ::store_channel [expr {$::store_east_offset - $::ram_width}]
set store_width [expr {$::store_east_offset + $::ram_width}]
set ::store_height [expr {4 * $::ram_height + 3 * $::ram_gap}]

# height from the partition stack on the row grid under the die's limit
# The pitch is the largest on the row grid that keeps the die within
# TOP_DIE_HEIGHT_MAX, and the channels within the 12 um limit.
set height_max $::env(TOP_DIE_HEIGHT_MAX)
set pitch [expr {min($::lane_height + $::channel_max, ($height_max - 2 * $::die_margin - $::lane_height) / 3.0)}]
set ::lane_pitch [::hailar_snap_down $pitch $::row_grid]
set ::core_height [expr {3 * $::lane_pitch + $::lane_height}]
if {$::core_height < $::store_height + 2 * $::halo} {
  utl::error FLW 906 [format "outline: store %.3f um does not fit a core of %.3f um" $::store_height $::core_height]
}

# width from the die's limit on the site grid
# The crossbar strip keeps what the store, the partitions and the east strip
# leave, and a strip under TOP_STRIP_MIN stops the floorplan.
set ::core_width [::hailar_snap_down [expr {$::env(TOP_DIE_WIDTH_MAX) - 2 * $::die_margin}] $::site_grid]
set ::strip_width [expr {$::core_width - $store_width - 3 * $::halo - $::lane_width - $::east_width}]
if {$::strip_width < $::env(TOP_STRIP_MIN)} {
  utl::error FLW 905 [format "outline: strip %.3f um, under the %.3f um that the crossbar needs" \
    $::strip_width $::env(TOP_STRIP_MIN)]
}
set die_width [expr {$::core_width + 2 * $::die_margin}]
set die_height [expr {$::core_height + 2 * $::die_margin}]

# hand the outline to the flow's floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::die_margin $::die_margin \
  [expr {$::die_margin + $::core_width}] [expr {$::die_margin + $::core_height}]]
puts [format "outline: partition %.3f x %.3f um, store macro %.3f x %.3f um" $::lane_width $::lane_height \
  $::ram_width $::ram_height]
puts [format "outline: store %.3f x %.3f um with a %.3f um channel, strip %.3f um" $store_width $::store_height \
  $::store_channel $::strip_width]
puts [format "outline: partition pitch %.3f um, channels %.3f um" $::lane_pitch [expr {$::lane_pitch - $::lane_height}]]
puts [format "outline: die %.3f x %.3f um, core %s" $die_width $die_height $::env(CORE_AREA)]
