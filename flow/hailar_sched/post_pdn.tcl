# Pins and supply points after the grid

# place pins between the straps
source [file join [file dirname [info script]] pins.tcl]

# write the bump points
source [file join [file dirname [info script]] supply_points.tcl]

# fix the return registers beside their partitions
source [file join [file dirname [info script]] return_registers.tcl]
