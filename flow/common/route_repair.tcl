# Timing repair on the routed database
# Hold is repaired here, with extracted parasitics at each corner, to the
# margin that the measured difference between this flow's timing and the
# sign-off and flat timing justifies (ROUTE_HOLD_MARGIN, ps). The touched
# nets are then routed again.

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set hold_margin $::env(ROUTE_HOLD_MARGIN)
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0}]

# Report setup and hold at both corners, in ns.
proc ::route_repair_summary {label} {
  set line "route repair: $label"
  foreach name $::env(CORNERS) {
    set setup [worst_slack -max -corner $name]
    set hold [worst_slack -min -corner $name]
    append line [format ", %s setup %.4f hold %.4f" $name [expr {$setup / 1000.0}] [expr {$hold / 1000.0}]]
  }
  puts $line
}

# constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# extract once, and read the parasitics under each corner
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $results/5_2_route_extracted.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
::route_repair_summary "before"

# remember every cell, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Repair setup first, then hold, which keeps setup
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
# With ROUTE_HOLD_MISSED_ONLY, repair hold only where an end misses the
# margin. The hold repair also pads ends that meet the margin narrowly, so a
# round without a miss would add buffers that no end needs.
set hold_missed 1
if {[info exists ::env(ROUTE_HOLD_MISSED_ONLY)] && $::env(ROUTE_HOLD_MISSED_ONLY)} {
  set hold_missed 0
  foreach name $::env(CORNERS) {
    if {[worst_slack -min -corner $name] < $hold_margin} { set hold_missed 1 }
  }
}
if {$hold_missed} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_buffer_removal -verbose
} else {
  puts "route repair: hold meets the margin at every corner, no hold repair"
}

# Legalize only new and resized cells: the rest stay where they are
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net on a new, resized or moved cell
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "route repair: $added cells added, $changed changed, $rewired nets to route again"

global_route -end_incremental
detailed_route {*}$::all_args

# timing of the repaired routes
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
::route_repair_summary "after"
