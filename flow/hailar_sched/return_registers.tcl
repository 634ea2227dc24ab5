# Return registers beside their partitions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# note the tap cells
set ::hailar_taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend ::hailar_taps [$inst getBBox]
  }
}

# Return 1 if a box overlaps a tap cell.
proc ::hailar_on_tap {x0 y0 x1 y1} {
  foreach box $::hailar_taps {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 1
    }
  }
  return 0
}

# Place each partition's return registers at the east end of the strip, each
# data bit in the row of the partition pin that it drives, and fix them. The
# long wire of the fetch return then runs from the macros to the register,
# as the round trip is budgeted, and the register reaches its partition pin
# over a few microns. The swap to scan flops has run already.
for {set lane 0} {$lane < 4} {incr lane} {
  set partition [$block findInst u_lane$lane]
  set edge [[$partition getBBox] xMin]

  # rows of the strip beside the partition, by their y
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $edge && [$box yMin] >= [[$partition getBBox] yMin]
        && [$box yMax] <= [[$partition getBBox] yMax]} {
      dict set rows [$box yMin] [list [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
  }

  # registers with the y of the partition pin that each one drives
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match "u_return$lane.*" [$inst getName]]} continue
    set target ""
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $partition} {
          set pin [$iterm getBBox]
          set target [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
      }
    }
    if {$target eq ""} {
      set target [expr {([[$partition getBBox] yMin] + [[$partition getBBox] yMax]) / 2}]
    }
    lappend registers [list $target $inst]
  }

  # fill the nearest free slot of three columns at the strip's east end
  set taken {}
  set placed 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry target inst
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set done 0
    foreach y [lsort -command [list apply {{target a b} {
        expr {abs($a - $target) < abs($b - $target) ? -1 : 1}}} $target] [dict keys $rows]] {
      lassign [dict get $rows $y] right orient site
      for {set column 0} {$column < 3 && !$done} {incr column} {
        set x [expr {$right - 2 * $site - ($column + 1) * $width}]
        if {[dict exists $taken $y,$column] || [::hailar_on_tap $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
        dict set taken $y,$column 1
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set done 1
      }
      if {$done} break
    }
    if {!$done} {
      utl::error FLW 950 "return registers: no slot for [$inst getName]"
    }
    incr placed
  }
  puts "return registers: $placed of u_return$lane fixed beside u_lane$lane"
}
