# Scan chains by location

proc ::scan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc ::scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_port_term {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 930 "scan: no port $name"
  }
  return $term
}

proc ::scan_port_net {block name} {
  set term [::scan_port_term $block $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Trace a clock pin back through buffers and clock gates to its port
proc ::scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set terms [$net getBTerms]
    if {[llength $terms]} { return [[lindex $terms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set next $iterm; break }
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# Put a buffer between a scan port and the chain, at the flop's place,
# because the port buffers were placed before the chains existed
proc ::scan_port_buffer {block name from to near} {
  set master [[ord::get_db] findMaster [::scan_setting SCAN_PORT_BUFFER BUFx2_ASAP7_75t_R]]
  regsub -all {\[([0-9]+)\]} $name {_\1} label
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_$label"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $from }
    if {[$iterm isOutputSignal]} { $iterm connect $to }
  }
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Keep it through the repairs, which remove buffers that they did not add
  $buffer setDoNotTouch 1
}

# Move a scan output from the tie that held it low in the RTL to a chain's
# end, through a buffer
proc ::scan_drive_output {block name net near} {
  set term [::scan_port_term $block $name]
  set old [$term getNet]
  $term disconnect
  regsub -all {\[([0-9]+)\]} $name {_\1} label
  set port_net [odb::dbNet_create $block "scan_port_net_$label"]
  $term connect $port_net
  ::scan_port_buffer $block $name $net $port_net $near
  if {$old eq "NULL" || [llength [$old getBTerms]]} return
  set drivers {}
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $old
  foreach inst $drivers {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} {
      puts "scan: removed [$inst getName], the tie of $name"
      odb::dbInst_destroy $inst
    }
  }
}

# Stitch the flops of one clock into the given chains
proc ::scan_stitch_group {block flops indexes report} {
  set in_port [::scan_setting SCAN_IN_PORT scan_in]
  set out_port [::scan_setting SCAN_OUT_PORT scan_out]
  set max_length [::scan_setting SCAN_MAX_LENGTH 2000]

  # Give the columns to the chains in the order of their scan_in pins
  set order {}
  foreach chain $indexes {
    set box [[::scan_port_term $block "$in_port\[$chain\]"] getBBox]
    lappend order [list $chain [$box xMin]]
  }
  set order [lsort -integer -index 1 $order]

  # Split the flops into columns of equal count, west to east
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set chains [llength $indexes]
  set start 0
  for {set column 0} {$column < $chains} {incr column} {
    set chain [lindex $order $column 0]
    set end [expr {($column + 1) * $count / $chains}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end
    if {[llength $members] > $max_length} {
      utl::error FLW 933 "scan: chain $chain has [llength $members] flops, over $max_length"
    }

    # Run south along the west half and back north along the east half, so
    # that both ends of the chain lie near the scan pins on the north edge
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $members $half end]]
    set path [concat $west $east]

    # Link the flops, behind a buffer on the scan input
    set first [lindex $path 0 0]
    set previous [odb::dbNet_create $block "scan_port_net_${in_port}_$chain"]
    ::scan_port_buffer $block "$in_port\[$chain\]" [::scan_port_net $block "$in_port\[$chain\]"] $previous $first
    set position 0
    foreach entry $path {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
        $output connect $previous
      }
      puts $report "$chain\t$position\t[$inst getName]"
      incr position
    }
    ::scan_drive_output $block "$out_port\[$chain\]" $previous $inst
    puts "scan: chain $chain, [llength $path] flops, from $in_port\[$chain\] to $out_port\[$chain\]"
  }
}

set block [ord::get_db_block]

# Collect the scan flops with their places, by clock port
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [::scan_clock_port $inst] [list $inst {*}[::scan_center $inst]]
  }
}
set count 0
dict for {clock members} $flops { incr count [llength $members] }
puts "scan: $count scan flops, clocked from [dict keys $flops]"
if {$count == 0} {
  utl::error FLW 931 "scan: no scan flops found"
}

# SCAN_GROUPS gives each clock its chains (clk:0,1,2,3 ring_clk:4), so that
# no chain mixes clock domains. Without it, a single clock gets chains 0 to
# SCAN_CHAINS - 1.
set groups [::scan_setting SCAN_GROUPS ""]
if {$groups eq ""} {
  if {[dict size $flops] != 1} {
    utl::error FLW 935 "scan: flops on [dict keys $flops] need SCAN_GROUPS"
  }
  set indexes {}
  for {set k 0} {$k < [::scan_setting SCAN_CHAINS 4]} {incr k} { lappend indexes $k }
  set groups "[lindex [dict keys $flops] 0]:[join $indexes ,]"
}

set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
foreach group $groups {
  lassign [split $group :] clock indexes
  if {![dict exists $flops $clock]} {
    utl::error FLW 936 "scan: no scan flops on $clock"
  }
  ::scan_stitch_group $block [dict get $flops $clock] [split $indexes ,] $report
  dict unset flops $clock
}
close $report
if {[dict size $flops]} {
  utl::error FLW 937 "scan: no chains given for the flops on [dict keys $flops]"
}

# Join the port buffers' supply pins to the grid's nets
global_connect
