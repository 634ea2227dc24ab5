# Repair of the routed top against the flat timing's references

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_spares.odb 5_route.sdc
set block [ord::get_db_block]

# The layout's constraints count the port budgets from the top's own
# registers, and the flat timing from the mean of all registers, partitions'
# included, which clock earlier in this layout. One repair round under
# constraints with those references (FLAT_MEND_SDC) adds the hold delay of
# the inputs and the setup of the outputs that the flat timing asks.
set ::env(BLOCK_SDC) $::env(FLAT_MEND_SDC)
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_5_mend_drc.rpt -droute_end_iter 64 -verbose 1]

# Time the routed tree with its parasitics first, because the mend
# constraints place their budgets by the routed clock arrivals when they are
# read.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_5_mend_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_mend_start.spef
}

# take out the fill, repair, and fill again
remove_fillers
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
source [file join [file dirname [info script]] .. common route_repair.tcl]
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
puts "flat mend: wrote $::env(RESULTS_DIR)/5_route.odb"
