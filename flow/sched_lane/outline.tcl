# Partition outline from the netlist area
# The hook runs before the floorplan is initialized and hands DIE_AREA and
# CORE_AREA to the flow.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core for the starting utilization
set utilization $::env(LANE_UTILIZATION)
set aspect $::env(LANE_ASPECT)
set margin $::env(LANE_CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Solve for the core height that makes the die, not the core, exactly
# aspect:1 with equal margins: (aspect * h + (aspect - 1) * 2 * margin) * h = area.
set linear [expr {($aspect - 1.0) * 2.0 * $margin}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_target)) / (2.0 * $aspect)}]

# Snap the height to an even number of rows and the width to four sites, so
# that mirrored copies keep their rails and tracks.
set row_pair 0.54
set site_group 0.216
set core_height [expr {round($core_height / $row_pair) * $row_pair}]
set core_width [expr {round(($core_target / $core_height) / $site_group) * $site_group}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# record the numbers
set core_area [expr {$core_width * $core_height}]
set lines [list \
  [format "cells         %10.1f um2" $cell_area] \
  [format "macros        %10.1f um2" $macro_area] \
  [format "target        %10.3f" $utilization] \
  [format "core          %10.3f x %.3f um (%.1f um2)" $core_width $core_height $core_area] \
  [format "die           %10.3f x %.3f um" $die_width $die_height] \
  [format "die aspect    %10.3f" [expr {$die_width / $die_height}]] \
  [format "utilization   %10.3f" [expr {($cell_area + $macro_area) / $core_area}]]]
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $lines {
  puts "outline: $line"
  puts $report $line
}
close $report
