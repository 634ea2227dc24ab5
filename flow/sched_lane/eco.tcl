# Read-port ECO on the released partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_START_VARIANT)/6_final.odb 5_route.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set prefix eco_read_port_
set hold_margin $::env(ROUTE_HOLD_MARGIN)

# Report setup and hold at both corners, in ns.
proc ::eco_summary {label} {
  set line "eco: $label"
  foreach name $::env(CORNERS) {
    set setup [worst_slack -max -corner $name]
    set hold [worst_slack -min -corner $name]
    append line [format ", %s setup %.4f hold %.4f" $name [expr {$setup / 1000.0}] [expr {$hold / 1000.0}]]
  }
  puts $line
  return $line
}

# Extract the routed wires and read them under each corner.
proc ::eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# constraints behind the built tree
set ::clock_tree_built 1
read_sdc $results/5_route.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
::eco_extract $results/6_0_eco_start.spef
set before_line [::eco_summary "release 1.0"]

# every cell of the start, to find what the ECO changes
set start [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Fix every released cell in place while the added cells are placed, and give
# each its own status back after.
proc ::hold_released {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] || [lsearch -exact $::taps $inst] >= 0} {
      $inst setPlacementStatus FIRM
    }
  }
}

proc ::release_released {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    } elseif {[lsearch -exact $::taps $inst] >= 0} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Find the registers by name, brackets unescaped and the mapping suffix dropped.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name "" name
  dict set registers $name $inst
}

proc ::register_output {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  set inst [dict get $::registers $name]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: register $name has no QN net"
  }
  return [$iterm getNet]
}

proc ::cell_pin {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [dict get $::registers $inst_name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# inputs of the added logic, bit by bit as the synthesized ports count them
set inputs [dict create]
for {set t 0} {$t < 32} {incr t} {
  for {set b 0} {$b < 3} {incr b} {
    dict set inputs "state_n\[[expr {$t * 3 + $b}]\]" [::register_output "u_thread_table.g_thread\[$t\].state_q\[$b\]"]
  }
  for {set b 0} {$b < 2} {incr b} {
    dict set inputs "pc_word_n\[[expr {$t * 2 + $b}]\]" [::register_output "u_thread_table.g_thread\[$t\].pc_q\[$b\]"]
  }
  dict set inputs "present_n\[$t\]" [::register_output "u_instruction_buffer.g_thread\[$t\].present_q"]
  dict set inputs "pick_onehot_n\[$t\]" [::register_output "u_picker.pick_onehot_q\[$t\]"]
  dict set inputs "cur_slot_n\[$t\]" [::register_output "u_thread_table.g_thread\[$t\].cur_q"]
}
for {set t 1} {$t < 32} {incr t} {
  dict set inputs "after_n\[$t\]" [::register_output "u_instruction_buffer.u_refill_select.after_q\[$t\]"]
}
for {set b 0} {$b < 5} {incr b} {
  dict set inputs "read_thread_n\[$b\]" [::register_output "u_instruction_buffer.read_thread_q\[$b\]"]
}
dict set inputs read_valid_n [::register_output "u_instruction_buffer.read_valid_q"]
dict set inputs reset_n_n [::register_output "reset_n"]

# the old mux outputs, taken at the low macro's pins and the word registers
for {set b 0} {$b < 6} {incr b} {
  dict set inputs "old_address\[$b\]" [[::cell_pin u_fetch_buffer.u_rf_lo "raddr_in\[$b\]"] getNet]
}
for {set b 0} {$b < 2} {incr b} {
  dict set inputs "old_word\[$b\]" [[::cell_pin "u_instruction_buffer.read_word_q\[$b\]" D] getNet]
}

# pins that the added outputs drive
set outputs [dict create]
for {set b 0} {$b < 6} {incr b} {
  set pins [list [::cell_pin u_fetch_buffer.u_rf_lo "raddr_in\[$b\]"] [::cell_pin u_fetch_buffer.u_rf_hi "raddr_in\[$b\]"]]
  if {$b > 0} {
    lappend pins [::cell_pin "u_instruction_buffer.read_thread_q\[[expr {$b - 1}]\]" D]
  }
  dict set outputs "read_address\[$b\]" $pins
}
for {set b 0} {$b < 2} {incr b} {
  dict set outputs "read_word\[$b\]" [list [::cell_pin "u_instruction_buffer.read_word_q\[$b\]" D]]
}
for {set t 1} {$t < 32} {incr t} {
  dict set outputs "after_next\[$t\]" [list [::cell_pin "u_instruction_buffer.u_refill_select.after_q\[$t\]" D]]
}
puts "eco: [dict size $inputs] inputs and [dict size $outputs] outputs found by name"

# Read the added cells: one instance a statement, pins by name.
set file [open $::env(ECO_CELLS)]
set text [read $file]
close $file
set cells {}
foreach {all master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\?\S+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $text] {
  if {$master in {module input output wire}} continue
  set connections {}
  foreach {whole pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    lappend connections $pin $net
  }
  lappend cells [list $master $name $connections]
}
if {[regexp {\n\s*assign\s} $text]} {
  error "eco: the added logic has assign statements, which this script does not read"
}
puts "eco: [llength $cells] cells to add"

set taps {}

# Take out the fillers and start incremental routing before the edits.
remove_fillers
global_route -start_incremental

# Create the cells and their nets.
set nets [dict create]
proc ::eco_net {name} {
  if {[dict exists $::inputs $name]} {
    return [dict get $::inputs $name]
  }
  if {![dict exists $::nets $name]} {
    set clean [string map {[ _ ] "" \\ ""} $name]
    set net [odb::dbNet_create $::block "${::prefix}net_[string trim $clean _]"]
    if {$net eq "NULL"} {
      error "eco: cannot create the net for $name"
    }
    dict set ::nets $name $net
  }
  return [dict get $::nets $name]
}

set db [ord::get_db]
set added {}
foreach cell $cells {
  lassign $cell master_name name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "$prefix[string trim [string map {\\ ""} $name] _]"]
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [::eco_net $net_name]
  }
  lappend added $inst
}

