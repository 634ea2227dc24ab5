# Top outline from the macro sizes

# Return the width and height of a master in um, from its LEF.
proc ::hailar_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 900 "outline: master $name is not loaded"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Round a length up to a whole number of grid steps.
proc ::hailar_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# read the two macro sizes
lassign [::hailar_master_size fakeram_256x64] ::ram_width ::ram_height
lassign [::hailar_master_size sched_lane] ::lane_width ::lane_height

# margins and strips
# The die margin and the halos are whole rows and sites. The strip between
# the store column and the partitions holds the crossbar, the return
# registers and the west port buffers; the east strip holds the lane port
# buffers beside the partitions.
set ::die_margin 2.16
set ::halo 2.16
set ::strip_width $::env(TOP_STRIP_WIDTH)
set ::east_width $::env(TOP_EAST_WIDTH)
set ::channel_max 12.0
set ::row_grid 2.16
set ::site_grid 0.432

# The store macros stand two M4 tracks apart, because a wire into the lowest
# pin of one macro breaks M4 spacing to the obstruction of the macro below
# when they abut.
set ::ram_gap 0.096

# height from the taller of the store column and the partition stack
set column_height [expr {8 * $::ram_height + 7 * $::ram_gap}]
set stack_height [expr {4 * $::lane_height + 3 * 2 * $::halo}]
set ::core_height [::hailar_snap_up [expr {max($column_height, $stack_height)}] $::row_grid]

# width from west to east
set ::core_width [::hailar_snap_up [expr {$::ram_width + $::halo + $::strip_width + $::halo
  + $::lane_width + $::halo + $::east_width}] $::site_grid]

# hand the outline to the flow's floorplan step
set die_width [expr {$::core_width + 2 * $::die_margin}]
set die_height [expr {$::core_height + 2 * $::die_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::die_margin $::die_margin \
  [expr {$::die_margin + $::core_width}] [expr {$::die_margin + $::core_height}]]
puts "outline: partition $::lane_width x $::lane_height um, store macro $::ram_width x $::ram_height um"
puts [format "outline: die %.3f x %.3f um, core %s" $die_width $die_height $::env(CORE_AREA)]
