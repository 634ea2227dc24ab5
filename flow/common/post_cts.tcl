# Constraints after the clock tree
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
# BLOCK_SDC names the file, since the flow no longer holds SDC_FILE here.

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# reorder the chains along the tree's branches
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