# Give each register that the added logic reads a buffer beside it, so that
# the register's own paths see one small pin more and not the added wires.
set tap_master [$db findMaster $::env(ECO_TAP_CELL)]
dict for {port net} $inputs {
  if {[string match "old_*" $port]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "eco: register net [$net getName] of $port has no driver or no added load"
  }
  set clean [string trim [string map {[ _ ] "" \\ ""} $port] _]
  set tap [odb::dbInst_create $block $tap_master "${prefix}tap_$clean"]
  set tapped [odb::dbNet_create $block "${prefix}net_tap_$clean"]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tapped
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tapped
  }
  $tap setLocation {*}[$driver getLocation]
  $tap setPlacementStatus PLACED
  lappend taps $tap
}
puts "eco: [llength $taps] tap buffers beside the registers"

# Move the driven pins to the added outputs.
set rewired_nets {}
dict for {port pins} $outputs {
  if {![dict exists $nets $port]} {
    error "eco: the added logic does not drive $port"
  }
  set net [dict get $nets $port]
  foreach iterm $pins {
    lappend rewired_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}
global_connect

# Remove the cells whose outputs now drive nothing, until none is left. Only
# combinational cells and buffers go, never registers, macros or clock cells.
proc ::net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set removed_nets 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
    if {[string match "ICG*" [$master getName]]} continue
    set driven 0
    set read 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr driven
      set net [$iterm getNet]
      if {$net ne "NULL" && [::net_is_read $net]} {
        set read 1
      }
    }
    if {$driven > 0 && !$read} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    set floating {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend floating [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $floating {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
      }
    }
  }
}
puts "eco: [llength $added] cells added, [llength $removed] cells and $removed_nets nets of the old logic removed"

