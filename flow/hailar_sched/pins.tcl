# Top pins by data flow

source [file join [file dirname [info script]] .. common pin_order.tcl]
set rows [::pin_order_rows [file join [file dirname [info script]] pin_order.tsv] {spread beside}]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

proc ::hailar_um {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Return the track positions of a layer along its cross axis, in um.
proc ::hailar_tracks {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [lmap position $positions { ::hailar_um $position }]
}

# Return the spans that the supply straps of one layer cover across it.
proc ::hailar_strap_spans {layer_name axis} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$axis eq "y"} {
          lappend spans [list [::hailar_um [$box yMin]] [::hailar_um [$box yMax]]]
        } else {
          lappend spans [list [::hailar_um [$box xMin]] [::hailar_um [$box xMax]]]
        }
      }
    }
  }
  return $spans
}

# Pick count tracks spread evenly over low..high, away from the straps.
proc ::hailar_free_tracks {tracks spans low high count} {
  set keep 0.2
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    set clear 1
    foreach span $spans {
      if {$track > [lindex $span 0] - $keep && $track < [lindex $span 1] + $keep} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  if {[llength $free] < $count} {
    utl::error FLW 910 "pins: $count pins need tracks, only [llength $free] are free"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $free [expr {$count == 1 ? 0 : round($i * ([llength $free] - 1.0) / ($count - 1))}]]
  }
  return $picked
}

# find the store column and the partitions
set column_low 1e9
set column_high -1e9
set column_right -1e9
set lanes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set column_low [expr {min($column_low, [::hailar_um [$box yMin]])}]
      set column_high [expr {max($column_high, [::hailar_um [$box yMax]])}]
      set column_right [expr {max($column_right, [::hailar_um [$box xMax]])}]
    }
    sched_lane {
      dict set lanes [$inst getName] $inst
    }
  }
}

# Return the ports and layer of an edge's rows, which must all be placed one
# way, in file order.
proc ::hailar_edge_ports {rows edge place} {
  set ports {}
  set layers {}
  foreach row $rows {
    if {[dict get $row edge] ne $edge} continue
    if {[dict get $row place] ne $place} {
      utl::error FLW 912 "pins: row [dict get $row pattern] can't be placed by [dict get $row place] on the $edge edge"
    }
    lappend ports {*}[dict get $row ports]
    dict set layers [dict get $row layer] 1
  }
  if {[dict size $layers] != 1} {
    utl::error FLW 913 "pins: the $edge rows must name one layer, not [llength [dict keys $layers]]"
  }
  return [list $ports [lindex [dict keys $layers] 0]]
}

# The south edge faces no source of the block, so it takes no pins.
foreach row $rows {
  if {[dict get $row edge] eq "south"} {
    utl::error FLW 915 "pins: row [dict get $row pattern] is on the south edge, which takes no pins"
  }
}

# west edge over the store column, north to south
lassign [::hailar_edge_ports $rows west spread] west west_layer
set y_list [::hailar_free_tracks [::hailar_tracks $west_layer y] [::hailar_strap_spans $west_layer y] \
  $column_low $column_high [llength $west]]
foreach name $west y [lreverse $y_list] {
  place_pin -pin_name $name -layer $west_layer -location [list [::hailar_um [$die xMin]] $y] -force_to_die_boundary
}
puts "pins: [llength $west] west pins on $west_layer from y [lindex $y_list 0] to [lindex $y_list end]"

# east edge beside each partition's own pin
lassign [::hailar_edge_ports $rows east beside] east east_layer
set east_tracks [::hailar_tracks $east_layer y]
set used {}
foreach name $east {
  if {![regexp {^lane([0-3])_(.*)$} $name -> lane inner]} {
    utl::error FLW 914 "pins: port $name belongs to no partition"
  }
  set iterm [[dict get $lanes u_lane$lane] findITerm $inner]
  if {$iterm eq "NULL"} {
    utl::error FLW 911 "pins: u_lane$lane has no pin $inner for port $name"
  }
  set box [$iterm getBBox]
  set want [expr {[::hailar_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  set best ""
  foreach track $east_tracks {
    if {[dict exists $used $track]} continue
    if {$best eq "" || abs($track - $want) < abs($best - $want)} {
      set best $track
    }
  }
  dict set used $best 1
  place_pin -pin_name $name -layer $east_layer -location [list [::hailar_um [$die xMax]] $best] -force_to_die_boundary
}
puts "pins: [llength $east] east pins on $east_layer beside their partition pins"

# north edge over the strip, west to east
lassign [::hailar_edge_ports $rows north spread] north north_layer
set strip_left [expr {$column_right + 2.16}]
set strip_right 1e9
dict for {name inst} $lanes {
  set strip_right [expr {min($strip_right, [::hailar_um [[$inst getBBox] xMin]] - 2.16)}]
}
set x_list [::hailar_free_tracks [::hailar_tracks $north_layer x] [::hailar_strap_spans $north_layer x] \
  $strip_left $strip_right [llength $north]]
foreach name $north x $x_list {
  place_pin -pin_name $name -layer $north_layer -location [list $x [::hailar_um [$die yMax]]] -force_to_die_boundary
}
puts "pins: [llength $north] north pins on $north_layer from x [lindex $x_list 0] to [lindex $x_list end]"
