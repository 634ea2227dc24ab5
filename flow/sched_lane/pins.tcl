# Partition pins from the pin order

source [file join [file dirname [info script]] .. common pin_order.tcl]
set rows [::pin_order_rows [file join [file dirname [info script]] pin_order.tsv] {spread middle section free}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

# Spread and middle pins belong on the west and east edges
foreach row $rows {
  if {[dict get $row place] in {spread middle} && [dict get $row edge] ni {west east}} {
    utl::error FLW 940 "pins: row [dict get $row pattern] can't be placed by [dict get $row place] on the [dict get $row edge] edge"
  }
}

# Spread an edge's pins evenly over the core's height, first pin at the
# north, on every step-th track of its layer. Middle pins go into the gap
# nearest the core's middle, at least two tracks from every other pin.
foreach edge {west east} {
  set spread {}
  set middle {}
  foreach row $rows {
    if {[dict get $row edge] ne $edge} continue
    foreach port [dict get $row ports] {
      switch [dict get $row place] {
        spread { lappend spread [list $port [dict get $row layer]] }
        middle { lappend middle [list $port [dict get $row layer]] }
      }
    }
  }
  if {![llength $spread]} continue

  # tracks of the first spread pin's layer
  set layer [lindex $spread 0 1]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin - pitch
  set origin [expr {double($origin) / $dbu}]
  set pitch [expr {double($pitch) / $dbu}]

  set x [expr {$edge eq "west" ? double([$die xMin]) / $dbu : double([$die xMax]) / $dbu}]
  set step [expr {max(1, int(floor(($top - $bottom) / [llength $spread] / $pitch)))}]
  set first [expr {$origin + ceil(($top - $origin) / $pitch - 1) * $pitch}]
  set index 0
  foreach pin $spread {
    lassign $pin port layer
    set y [expr {$first - $index * $step * $pitch}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d %s pins every %.3f um on %s" [llength $spread] $edge [expr {$step * $pitch}] $layer]

  if {![llength $middle]} continue
  if {[llength $spread] < 2 || $step < 2 * ([llength $middle] + 1)} {
    utl::error FLW 941 "pins: no room for [llength $middle] middle pins between the $edge pins, $step tracks apart"
  }
  set gap [expr {round(($first - ($top + $bottom) / 2.0) / ($step * $pitch) - 0.5)}]
  set gap [expr {min(max($gap, 0), [llength $spread] - 2)}]
  set index 0
  foreach pin $middle {
    lassign $pin port layer
    incr index
    set y [expr {$first - ($gap * $step + round($index * $step / ([llength $middle] + 1.0))) * $pitch}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    puts [format "pins: %s on the %s edge at y %.3f, between %s and %s" $port $edge $y \
      [lindex $spread $gap 0] [lindex $spread [expr {$gap + 1}] 0]]
  }
}

# Give each section row an equal share of its edge, in file order, in which
# the pin placer keeps the row's order. The scan chains' rows put each
# chain's input beside its output over the column that the stitch gives that
# chain. Free pins go anywhere on their edge.
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
foreach edge {north south west east} {
  set region [dict get {north top south bottom west left east right} $edge]
  set length [expr {$edge in {north south} ? $width : $height}]
  set sections 0
  foreach row $rows {
    if {[dict get $row edge] eq $edge && [dict get $row place] eq "section"} { incr sections }
  }
  set section 0
  foreach row $rows {
    if {[dict get $row edge] ne $edge} continue
    switch [dict get $row place] {
      free {
        set_io_pin_constraint -region $region:* -pin_names [dict get $row ports]
      }
      section {
        set low [expr {$length * $section / $sections}]
        set high [expr {$length * ($section + 1) / $sections}]
        set_io_pin_constraint -region [format "%s:%.2f-%.2f" $region $low $high] -group -order \
          -pin_names [dict get $row ports]
        incr section
      }
    }
  }
}
