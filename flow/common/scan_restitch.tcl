# Scan chains by clock branch
# Each chain keeps its flops and ports. Within a chain the flops of one
# clock-tree leaf follow each other, leaves of one clock gate follow each
# other, and the old order by location decides the rest, so that most shift
# paths launch and capture on one leaf and need no hold buffer.

set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/scan_chains.tsv

# Return the leaf net of a flop's clock and the clock gate above it.
proc ::restitch_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list $leaf [$driver getName]]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [list $leaf free]
}

# Drive a chain's scan output from its new last flop. A buffer that drives
# only the port follows the flop; otherwise the port itself moves, because the
# old flop's output may feed logic through the same buffers.
proc ::restitch_move_scan_out {block chain old_last new_net} {
  set term [$block findBTerm "scan_out\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 952 "restitch: chain $chain has no scan_out port"
  }
  set port_net [$term getNet]
  set driver ""
  set loads 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$driver ne "" && $loads == 0 && [$driver getInst] ne $old_last
      && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]} }] 0]
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $new_net
    $buffer setDoNotTouch $kept
    return
  }
  $term disconnect
  $term connect $new_net
}

# Return what drives a net through buffers: a scan flop or a port.
proc ::restitch_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { lappend input $iterm }
    }
    if {[llength $input] != 1} break
    set net [[lindex $input 0] getNet]
  }
  return [list none ""]
}

# Return the flop of a list nearest a port, and its distance in um
proc ::restitch_nearest {block port flops} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    utl::error FLW 955 "restitch: no port $port to end a chain at"
  }
  set box [$term getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  list $best [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
}

# Return a chain's order with the leaf of the flop nearest its scan output
# last, that flop last, and the leaf of the flop nearest its scan input
# first, that flop first
proc ::restitch_ends_at_ports {block chain order} {
  lassign [::restitch_nearest $block "scan_out\[$chain\]" $order] last last_distance
  set last_leaf [lindex [::restitch_branch $last] 0]
  set rest {}
  set tail {}
  foreach flop $order {
    if {$flop eq $last} continue
    if {[lindex [::restitch_branch $flop] 0] eq $last_leaf} { lappend tail $flop } else { lappend rest $flop }
  }
  puts [format "restitch: chain %d ends at %s, %.1f um from scan_out, with %d flops of its leaf" \
    $chain [$last getName] $last_distance [expr {[llength $tail] + 1}]]
  lassign [::restitch_nearest $block "scan_in\[$chain\]" $rest] first first_distance
  if {$first eq ""} {
    return [concat $tail [list $last]]
  }
  set first_leaf [lindex [::restitch_branch $first] 0]
  set head {}
  set middle {}
  foreach flop $rest {
    if {$flop eq $first} continue
    if {[lindex [::restitch_branch $flop] 0] eq $first_leaf} { lappend head $flop } else { lappend middle $flop }
  }
  puts [format "restitch: chain %d starts at %s, %.1f um from scan_in, with %d flops of its leaf" \
    $chain [$first getName] $first_distance [expr {[llength $head] + 1}]]
  return [concat [list $first] $head $middle $tail [list $last]]
}

# Follow each chain in the database from its scan input
set heads [dict create]
set next [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [::restitch_source [[$inst findITerm SI] getNet]] kind source
  switch $kind {
    port {
      if {![regexp {^scan_in\[([0-9]+)\]$} $source -> chain]} {
        utl::error FLW 950 "restitch: [$inst getName] shifts from port $source"
      }
      dict set heads $chain $inst
    }
    flop { dict set next [$source getName] $inst }
  }
}
if {![dict size $heads]} {
  utl::error FLW 951 "restitch: no chain starts at a scan_in port"
}
set chains [dict create]
foreach chain [lsort -integer [dict keys $heads]] {
  set inst [dict get $heads $chain]
  set flops {}
  while {$inst ne ""} {
    lappend flops $inst
    set inst [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : ""}]
    if {[llength $flops] > 100000} { utl::error FLW 953 "restitch: chain $chain does not end" }
  }
  dict set chains $chain $flops
}
set chained 0
dict for {chain flops} $chains { incr chained [llength $flops] }
if {$chained != [dict size $heads] + [dict size $next]} {
  utl::error FLW 954 "restitch: $chained flops on chains, [expr {[dict size $heads] + [dict size $next]}] linked"
}

