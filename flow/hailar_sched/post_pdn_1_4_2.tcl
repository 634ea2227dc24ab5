# Pins and supply points after the grid, release 1.4.2

# release 1.4's pins, supply points and return registers
source [file join [file dirname [info script]] post_pdn.tcl]

# settings of the router's repair steps, kept with the router's other files,
# as in releases 2.0 and 3.0
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
}
