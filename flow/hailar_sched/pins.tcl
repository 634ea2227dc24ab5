# Top pins by data flow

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

# Return the bit names of the ports that match a pattern, by bus and bit.
proc ::hailar_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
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

# west edge on M6 over the store column
# Launch and kernel load sit north, the clocks and resets in the middle, and
# the write response and the ring south.
set west {}
foreach pattern {launch_* axi_aw* axi_w* clk rst_n ring_clk ring_rst_n axi_b* ring_in_* ring_out_*} {
  lappend west {*}[::hailar_ports $pattern]
}
set west [lreverse $west]
set y_list [::hailar_free_tracks [::hailar_tracks M6 y] [::hailar_strap_spans M6 y] \
  $column_low $column_high [llength $west]]
foreach name $west y $y_list {
  place_pin -pin_name $name -layer M6 -location [list [::hailar_um [$die xMin]] $y] -force_to_die_boundary
}
puts "pins: [llength $west] west pins on M6 from y [lindex $y_list 0] to [lindex $y_list end]"

# east edge on M4 beside each partition's own pin
set m4_tracks [::hailar_tracks M4 y]
set used {}
set east_count 0
foreach name [::hailar_ports lane*] {
  regexp {^lane([0-3])_(.*)$} $name -> lane inner
  set iterm [[dict get $lanes u_lane$lane] findITerm $inner]
  if {$iterm eq "NULL"} {
    utl::error FLW 911 "pins: u_lane$lane has no pin $inner for port $name"
  }
  set box [$iterm getBBox]
  set want [expr {[::hailar_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  set best ""
  foreach track $m4_tracks {
    if {[dict exists $used $track]} continue
    if {$best eq "" || abs($track - $want) < abs($best - $want)} {
      set best $track
    }
  }
  dict set used $best 1
  place_pin -pin_name $name -layer M4 -location [list [::hailar_um [$die xMax]] $best] -force_to_die_boundary
  incr east_count
}
puts "pins: $east_count east pins on M4 beside their partition pins"

# north edge on M5 over the strip
set north [list scan_en]
for {set chain 0} {$chain < 21} {incr chain} {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set strip_left [expr {$column_right + 2.16}]
set strip_right 1e9
dict for {name inst} $lanes {
  set strip_right [expr {min($strip_right, [::hailar_um [[$inst getBBox] xMin]] - 2.16)}]
}
set x_list [::hailar_free_tracks [::hailar_tracks M5 x] [::hailar_strap_spans M5 x] \
  $strip_left $strip_right [llength $north]]
foreach name $north x $x_list {
  place_pin -pin_name $name -layer M5 -location [list $x [::hailar_um [$die yMax]]] -force_to_die_boundary
}
puts "pins: [llength $north] north pins on M5 from x [lindex $x_list 0] to [lindex $x_list end]"
