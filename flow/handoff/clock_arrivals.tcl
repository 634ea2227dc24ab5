# Mean clock arrival at a level's registers
# Each corner is read in a session of its own, as the views are.

set level $::env(ARRIVAL_LEVEL)
set corner $::env(ARRIVAL_CORNER)
set out $::env(ARRIVAL_OUT)
set name ${level}_$corner
file mkdir $out

puts "clock_arrivals: $level at $corner from $::env(ARRIVAL_DB)"
foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
read_db $::env(ARRIVAL_DB)

# Read the level's own constraints behind the built trees
# Sourcing them loads the sign-off helper, whose mean is the one that the
# budgets were closed against.
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# extract the routed metal
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write each clock's mean arrival and the register nearest it
# The reference register's own early and late arrival are kept too, because
# sign-off times the budgets from that register's clock path.
set channel [open $out/$name.arrivals w]
foreach clock_name $::env(ARRIVAL_CLOCKS) {
  set mean [mean_clock_arrival $clock_name]
  if {![string is double -strict $mean] || $mean <= 0.0} {
    puts "clock_arrivals: FAIL, no arrival of $clock_name at $level's registers"
    exit 1
  }
  set reference [dict get [at_mean_arrival $clock_name] -reference_pin]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  puts $channel [format "%s %s %.1f %s %.1f %.1f" $clock_name $corner $mean [get_full_name $reference] $early $late]
  puts [format "clock_arrivals: %s %s mean %.1f ps, reference %s early %.1f late %.1f" \
    $clock_name $corner $mean [get_full_name $reference] $early $late]
}
close $channel