# Remove buffers that drove only a scan input before, and now drive nothing.
proc ::restitch_drop_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} { return 0 }
  set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} ? [$iterm getNet] : [continue]} }]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set removed 1
  foreach input $inputs { incr removed [::restitch_drop_dead $input] }
  return $removed
}

set ::restitch_old_nets {}
set report [open $report_path w]
puts $report "chain\tposition\tinstance"
set before 0
set after 0
dict for {chain flops} $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set in_net [[$first findITerm SI] getNet]
  set out_net [[$last findITerm QN] getNet]

  # Rank gates and leaves by the mean old position of their flops
  set position 0
  set sums [dict create]
  set keyed {}
  foreach flop $flops {
    lassign [::restitch_branch $flop] leaf gate
    dict incr sums "g:$gate" $position
    dict incr sums "gn:$gate"
    dict incr sums "l:$leaf" $position
    dict incr sums "ln:$leaf"
    lappend keyed [list $flop $gate $leaf $position]
    incr position
  }
  set ranked {}
  set previous_leaf ""
  foreach entry $keyed {
    lassign $entry flop gate leaf position
    set gate_rank [expr {double([dict get $sums "g:$gate"]) / [dict get $sums "gn:$gate"]}]
    set leaf_rank [expr {double([dict get $sums "l:$leaf"]) / [dict get $sums "ln:$leaf"]}]
    lappend ranked [list $flop $gate_rank $leaf_rank $position $leaf]
    if {$leaf ne $previous_leaf} { incr before }
    set previous_leaf $leaf
  }
  set order [lsort -real -index 1 [lsort -real -index 2 [lsort -integer -index 3 $ranked]]]
  set order [lmap entry $order { lindex $entry 0 }]

  # With SCAN_ENDS_AT_PORTS, start and end the chain beside its ports, where
  # the scan ports have a tight functional budget.
  if {[info exists ::env(SCAN_ENDS_AT_PORTS)] && $::env(SCAN_ENDS_AT_PORTS)} {
    set order [::restitch_ends_at_ports $block $chain $order]
  }

  # Keep a synchronizer's first stage off the end of the chain, because the
  # crossing check takes it for a path out of the synchronizer.
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # Move the scan output's loads to the new last flop
  set new_last [lindex $order end]
  set new_out_net [[$new_last findITerm QN] getNet]
  if {$new_out_net eq "NULL"} {
    set new_out_net [odb::dbNet_create $block "scan_restitch_${chain}_out"]
    [$new_last findITerm QN] connect $new_out_net
  }
  if {$new_out_net ne $out_net} {
    ::restitch_move_scan_out $block $chain $last $new_out_net
  }

  # link the flops in the new order
  set net $in_net
  set position 0
  set previous_leaf ""
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { lappend ::restitch_old_nets [[$si getNet] getName] }
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_restitch_${chain}_$position"]
      [$flop findITerm QN] connect $net
    }
    set leaf [lindex [::restitch_branch $flop] 0]
    if {$leaf ne $previous_leaf} { incr after }
    set previous_leaf $leaf
    puts $report "$chain\t$position\t[$flop getName]"
    incr position
  }
  puts "restitch: chain $chain, [llength $order] flops"
}
close $report
set removed 0
foreach name [lsort -unique $::restitch_old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [::restitch_drop_dead $net]
  }
}
puts "restitch: removed $removed buffers that drove only a scan input"
puts "restitch: leaf changes along the chains $before before, $after after"