# Start each added cell at the mean place of the cells that it connects to,
# over a few passes so that cells between added cells settle too.
set location [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 40} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $location $name]} {
          lassign [dict get $location $name] x y
        } elseif {[$neighbour getPlacementStatus] ne "NONE" && [lsearch -exact $added $neighbour] < 0} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set location [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $location [$inst getName]]} {
    error "eco: no connected cell gives [$inst getName] a place"
  }
  $inst setLocation {*}[dict get $location [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Legalize only the added cells: the released ones stay where they are.
proc ::eco_legalize {} {
  set fixed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}

# Destroy the wires of every net on a new, resized or moved cell, and of the
# given nets, then route them again.
proc ::eco_route {extra_nets} {
  set touched [dict create]
  foreach net $extra_nets {
    if {$net ne "NULL" && ![catch {$net getName}]} {
      dict set touched [$net getName] $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict get $::start $name] eq $now} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set rerouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
  return $rerouted
}

# Spread the added cells by global placement around the released cells,
# which stay locked, so that their pins do not crowd one spot.
::hold_released
global_placement -skip_initial_place -density $::env(ECO_PLACE_DENSITY) \
  -pad_left $::env(ECO_CELL_PAD) -pad_right $::env(ECO_CELL_PAD)
::release_released
set_placement_padding -instances $added -left $::env(ECO_CELL_PAD) -right $::env(ECO_CELL_PAD)
::eco_legalize
set_placement_padding -instances $added -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco: the legalizer moved $name, a cell of the released layout"
  }
}
set rerouted [::eco_route $rewired_nets]
::eco_extract $results/6_0_eco.spef
set added_line [::eco_summary "added logic routed"]
report_checks -path_delay max -group_path_count 10 -corner slow -fields {cap slew fanout} -digits 3 \
  > $::env(REPORTS_DIR)/6_0_eco_added.setup.rpt
report_checks -path_delay max -through [get_cells $prefix*] -group_path_count 5 -corner slow \
  -fields {cap slew fanout} -digits 3 > $::env(REPORTS_DIR)/6_0_eco_added_logic.setup.rpt
if {[info exists ::env(ECO_STOP_BEFORE_REPAIR)]} {
  exit
}

# Repair setup, then hold to the layout's margin, with extracted parasitics.
# Released cells are kept as they are, and only the added cells are sized
# and buffered.
set released {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    lappend released $inst
    $inst setDoNotTouch 1
  }
}
::hold_released
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
foreach inst $released {
  $inst setDoNotTouch 0
}
::eco_legalize
set repair_rerouted [::eco_route {}]
::eco_extract $results/6_0_eco.spef
set after_line [::eco_summary "repaired"]

# Fill the gaps again and connect the supplies.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# what the ECO changed, for the run record
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start $name] old_master x y orient
  if {$old_master ne [$master getName]} { dict incr counts resized }
  if {[list $x $y] ne [$inst getLocation]} { dict incr counts moved }
}
dict set counts removed [llength $removed]
set moved_file [open $::env(REPORTS_DIR)/6_0_eco_moved.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lrange [dict get $start $name] 1 2] ne [$inst getLocation]} {
    puts $moved_file $name
  }
}
close $moved_file
set summary [open $::env(REPORTS_DIR)/6_0_eco.summary w]
foreach line [list $before_line $added_line $after_line \
    "eco: [dict get $counts added] cells added ([llength $added] of the refill path), [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts moved] moved" \
    "eco: $rerouted nets routed again for the added logic, $repair_rerouted after the repair"] {
  puts $line
  puts $summary $line
}
close $summary
set removed_file [open $::env(REPORTS_DIR)/6_0_eco_removed.txt w]
puts $removed_file [join $removed "\n"]
close $removed_file

write_db $results/6_1_fill.odb
