# Stall-count ECO on the spare cells of release 1.4

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_START_VARIANT)/6_final.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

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
set before_line [::eco_summary "release 1.4"]

# every cell of the start, fill and taps included
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find the two registers by name, brackets unescaped and the mapping suffix dropped.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name "" name
  dict set registers $name $inst
}
foreach name {u_stats.stat_stall enable_q} {
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
}
set stall_flop [dict get $registers u_stats.stat_stall]
set enable_flop [dict get $registers enable_q]

# The stall register's next state, and the enable register's inverted output
# Both registers are scan flops with only QN, so the enable arrives inverted.
set stall_d [$stall_flop findITerm D]
set stall_next [$stall_d getNet]
set enable_n [[$enable_flop findITerm QN] getNet]
if {$stall_next eq "NULL" || $enable_n eq "NULL"} {
  error "eco: the stall register has no D net or the enable register no QN net"
}
puts "eco: stall register [$stall_flop getName] D net [$stall_next getName], enable register [$enable_flop getName] QN net [$enable_n getName]"

# A spare is free while every input is tied and no output is read.
proc ::is_free_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} { return 0 }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} { return 0 }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { return 0 }
      }
    }
  }
  return 1
}

proc ::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::distance {a b} {
  lassign [::center $a] ax ay
  lassign [::center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# free inverters and AND gates among the spares
set inverters {}
set ands {}
foreach inst [$block getInsts] {
  if {![::is_free_spare $inst]} continue
  set master [[$inst getMaster] getName]
  if {[string match INV* $master]} { lappend inverters $inst }
  if {[string match AND2* $master]} { lappend ands $inst }
}
puts "eco: [llength $inverters] free spare inverters and [llength $ands] free spare AND gates"
if {[llength $inverters] == 0 || [llength $ands] == 0} {
  error "eco: no free spare inverter or AND gate"
}

# Pick the pair with the shortest wires: enable register to inverter,
# inverter to AND gate, the old next-state driver to the AND gate, and the
# AND gate to the stall register.
set stall_driver ""
foreach iterm [$stall_next getITerms] {
  if {[$iterm isOutputSignal]} { set stall_driver [$iterm getInst] }
}
if {$stall_driver eq ""} {
  error "eco: the stall register's next state has no driver"
}
set best ""
foreach inverter $inverters {
  foreach and $ands {
    set length [expr {[::distance $enable_flop $inverter] + [::distance $inverter $and] \
      + [::distance $stall_driver $and] + [::distance $and $stall_flop]}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $inverter $and]
    }
  }
}
lassign $best length inverter and
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: spares %s and %s, %.1f um of wire by Manhattan distance" [$inverter getName] [$and getName] \
  [expr {double($length) / $dbu}]]

# Start incremental routing before the edits.
global_route -start_incremental

# Free the spares' inputs from their tie nets. The layout keeps spares and
# their tie nets out of repair with dont_touch, which the edit must lift.
set touched [dict create]
foreach spare [list $inverter $and] {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 0
    dict set touched [$net getName] $net
    $iterm disconnect
  }
}

# Connect the gated next state: D = next & enable, the enable inverted back.
proc ::output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: [$inst getName] has no output"
}
proc ::input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}
set enable_net [odb::dbNet_create $block eco_stall_enable]
set gated_net [odb::dbNet_create $block eco_stall_next]
[lindex [::input_pins $inverter] 0] connect $enable_n
[::output_pin $inverter] connect $enable_net
lassign [::input_pins $and] and_a and_b
$and_a connect $stall_next
$and_b connect $enable_net
[::output_pin $and] connect $gated_net
$stall_d disconnect
$stall_d connect $gated_net
foreach net [list $stall_next $enable_n $enable_net $gated_net] {
  dict set touched [$net getName] $net
}
foreach name [dict keys $touched] {
  if {[string match spare_* $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# Route only the touched nets again, on the lower layers where the router can.
set rerouted {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route again: [join $rerouted {, }]"
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
}
global_route -end_incremental
detailed_route -output_drc $reports/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Extract and time the changed layout.
::eco_extract $results/6_0_eco.spef
set after_line [::eco_summary "stall gate routed"]
report_checks -path_delay max -through [get_nets eco_stall_next] -corner slow -fields {cap slew fanout} \
  -digits 3 > $reports/6_0_eco_stall.setup.rpt
report_checks -path_delay min -through [get_nets eco_stall_next] -corner fast -fields {cap slew fanout} \
  -digits 3 > $reports/6_0_eco_stall.hold.rpt
report_checks -path_delay max -through [get_nets eco_stall_enable] -corner slow -fields {cap slew fanout} \
  -digits 3 >> $reports/6_0_eco_stall.setup.rpt

# Count what changed against the start: cells added, removed, resized and moved.
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $start $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start $name] old_master x y orient
  if {$old_master ne [[$inst getMaster] getName]} { dict incr counts resized }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { dict incr counts moved }
}
foreach name [dict keys $start] {
  if {![dict exists $now $name]} { dict incr counts removed }
}

# layers that the rerouted nets now use
set layers [dict create]
foreach name $rerouted {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
  }
}

set summary [open $reports/6_0_eco.summary w]
foreach line [list $before_line $after_line \
    "eco: spares used [$inverter getName] ([[$inverter getMaster] getName]) and [$and getName] ([[$and getMaster] getName])" \
    "eco: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts moved] moved" \
    "eco: [llength $rerouted] nets routed again: [join $rerouted {, }]" \
    "eco: layers of the rerouted nets: [join [lsort [dict keys $layers]] {, }]"] {
  puts $line
  puts $summary $line
}
close $summary
dict for {kind count} $counts {
  if {$count != 0} {
    error "eco: $count cells $kind, where a metal-only change allows none"
  }
}

write_db $results/6_1_fill.odb
