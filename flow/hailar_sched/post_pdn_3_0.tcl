# Pins and supply points after the grid, release 3.0

# place the pins where release 1.4 has them, on the new edges
source [file join [file dirname [info script]] pins_3_0.tcl]

# write the bump points
source [file join [file dirname [info script]] supply_points.tcl]

# fix the return registers beside their partitions
source [file join [file dirname [info script]] return_registers.tcl]

# settings of the router's repair steps, kept with the router's other files
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
}

# remove the macro step's blockages in the east strip's dead ends
# u_lane0 and u_lane3 stand against the core's north and south edges, so the
# macro step fills the east strip beside them, between their halos and the
# core's corners, with soft blockages. That strip holds their lanes' port
# buffers, so only the halos are kept.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_right [[[$block findInst u_lane0] getBBox] xMax]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $lane_right + $halo_x} {
    puts [format "post pdn: removed the blockage from (%.2f, %.2f) to (%.2f, %.2f) um" \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    odb::dbBlockage_destroy $blockage
  }
}
