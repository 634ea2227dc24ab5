# Partition abstract at one corner
# Write each corner in a session of its own, because with several corners
# loaded every view gets the slow corner's clock-to-output.

set top $::env(ABSTRACT_TOP)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
file mkdir $out

puts "abstract: $top at the $corner corner from $::env(ABSTRACT_DB)"
foreach lib $::env(ABSTRACT_LIBS) { read_liberty $lib }
read_db $::env(ABSTRACT_DB)

# Behind a built tree, port budgets count from the mean clock arrival
if {$::env(ABSTRACT_PROPAGATED)} { set ::clock_tree_built 1 }
read_sdc $::env(ABSTRACT_SDC)
if {$::env(ABSTRACT_PROPAGATED)} { set_propagated_clock [all_clocks] }

# Extract a routed stage, else estimate from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ABSTRACT_EXTRACT)} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Leave the source latency out, since the top's tree supplies it
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
puts "abstract: wrote $out/${top}_$corner.lib"

if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  puts "abstract: wrote $out/$top.lef"
}

# Record the registers' clock latency for the top's port budgets
# A view hides the partition's registers from the top's mean clock arrival,
# which the flat timing counts, so the top's flow reads their count and mean
# latency from this file. Each is kept at several slews of the clock port,
# because the top's tree sets that slew.
if {[info exists ::env(ABSTRACT_SINKS)] && $::env(ABSTRACT_SINKS)} {
  source [file join [file dirname [info script]] view_arrival.tcl]
  write_clock_sinks $out/${top}_$corner.sinks $top $corner
}
