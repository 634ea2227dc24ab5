# Spare clusters of release 3.0.1

# place the lattice's clusters, then drop those that it does not need
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common spare_prune.tcl]
