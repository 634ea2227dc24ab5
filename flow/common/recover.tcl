# Recovery on the repaired routes

set block [ord::get_db_block]
set corners $::env(CORNERS)
set hold_margin [expr {[info exists ::env(RECOVER_HOLD_MARGIN)] ? $::env(RECOVER_HOLD_MARGIN) : $::env(ROUTE_HOLD_MARGIN)}]
set setup_margin [expr {[info exists ::env(RECOVER_SETUP_MARGIN)] ? $::env(RECOVER_SETUP_MARGIN) : 20}]
set guard [expr {[info exists ::env(RECOVER_ROUTE_GUARD)] ? $::env(RECOVER_ROUTE_GUARD) : 3}]

# check the inputs
if {$block eq "NULL"} {
  utl::error FLW 980 "recover: no design loaded"
}
if {![llength $corners]} {
  utl::error FLW 981 "recover: CORNERS is empty"
}
foreach name $corners {
  if {[sta::find_corner $name] eq "NULL"} {
    utl::error FLW 982 "recover: corner $name is not defined"
  }
}
foreach value [list $hold_margin $setup_margin $guard] {
  if {![string is double -strict $value]} {
    utl::error FLW 983 "recover: margin $value is not a number"
  }
}

# Report slack at every corner in ns and leakage in uW, with the macros' own
# leakage left out because no swap can change it.
proc ::recover_summary {label} {
  set line "recover: $label"
  foreach name $::env(CORNERS) {
    set setup [worst_slack -max -corner $name]
    set hold [worst_slack -min -corner $name]
    set power [sta::design_power [sta::find_corner $name]]
    set leakage [expr {([lindex $power 2] - [lindex $power 18]) * 1e6}]
    append line [format ", %s setup %.4f hold %.4f leakage %.2f uW" $name [expr {$setup / 1000.0}] \
      [expr {$hold / 1000.0}] $leakage]
  }
  puts $line
}

# Worst slacks never fall below the margins, nor below where they start.
# Changes judged on the old wires keep a guard above the margins for the
# routes that they call for.
set floors {}
set guarded_floors {}
foreach name $corners {
  set setup [worst_slack -max -corner $name]
  set hold [worst_slack -min -corner $name]
  lappend floors $name [expr {min($setup_margin, $setup)}] [expr {min($hold_margin, $hold)}]
  lappend guarded_floors $name [expr {min($setup_margin + $guard, $setup)}] [expr {min($hold_margin + $guard, $hold)}]
}

proc ::recover_floors_met {floors} {
  foreach {name setup hold} $floors {
    if {[worst_slack -max -corner $name] < $setup || [worst_slack -min -corner $name] < $hold} {
      return 0
    }
  }
  return 1
}

proc ::recover_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Return the instance's cell, place and orientation.
proc ::recover_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Legalize new cells only, and take the wires off the nets that changed.
proc ::recover_legalize {block before} {
  set locked {}
  set touched [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      set master [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
      if {[$master getWidth] == [[$inst getMaster] getWidth] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    incr added
  }
  if {$added} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y orient
      if {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    }
    foreach net [::recover_signal_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  set rewired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rewired
  }
  puts "recover: $added cells added, $rewired nets to route again"
}

# extract the routes and read them under every corner
proc ::recover_extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

puts "recover: hold margin $hold_margin ps, setup margin $setup_margin ps, guard $guard ps"
::recover_summary "before"
set before [::recover_snapshot $block]
set start [clock seconds]
global_route -start_incremental

# Hold buffers
# A removal takes out the buffer and the wire into it, so the worst hold path
# through the buffer must keep its margin without both, at every corner. A
# removal that the full timing still refuses is undone with a new buffer.
set candidates {}
set hold_before 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  incr hold_before
  if {[$inst isDoNotTouch]} continue
  set cell [lindex [get_lib_cells -of_objects [get_cells $name]] 0]
  if {![get_property $cell is_buffer]} continue
  set usable 1
  foreach net [::recover_signal_nets $inst] {
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      set usable 0
    }
  }
  if {$usable} {
    lappend candidates $inst
  }
}
puts "recover: [llength $candidates] hold buffers to try"

