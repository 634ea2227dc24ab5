# Spare clusters that the lattice does not need

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::env(SPARE_PRUNE_REACH)] || ![string is double -strict $::env(SPARE_PRUNE_REACH)]} {
  utl::error FLW 980 "spare prune: SPARE_PRUNE_REACH is not set"
}
set reach [expr {$::env(SPARE_PRUNE_REACH) * $dbu}]
set ignored_names [expr {[info exists ::env(SPARE_IGNORED_NAMES)] ? $::env(SPARE_IGNORED_NAMES) : {}}]

# collect the logic cells as the lattice does, and the clusters by name
set logic {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[regexp {^(spare_[0-9]+)_} $name -> prefix]} {
    dict lappend clusters $prefix [list $inst $center]
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE" || [::spare_ignored $name $ignored_names]} continue
  lappend logic $center
}

# find the logic cells within reach of each cluster's center
set near [dict create]
set cover [lrepeat [llength $logic] 0]
foreach prefix [lsort [dict keys $clusters]] {
  set x 0.0
  set y 0.0
  set members [dict get $clusters $prefix]
  foreach member $members {
    set x [expr {$x + [lindex $member 1 0]}]
    set y [expr {$y + [lindex $member 1 1]}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set cells {}
  set index 0
  foreach point $logic {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
      lappend cells $index
      lset cover $index [expr {[lindex $cover $index] + 1}]
    }
    incr index
  }
  dict set near $prefix $cells
}

# Drop clusters, fewest cells first, while every cell that one reaches keeps
# another within reach. A reach of one lattice pitch keeps the lattice's
# bound, and leaves out the points that hold a few cells at a neighbour's
# edge.
set removed {}
while 1 {
  set order [lsort -integer -index 1 [lmap prefix [lsort [dict keys $near]] { list $prefix [llength [dict get $near $prefix]] }]]
  set found ""
  foreach entry $order {
    set prefix [lindex $entry 0]
    set needed 0
    foreach index [dict get $near $prefix] {
      if {[lindex $cover $index] < 2} { set needed 1; break }
    }
    if {!$needed} { set found $prefix; break }
  }
  if {$found eq ""} break
  foreach index [dict get $near $found] {
    lset cover $index [expr {[lindex $cover $index] - 1}]
  }
  dict unset near $found
  lappend removed $found
}

# remove their cells and tie nets, the nets' dont_touch first, since it
# also holds their pins
foreach prefix $removed {
  set nets {}
  foreach suffix {high low} {
    set net [$block findNet "${prefix}_$suffix"]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  foreach member [dict get $clusters $prefix] {
    set inst [lindex $member 0]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
set uncovered [llength [lsearch -all -exact $cover 0]]
puts [format "spare prune: %d of %d clusters removed (%s), %d kept; %d logic cells beyond %.2f um of every cluster" \
  [llength $removed] [dict size $clusters] [join $removed " "] [dict size $near] $uncovered [expr {$reach / $dbu}]]
