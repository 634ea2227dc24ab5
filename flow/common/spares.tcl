# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the settings
foreach name {SPARE_CELLS SPARE_TIE_HIGH SPARE_TIE_LOW SPARE_CLUSTER_PITCH SPARE_CLOCK_NET} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 990 "spares: $name is not set"
  }
}
set pitch [expr {round($::env(SPARE_CLUSTER_PITCH) * $dbu)}]
set high_cells [expr {[info exists ::env(SPARE_HIGH_INPUTS)] ? $::env(SPARE_HIGH_INPUTS) : {}}]
set ignored_names [expr {[info exists ::env(SPARE_IGNORED_NAMES)] ? $::env(SPARE_IGNORED_NAMES) : {}}]
set clock_net [$block findNet $::env(SPARE_CLOCK_NET)]
if {$clock_net eq "NULL"} {
  utl::error FLW 991 "spares: no clock net $::env(SPARE_CLOCK_NET)"
}
set masters {}
foreach name [concat $::env(SPARE_TIE_HIGH) $::env(SPARE_TIE_LOW) $::env(SPARE_CELLS)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 992 "spares: no cell $name"
  }
  lappend masters $master
}

# Collect the logic cells: core cells of the netlist, without the buffers
# that the flow adds for ports, scan ports and repair
proc ::spare_ignored {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set logic {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$type ne "CORE" || [::spare_ignored [$inst getName] $ignored_names]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $logic]} {
  utl::error FLW 993 "spares: no logic cells placed"
}

# Give each logic cell its nearest point of a staggered lattice: rows one
# pitch apart, points two pitches apart along a row and offset by one pitch
# in every other row. No cell is then further than one pitch from its point
# by Manhattan distance, with half the points of a square grid. Of sixteen
# origins of the lattice, the one that leaves the fewest points with logic
# is kept, because a narrow strip (the top's) fits some far better.
set best ""
foreach u_offset {0 0.25 0.5 0.75} {
  foreach v_offset {0 0.25 0.5 0.75} {
    set lattice [dict create]
    foreach point $logic {
      lassign $point x y
      set u [expr {round(double($x + $y) / (2 * $pitch) + $u_offset)}]
      set v [expr {round(double($x - $y) / (2 * $pitch) + $v_offset)}]
      dict incr lattice "$u $v"
    }
    if {$best eq "" || [dict size $lattice] < [dict size [lindex $best 0]]} {
      set best [list $lattice $u_offset $v_offset]
    }
  }
}
lassign $best lattice u_offset v_offset
puts [format "spares: %d logic cells on %d lattice points %.2f um apart" [llength $logic] [dict size $lattice] \
  [expr {double($pitch) / $dbu}]]

# Return the row place nearest a point for a span of cells
proc ::spare_row_place {block x y width} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} continue
    set site [[$row getSite] getWidth]
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
    set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

# Place a cluster at each lattice point that has logic, or at the nearest
# row place where the point falls on a macro or an empty strip
set places {}
dict for {key count} $lattice {
  lassign $key u v
  set x [expr {round($pitch * ($u - $u_offset + $v - $v_offset))}]
  set y [expr {round($pitch * ($u - $u_offset - $v + $v_offset))}]
  lappend places [list $x $y $count]
}

# Split the cells into two rows of about equal width
set halves {{} {}}
set widths {0 0}
foreach master [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} $masters] {
  set half [expr {[lindex $widths 1] < [lindex $widths 0]}]
  lset halves $half [concat [lindex $halves $half] [list $master]]
  lset widths $half [expr {[lindex $widths $half] + [$master getWidth]}]
}
set row_height [[lindex $masters 0] getHeight]

# Create a spare cell at a place, its inputs on the cluster's ties and a
# flop's clock pin on the clock
proc ::spare_create {block master name high low clock high_cells} {
  set inst [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[$master getType] eq "CORE_TIEHIGH"} { $iterm connect $high }
      if {[$master getType] eq "CORE_TIELOW"} { $iterm connect $low }
    } elseif {$type eq "CLOCK"} {
      $iterm connect $clock
    } elseif {[$master getName] in $high_cells} {
      $iterm connect $high
    } else {
      $iterm connect $low
    }
  }
  return $inst
}

# Create the clusters, north to south, each on two rows
set gate_names {}
set tie_nets {}
set spare_area 0.0
set report [open $::env(REPORTS_DIR)/spares.tsv w]
puts $report "cluster\tx_um\ty_um\tlogic_cells\tspares"
set index 0
foreach place [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $places]] {
  lassign $place x y count
  set prefix [format "spare_%03d" $index]
  set high [odb::dbNet_create $block "${prefix}_high"]
  set low [odb::dbNet_create $block "${prefix}_low"]
  lappend tie_nets "${prefix}_high" "${prefix}_low"
  set labels {}
  foreach half $halves width $widths offset [list 0 $row_height] {
    lassign [::spare_row_place $block $x [expr {$y + $offset}] $width] left bottom orient
    foreach master $half {
      switch [$master getType] {
        CORE_TIEHIGH { set label tie_high }
        CORE_TIELOW { set label tie_low }
        default { set label [string tolower [regsub {_ASAP7.*$} [$master getName] {}]] }
      }
      while {"${prefix}_$label" in $labels} { append label _2 }
      set inst [::spare_create $block $master "${prefix}_$label" $high $low $clock_net $high_cells]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      lappend labels [$inst getName]
      if {![$master isSequential]} { lappend gate_names [$inst getName] }
    }
  }
  puts $report [format "%d\t%.3f\t%.3f\t%d\t%s" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count \
    [join $labels ,]]
  incr index
}
close $report

# Keep gates, ties and tie nets out of repair and resizing. The flops stay
# free, because the tree builder cannot connect a dont_touch sink.
set_dont_touch [get_cells $gate_names]
set_dont_touch [get_nets $tie_nets]
global_connect

puts [format "spares: %d clusters of %d cells, %.1f um2, %.2f%% of the other %.1f um2 of standard cells" $index \
  [llength $masters] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
