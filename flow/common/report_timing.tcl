# Timing of a saved stage at one corner

set out $::env(REPORT_OUT)
set name $::env(REPORT_NAME)
file mkdir $out

puts "timing: reading libraries and $::env(REPORT_DB)"
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)

# Behind a built tree, port budgets count from the mean clock arrival
if {$::env(REPORT_PROPAGATED)} { set ::clock_tree_built 1 }
read_sdc $::env(REPORT_SDC)
if {$::env(REPORT_PROPAGATED)} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed stage, else estimate from the placement
if {[info exists ::env(REPORT_EXTRACT)] && $::env(REPORT_EXTRACT)} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# summary and worst paths
set summary [open $out/$name.summary w]
foreach line [list \
  [format "wns_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]] \
  [format "tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]] \
  [format "hold_wns_ns %.3f" [expr {[sta::worst_slack -min] / 1000.0}]] \
  [format "hold_tns_ns %.3f" [expr {[sta::total_negative_slack -min] / 1000.0}]]] {
  puts "timing: $line"
  puts $summary $line
}
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/$name.hold.rpt
report_tns > $out/$name.tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$name.electrical.rpt
check_setup -verbose > $out/$name.check_setup.rpt

# every endpoint's slack, for comparing the levels' timing
if {[info exists ::env(REPORT_ENDPOINTS)] && $::env(REPORT_ENDPOINTS)} {
  source [file join [file dirname [info script]] endpoint_slacks.tcl]
  ::write_endpoint_slacks $out/$name.hold.tsv min
}

# netlist and DEF of the stage
write_verilog $out/$name.v
write_def $out/$name.def
puts "timing: reports in $out"
