# Top synthesis with gatesyn
#
# Run as: gatesyn tools/synth_top.tcl
# It takes the settings of tools/synth.tcl from the environment, and also
# SYNTH_BLACKBOXES: modules that are hardened apart and have no Liberty yet,
# and SYNTH_EFFORT, gatesyn's mapping effort, left at its default when unset.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts stderr "synth_top: $name is not set"
  exit 1
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir
set_thread_count [setting NUM_CORES 8]

# read cells, then macros and partitions
puts "synth_top: reading libraries"
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE]

# keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# box the partitions that have no Liberty yet
set boxes {}
foreach module [setting SYNTH_BLACKBOXES none] {
  if {$module ne "none"} { lappend boxes -blackbox $module }
}
puts "synth_top: reading $top"
read_rtl -top $top {*}$boxes {*}[setting SYNTH_SOURCES]
link_design $top

# constraints of the functional mode
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth_top: [llength $gates] clock gates kept"

puts "synth_top: building"
# map at the effort asked, else at the default
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out_dir/stages

report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist $out_dir/$top.v
puts "synth_top: wrote $out_dir/$top.v"