set removed 0
set restored 0
set tried 0
suppress_message GRT 1347
foreach inst $candidates {
  incr tried
  set name [$inst getName]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]

  # predict the hold slack without the buffer
  set fits 1
  foreach corner $corners {
    set path [find_timing_paths -through $output -path_delay min -corner $corner -group_path_count 1]
    if {$path eq ""} {
      set fits 0
      break
    }
    set upstream ""
    set arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq $input} break
      set upstream [get_property $point arrival]
    }
    foreach point [get_property $path points] {
      if {[get_property $point pin] eq $output} {
        set arrival [get_property $point arrival]
      }
    }
    if {$upstream eq "" || $arrival eq ""
        || [get_property $path slack] - ($arrival - $upstream) < $hold_margin + $guard} {
      set fits 0
      break
    }
  }
  if {!$fits} continue

  # remember the loads and place, then remove
  set master [[$inst getMaster] getName]
  set location [lmap value [$inst getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  remove_buffers [list $name]
  if {[$block findInst $name] ne "NULL"} continue
  incr removed

  if {![::recover_floors_met $guarded_floors]} {
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins [get_pins $loads] \
      -location $location -buffer_name $name
    incr removed -1
    incr restored
  }
  if {$tried % 100 == 0} {
    puts "recover: $tried hold buffers tried, $removed removed"
  }
}
unsuppress_message GRT 1347
puts "recover: $removed of [llength $candidates] hold buffers removed, $restored put back, [expr {[clock seconds] - $start}] s"
::recover_legalize $block $before
global_route -end_incremental

# Threshold voltage
# Cells go to RVT in order of their setup slack, most first, in groups. A group
# that breaks a floor is undone and tried again in halves. Cells on a clock
# net stay, since their pin loads set the clock tree's arrivals. The swaps
# come after the global routing session, which would otherwise take the
# wires off every net of a swapped cell, although the flavours share their
# footprint and pins.
set ::recover_swapped [dict create SL 0 L 0]
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour] || [$inst isDoNotTouch]} continue
  set target [$db findMaster ${base}_ASAP7_75t_R]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth]
      || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]]} continue
  set usable 1
  foreach net [::recover_signal_nets $inst] {
    if {[$net getSigType] eq "CLOCK"} {
      set usable 0
    }
  }
  if {!$usable} continue
  set slack ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack ne "" && $slack >= $setup_margin} {
    lappend candidates [list $slack [$inst getName] [$master getName] ${base}_ASAP7_75t_R $flavour]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "recover: [llength $candidates] LVT and SLVT cells to try"

proc ::recover_try_swaps {group floors} {
  foreach swap $group {
    lassign $swap slack name master target
    replace_cell $name $target
  }
  if {[::recover_floors_met $floors]} {
    foreach swap $group {
      dict incr ::recover_swapped [lindex $swap 4]
    }
    return
  }
  foreach swap $group {
    lassign $swap slack name master target
    replace_cell $name $master
  }
  if {[llength $group] > 1} {
    set half [expr {[llength $group] / 2}]
    ::recover_try_swaps [lrange $group 0 [expr {$half - 1}]] $floors
    ::recover_try_swaps [lrange $group $half end] $floors
  }
}

set group_size 32
for {set first 0} {$first < [llength $candidates]} {incr first $group_size} {
  ::recover_try_swaps [lrange $candidates $first [expr {$first + $group_size - 1}]] $guarded_floors
  puts "recover: [expr {min($first + $group_size, [llength $candidates])}] cells tried,\
    [dict get $::recover_swapped SL] SLVT and [dict get $::recover_swapped L] LVT swapped"
}
::recover_summary "placed changes"

detailed_route {*}$::all_args
::recover_extract

# Repair what the new routes broke
# The removals were judged on the old wires. If the extracted routes miss a
# floor, the repair runs again and its changes are routed too.
if {![::recover_floors_met $floors]} {
  ::recover_summary "routed, below a floor"
  set setup_target $setup_margin
  foreach {name setup hold} $floors {
    set setup_target [expr {max(0, min($setup_target, $setup))}]
  }
  # With RECOVER_REPAIR_MISSED_ONLY, repair only the checks whose floor was
  # missed. A hold repair pads every end that meets hold narrowly and would put
  # back the buffers just removed, so RECOVER_MEND_HOLD mends the ends under
  # the hold margin with one delay cell each, as the repair rounds do.
  set repair_setup 1
  set repair_hold 1
  set mend_hold 0
  if {[info exists ::env(RECOVER_REPAIR_MISSED_ONLY)] && $::env(RECOVER_REPAIR_MISSED_ONLY)} {
    set repair_setup 0
    set repair_hold 0
    foreach {name setup hold} $floors {
      if {[worst_slack -max -corner $name] < $setup} { set repair_setup 1 }
      if {[worst_slack -min -corner $name] < $hold} { set repair_hold 1 }
    }
    if {$repair_hold && [info exists ::env(RECOVER_MEND_HOLD)] && $::env(RECOVER_MEND_HOLD)
        && [llength [info procs ::route_mend_hold]]} {
      set repair_hold 0
      set mend_hold 1
    }
  }
  set before [::recover_snapshot $block]
  global_route -start_incremental
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_target -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_target -skip_buffer_removal -verbose
  }
  ::recover_legalize $block $before
  global_route -end_incremental
  detailed_route {*}$::all_args
  ::recover_extract
  if {$mend_hold} {
    set mended [::route_mend_hold $block $hold_margin [expr {$setup_target + 30}]]
    ::recover_summary "mended $mended hold ends with delay cells"
  }
  if {![::recover_floors_met $floors]} {
    utl::warn FLW 984 "recover: the repaired routes still miss a floor"
  }
}

set hold_after 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_after
  }
}
puts "recover: hold buffers $hold_before to $hold_after, [dict get $::recover_swapped SL] SLVT and\
  [dict get $::recover_swapped L] LVT cells to RVT, [expr {[clock seconds] - $start}] s"
::recover_summary "after"
