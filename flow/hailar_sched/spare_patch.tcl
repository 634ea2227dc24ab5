# Spare clusters added on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Legalization, the tree and repair move cells after the lattice is placed,
# so some logic ends up further from a spare than the rule allows. Each
# logic cell beyond SPARE_PATCH_REACH of a spare of any kind gets a new cluster
# beside it, on rows whose fill is taken out for it.
set reach [expr {$::env(SPARE_PATCH_REACH) * $dbu}]
set high_cells [expr {[info exists ::env(SPARE_HIGH_INPUTS)] ? $::env(SPARE_HIGH_INPUTS) : {}}]
set ignored_names $::env(SPARE_IGNORED_NAMES)
set masters {}
foreach name [concat $::env(SPARE_TIE_HIGH) $::env(SPARE_TIE_LOW) $::env(SPARE_CELLS)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "spare patch: no cell $name"
  }
  lappend masters $master
}

# Return a spare's kind from its name, spare_NNN_kind.
proc ::patch_kind {name} {
  if {![regexp {^spare_([0-9]+)_(.*)$} $name -> number kind]} { return "" }
  return $kind
}

# collect the spares by kind, the logic cells and the fill
set spares {}
set numbers {}
set logic {}
set fill {}
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^spare_([0-9]+)_} $name -> number]} {
    dict lappend spares [::patch_kind $name] $centre
    lappend numbers [scan $number %d]
    continue
  }
  if {[$master getType] in {CORE_SPACER} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    lappend fill $inst
    continue
  }
  if {[$master getType] ne "CORE" || [dict exists $clock_drivers $name]} continue
  set skip 0
  foreach pattern $ignored_names {
    if {[string match $pattern $name]} { set skip 1; break }
  }
  if {!$skip} { lappend logic [list $name {*}$centre] }
}
if {![llength $logic] || ![dict size $spares]} {
  utl::error FLW 981 "spare patch: found [llength $logic] logic cells and [dict size $spares] kinds of spares"
}
puts "spare patch: [llength $logic] logic cells, [dict size $spares] kinds of spares, [llength $fill] fill cells"

# Return the worst logic cell's distance to its nearest spare of the kind
# that is furthest, and the cell.
proc ::patch_worst {logic spares} {
  set worst [list 0 ""]
  foreach cell $logic {
    lassign $cell name x y
    set far 0
    dict for {kind places} $spares {
      set near 1e12
      foreach place $places {
        lassign $place a b
        set near [expr {min($near, abs($x - $a) + abs($y - $b))}]
      }
      set far [expr {max($far, $near)}]
    }
    if {$far > [lindex $worst 0]} { set worst [list $far $cell] }
  }
  return $worst
}

# Return a cell's kind of use: fill (filler and decap cells) or other.
proc ::patch_is_fill {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

# rows by their bottom edge (a row of the core may be cut into several),
# and the cells of each row
set rows {}
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set bottoms [lsort -integer [dict keys $rows]]
set height [[[lindex [dict get $rows [lindex $bottoms 0]] 0] getSite] getHeight]
set row_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  for {set bottom [$box yMin]} {$bottom < [$box yMax]} {incr bottom $height} {
    if {![dict exists $rows $bottom]} continue
    foreach row [dict get $rows $bottom] {
      set row_box [$row getBBox]
      if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
      dict lappend row_cells [$row getName] [list [$box xMin] [$box xMax] $inst [::patch_is_fill $inst]]
    }
  }
}

# Return the spans of a row where only fill stands, from its cells.
proc ::patch_free_spans {row cells} {
  set box [$row getBBox]
  set spans {}
  set start [$box xMin]
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell left right inst fill
    if {$fill} continue
    if {$left > $start} { lappend spans [list $start $left] }
    set start [expr {max($start, $right)}]
  }
  if {[$box xMax] > $start} { lappend spans [list $start [$box xMax]] }
  return $spans
}

