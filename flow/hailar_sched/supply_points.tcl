# Supply bumps as drop-analysis sources

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# Each rail has a bump every 50 um in both directions, VSS offset by 25 um in
# y from VDD. A bump feeds the M9 strap under its 16 um pad, so every bump is
# given as five points along that strap rather than as a single point.
set bump_pitch 50.0
set pad_points {-8.0 -4.0 0.0 4.0 8.0}
set lines {}
foreach rail {VDD VSS} y_start {25.0 50.0} {
  set net [$block findNet $rail]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  set last_x -1e9
  foreach x $straps {
    if {$x - $last_x < $bump_pitch - 1.0} continue
    set last_x $x
    for {set y $y_start} {$y < $die_top - 8.0} {set y [expr {$y + $bump_pitch}]} {
      foreach offset $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 920 "supply points: no M9 strap on $rail"
  }
  lappend lines "power.sources.$rail = \[\n  [join $points ",\n  "]\n\]"
  puts "supply points: [llength $points] on $rail"
}

# write them for the sign-off configuration
set out [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $out "# M9 supply points of hailar_sched, written by the floorplan"
puts $out [join $lines "\n"]
close $out
