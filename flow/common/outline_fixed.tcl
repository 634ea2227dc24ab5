# Released outline
# The outline is the released one, not one sized from this netlist, so that
# the block drops into the top as before. DIE_AREA and CORE_AREA go to the flow.

set ::env(DIE_AREA) $::env(FIXED_DIE_AREA)
set ::env(CORE_AREA) $::env(FIXED_CORE_AREA)

# record the outline and the starting utilization of this netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line [list "die           $::env(DIE_AREA)" "core          $::env(CORE_AREA)" \
    [format "cells         %10.1f um2" $area] \
    [format "utilization   %10.3f" [expr {$area / $core_area}]]] {
  puts "outline: $line"
  puts $report $line
}
close $report
