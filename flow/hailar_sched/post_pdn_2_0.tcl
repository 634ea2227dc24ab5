# Pins and supply points after the grid, release 2.0

# place the pins where release 1.4 has them
source [file join [file dirname [info script]] pins_2_0.tcl]

# write the bump points
source [file join [file dirname [info script]] supply_points.tcl]

# fix the return registers beside their partitions
source [file join [file dirname [info script]] return_registers.tcl]

# settings of the router's repair steps, kept with the router's other files
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
}
