# Synthesis with gatesyn

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts stderr "synth: $name is not set"
  exit 1
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir
set_thread_count [setting NUM_CORES 8]

# Read standard cells first, since the first library sets the units
puts "synth: reading libraries"
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

puts "synth: reading $top"
read_rtl -top $top {*}[setting SYNTH_SOURCES]
link_design $top

# Read the constraints, which source the sign-off helper
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep the instantiated clock gates, also where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept"

puts "synth: building"
synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
