# Repair rounds and recovery on the routed database
# Each round repairs setup and hold, then routes the touched nets again. The
# new wires of one round cost setup that its own estimate did not see, so a
# further round repairs what they took. Delay cells serve hold, as in
# route_recover.tcl.

set ::hold_cells [get_lib_cells -quiet {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {![llength $::hold_cells]} {
  error "route rounds: no delay cells in the libraries"
}
set rounds $::env(ROUTE_REPAIR_ROUNDS)
if {![string is integer -strict $rounds] || $rounds < 1} {
  error "route rounds: ROUTE_REPAIR_ROUNDS is $rounds, a count of one or more expected"
}

# Extract ahead of the first round, whose constraints place the port budgets
# by the clock arrivals of the routed tree
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# repair in rounds
unset_dont_use $::hold_cells
for {set ::route_round 1} {$::route_round <= $rounds} {incr ::route_round} {
  puts "route rounds: round $::route_round of $rounds"
  source [file join [file dirname [info script]] route_repair.tcl]
}

# Mend the hold ends that the rounds left under the margin, each with one
# delay cell ahead of its pin, where setup has room for it. The repair leaves
# a few such ends, mostly scan inputs whose window between the tight budget
# and the hold check is narrow.
proc ::route_mend_hold {block hold_margin setup_room} {
  set cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  if {$cell eq ""} {
    error "route rounds: no delay cell HB1xp67_ASAP7_75t_R"
  }
  set ends {}
  foreach pin [sta::endpoints] {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || $hold >= $hold_margin} continue
    if {![string is double -strict $setup] || $setup < $setup_room} {
      puts [format "route rounds: %s misses hold by %.1f ps, and setup has %s ps, no room to mend" \
        [get_full_name $pin] [expr {$hold_margin - $hold}] $setup]
      continue
    }
    lappend ends $pin
  }
  if {![llength $ends]} { return 0 }

  # remember every cell, to find what the mend adds
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  set count 0
  foreach pin $ends {
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name mend_hold_$count -net_name mend_hold_net_$count
    puts [format "route rounds: delay cell ahead of %s" [get_full_name $pin]]
    incr count
  }

  # legalize the new cells alone, then route their nets
  set locked {}
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  return $count
}

if {[info exists ::env(ROUTE_MEND_HOLD)] && $::env(ROUTE_MEND_HOLD)} {
  for {set pass 1} {$pass <= 2} {incr pass} {
    set mended [::route_mend_hold [ord::get_db_block] $::env(ROUTE_HOLD_MARGIN) [expr {$::env(ROUTE_SETUP_MARGIN) + 30}]]
    ::route_repair_summary "mend pass $pass, $mended delay cells"
    if {!$mended} break
  }
}
set_dont_use $::hold_cells

# recover hold buffers, threshold voltage and size where slack allows
if {$::env(RECOVER_STAGE)} {
  source [file join [file dirname [info script]] recover.tcl]
} else {
  puts "route rounds: RECOVER_STAGE is 0, recovery left out"
}