# Return the nearest place to a point where a row holds only fill over a
# cell's width: its distance, the row and the left edge.
proc ::patch_place {rows bottoms row_cells width x y} {
  set best ""
  foreach bottom $bottoms {
    foreach row [dict get $rows $bottom] {
      set box [$row getBBox]
      set height [expr {abs($bottom + [$box dy] / 2 - $y)}]
      if {$best ne "" && $height >= [lindex $best 0]} continue
      if {$best ne "" && max([$box xMin] - $x, $x - [$box xMax], 0) + $height >= [lindex $best 0]} continue
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      set name [$row getName]
      set cells [expr {[dict exists $row_cells $name] ? [dict get $row_cells $name] : {}}]
      foreach free [::patch_free_spans $row $cells] {
        lassign $free from to
        set to [expr {$to - $width}]
        if {$to < $from} continue
        set left [expr {min(max($x - $width / 2, $from), $to)}]
        set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
        if {$left > $to} continue
        set distance [expr {abs($left + $width / 2 - $x) + $height}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $left]
        }
      }
    }
  }
  return $best
}

# Return the clock leaf net whose driver is nearest a point.
proc ::patch_clock_leaf {block x y} {
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
  }
  return [lindex $best 1]
}

# add clusters until every logic cell is within reach
global_route -start_incremental
set index [expr {[tcl::mathfunc::max {*}$numbers] + 1}]
set added {}
set last ""
while {1} {
  lassign [::patch_worst $logic $spares] far cell
  if {$far <= $reach} break
  lassign $cell name x y
  if {$name eq $last} {
    utl::error FLW 984 "spare patch: $name is still [expr {double($far) / $dbu}] um from a spare after a cluster beside it"
  }
  set last $name
  set prefix [format "spare_%03d" $index]
  set high [odb::dbNet_create $block "${prefix}_high"]
  set low [odb::dbNet_create $block "${prefix}_low"]
  set clock [::patch_clock_leaf $block $x $y]
  if {$clock eq ""} {
    utl::error FLW 983 "spare patch: no clock leaf net near $name"
  }
  # The leaf net gets a new sink, so its wires are routed again.
  set wire [$clock getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }

  # Each spare goes to the nearest span of fill, whose cells are taken out.
  foreach master $masters {
    set place [::patch_place $rows $bottoms $row_cells [$master getWidth] $x $y]
    if {$place eq ""} {
      utl::error FLW 982 "spare patch: no room for [$master getName] near $name"
    }
    lassign $place distance row left
    puts [format "spare patch:   %s %.2f um from the cell" [$master getName] [expr {double($distance) / $dbu}]]
    set bottom [[$row getBBox] yMin]
    set row_name [$row getName]
    set kept {}
    foreach cell [expr {[dict exists $row_cells $row_name] ? [dict get $row_cells $row_name] : {}}] {
      lassign $cell cell_left cell_right inst fill
      if {$fill && $cell_left < $left + [$master getWidth] && $cell_right > $left} {
        odb::dbInst_destroy $inst
      } else {
        lappend kept $cell
      }
    }
    dict set row_cells $row_name $kept
    switch [$master getType] {
      CORE_TIEHIGH { set label tie_high }
      CORE_TIELOW { set label tie_low }
      default { set label [string tolower [regsub {_ASAP7.*$} [$master getName] {}]] }
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$label"]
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
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    dict lappend spares $label [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend row_cells $row_name [list [$box xMin] [$box xMax] $inst 0]
  }
  puts [format "spare patch: cluster %s at (%.2f, %.2f) for %s, %.2f um from a spare" $prefix \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name [expr {double($far) / $dbu}]]
  lappend added $prefix
  incr index
}
global_connect
global_route -end_incremental
puts "spare patch: [llength $added] clusters added, every logic cell within [expr {double($reach) / $dbu}] um of a spare of each kind"

# route the new nets, refill the rows and keep the result
if {[llength $added]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_spares_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}
write_db $::env(RESULTS_DIR)/5_4_spares.odb
puts "spare patch: wrote $::env(RESULTS_DIR)/5_4_spares.odb"
