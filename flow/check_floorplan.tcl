# Floorplan and scan check
# Settings: CHECK_LEVEL (top or partition), CHECK_DB (a placed database) and
# CHECK_CONFIG (the level's config.mk). CHECK_STORE_MACRO names the master of
# a top's store when it stands in two columns, and CHECK_STORE_ROWS the
# macros in a column when they are not eight (release 3.0's four). It exits
# with 1 when a rule fails.

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "check_floorplan: $level from $::env(CHECK_DB)"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc report {rule passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $rule $detail]
  if {!$passed} {
    incr ::failures
  }
}

# read the flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:+?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  if {![dict exists $::settings $name]} {
    report "setting $name" 0 "not in $::env(CHECK_CONFIG)"
    return ""
  }
  return [dict get $::settings $name]
}

# Return the edge of the die that a port's pin lies on.
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

# Return the pin layer of a port.
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

# Return the edge of a macro that its signal pins face, or "mixed".
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set best ""
    dict for {side gap} $gaps {
      if {$best eq "" || $gap < [dict get $gaps $best]} { set best $side }
    }
    dict set sides $best 1
  }
  return [expr {[dict size $sides] == 1 ? [lindex [dict keys $sides] 0] : "mixed"}]
}

# Check that every port matching a pattern lies on one edge and layer.
proc check_pins {patterns side layers} {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    incr count
    if {[pin_side $bterm] ne $side || [lsearch $layers [pin_layer $bterm]] < 0} {
      lappend wrong "$name ([pin_side $bterm] [pin_layer $bterm])"
    }
  }
  report "pins $side" [expr {$count > 0 && ![llength $wrong]}] \
    "$count ports of [join $patterns { }] on $side [join $layers /]; wrong: [lrange $wrong 0 4]"
}

# Return the port that drives a clock net, through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return none }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} { set input [$iterm getNet]; break }
    }
    if {$input eq ""} { return none }
    set net $input
  }
  return none
}

# Return the scan flop whose SI a net reaches, through buffers and inverters.
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set ahead {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ahead [$out getNet] }
          }
        }
      }
    }
    set frontier $ahead
  }
  return ""
}

# Return the port names that a net reaches through buffers and inverters.
proc ports_reached {net} {
  set frontier [list $net]
  set names {}
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set ahead {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ahead [$out getNet] }
          }
        }
      }
    }
    set frontier $ahead
  }
  return $names
}

# Trace one chain from its scan input to its scan output.
proc check_chain {chain clock} {
  set term [$::block findBTerm "scan_in\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set last ""
  set clocks {}
  while {$net ne "NULL"} {
    if {"scan_out\[$chain\]" in [ports_reached $net]} break
    set flop [next_on_chain $net]
    if {$flop eq ""} {
      report "chain $chain" 0 "broken after $length flops"
      return
    }
    dict set ::on_chain [$flop getName] 1
    dict set clocks [clock_root [[$flop findITerm CLK] getNet]] 1
    set last [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set passed [expr {$length > 0 && $length <= 2000 && [dict keys $clocks] eq [list $clock]
    && ![string match *stage1* $last]}]
  report "chain $chain" $passed "$length flops on [dict keys $clocks], last $last"
}

# gather macros, cells and rows
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "check_floorplan: die %.2f x %.2f um, %d macros" [um [$die dx]] [um [$die dy]] [llength $macros]]

# keep-outs around the macros
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb xMin] < $x1 && [$rb xMax] > $x0 && [$rb yMin] < $y1 && [$rb yMax] > $y0} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
}
report keep-outs [expr {$halo_x > 0 && $halo_y > 0 && ![llength $intruders]}] \
  "halo $halo_x x $halo_y um around [llength $macros] macros; intruding: [lrange $intruders 0 2]"

# Release 2.0 keeps the top's logic out of the far part of the partition
# channels with soft blockages, each one from TOP_CHANNEL_LOGIC east of the
# partitions' west edge to their east edge.
set two_columns [expr {$level eq "top" && [info exists ::env(CHECK_STORE_MACRO)]}]
set channel_boxes {}
if {$two_columns} {
  set reach [setting TOP_CHANNEL_LOGIC]
  for {set lane 0} {$lane < 3} {incr lane} {
    set upper [$block findInst u_lane$lane]
    set lower [$block findInst u_lane[expr {$lane + 1}]]
    if {$upper eq "NULL" || $lower eq "NULL" || ![string is double -strict $reach]} continue
    lappend channel_boxes [list [expr {[[$upper getBBox] xMin] + round($reach * $dbu)}] [[$lower getBBox] yMax] \
      [[$upper getBBox] xMax] [[$upper getBBox] yMin]]
  }
}

# placement blockages no wider than the halos
set wide {}
set in_channels 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $channel_boxes} {
    incr in_channels
    continue
  }
  set inside 0
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] >= [$macro xMin] - round($halo_x * $dbu) && [$box xMax] <= [$macro xMax] + round($halo_x * $dbu)
        && [$box yMin] >= [$macro yMin] - round($halo_y * $dbu) && [$box yMax] <= [$macro yMax] + round($halo_y * $dbu)} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend wide [format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {$two_columns} {
  report blockages [expr {![llength $wide] && $in_channels == 3}] \
    "[llength [$block getBlockages]] placement blockages, $in_channels of 3 in the partition channels; beyond a halo: [lrange $wide 0 2]"
} else {
  report blockages [expr {![llength $wide]}] "[llength [$block getBlockages]] placement blockages; beyond a halo: [lrange $wide 0 2]"
}

# placement density
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
report utilization [expr {$utilization < 0.75}] [format "%.1f%% of the core outside the macros" [expr {100 * $utilization}]]

# routing layers
set top_layer [expr {$level eq "top" ? "M7" : "M5"}]
report "routing layers" [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], expected $top_layer"
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set layer [[$block getTech] findLayer [pin_layer $bterm]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    lappend high [$bterm getName]
  }
}
report "pin layers" [expr {![llength $high]}] "no port above $top_layer; above: [lrange $high 0 4]"

set on_chain {}
if {$level eq "top"} {

  # partitions by lane
  set lanes {}
  foreach inst $macros {
    if {[regexp {^u_lane([0-3])$} [$inst getName] -> lane]} {
      dict set lanes $lane $inst
    }
  }

  if {$two_columns} {

    set column_rows [expr {[info exists ::env(CHECK_STORE_ROWS)] ? $::env(CHECK_STORE_ROWS) : 8}]
    if {$column_rows == 4} {

      # store macros by bank and half, found by their master
      set master_name $::env(CHECK_STORE_MACRO)
      set store {}
      set wrong {}
      set found 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        incr found
        if {![regexp {u_bank([0-3])\W+u_ram_(lo|hi)$} [$inst getName] -> bank half]} {
          lappend wrong "[$inst getName] has no bank and half"
        } elseif {[dict exists $store $bank,$half]} {
          lappend wrong "bank $bank half $half twice"
        } else {
          dict set store $bank,$half $inst
        }
      }
      report "store macros" [expr {$found == 8 && [dict size $store] == 8 && ![llength $wrong]}] \
        "$found of $master_name, 8 expected, [dict size $store] banks and halves; [lrange $wrong 0 3]"

      # two columns of four at the west core edge, MY, pins east, the lower
      # half of each line in the west column
      set columns {}
      set wrong {}
      dict for {key inst} $store {
        dict lappend columns [[$inst getBBox] xMin] $inst
        if {[$inst getOrient] ne "MY"} { lappend wrong "[$inst getName] [$inst getOrient]" }
        if {[macro_pin_side $inst] ne "east"} { lappend wrong "[$inst getName] pins [macro_pin_side $inst]" }
      }
      set edges [lsort -integer [dict keys $columns]]
      if {[llength $edges] != 2} {
        lappend wrong "[llength $edges] columns"
      } else {
        if {[lindex $edges 0] != [$core xMin]} { lappend wrong "west column off the west core edge" }
        foreach x $edges half {lo hi} {
          set pairs [lmap inst [dict get $columns $x] { list [[$inst getBBox] yMin] $inst }]
          set column [lmap pair [lsort -integer -decreasing -index 0 $pairs] { lindex $pair 1 }]
          dict set columns $x $column
          if {[llength $column] != 4} {
            lappend wrong "[llength $column] macros at x [format %.3f [um $x]]"
            continue
          }
          set slot 0
          foreach inst $column {
            regexp {u_bank([0-3])\W+u_ram_(lo|hi)$} [$inst getName] -> bank inst_half
            if {$bank != $slot} { lappend wrong "[$inst getName] in row $slot" }
            if {$inst_half ne $half} { lappend wrong "[$inst getName] in the $half column" }
            if {$slot > 0 && [[$inst getBBox] yMax] > [[[lindex $column [expr {$slot - 1}]] getBBox] yMin]} {
              lappend wrong "[$inst getName] not below row [expr {$slot - 1}]"
            }
            incr slot
          }
        }
        if {![llength $wrong]} {
          foreach west [dict get $columns [lindex $edges 0]] east [dict get $columns [lindex $edges 1]] {
            if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
              lappend wrong "[$west getName] and [$east getName] not side by side"
            }
          }
        }
      }
      report "store columns" [expr {![llength $wrong]}] \
        "2 columns of 4, bank 0 north, each bank a row, bits 63:0 west, west column at the core edge, MY, pins east; [lrange $wrong 0 3]"

    } else {

      # store macros by bank and slice, found by their master
      set master_name $::env(CHECK_STORE_MACRO)
      set store {}
      set wrong {}
      set found 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        incr found
        if {![regexp {u_bank([0-3])\W+u_ram([0-3])$} [$inst getName] -> bank slice]} {
          lappend wrong "[$inst getName] has no bank and slice"
        } elseif {[dict exists $store $bank,$slice]} {
          lappend wrong "bank $bank slice $slice twice"
        } else {
          dict set store $bank,$slice $inst
        }
      }
      report "store macros" [expr {$found == 16 && [dict size $store] == 16 && ![llength $wrong]}] \
        "$found of $master_name, 16 expected, [dict size $store] banks and slices; [lrange $wrong 0 3]"

      # two columns of eight at the west core edge, MY, pins east
      set columns {}
      set wrong {}
      dict for {key inst} $store {
        dict lappend columns [[$inst getBBox] xMin] $inst
        if {[$inst getOrient] ne "MY"} { lappend wrong "[$inst getName] [$inst getOrient]" }
        if {[macro_pin_side $inst] ne "east"} { lappend wrong "[$inst getName] pins [macro_pin_side $inst]" }
      }
      set edges [lsort -integer [dict keys $columns]]
      if {[llength $edges] != 2} {
        lappend wrong "[llength $edges] columns"
      } else {
        if {[lindex $edges 0] != [$core xMin]} { lappend wrong "west column off the west core edge" }
        foreach x $edges {
          set pairs [lmap inst [dict get $columns $x] { list [[$inst getBBox] yMin] $inst }]
          set column [lmap pair [lsort -integer -decreasing -index 0 $pairs] { lindex $pair 1 }]
          dict set columns $x $column
          if {[llength $column] != 8} {
            lappend wrong "[llength $column] macros at x [format %.3f [um $x]]"
            continue
          }
          set slot 0
          foreach inst $column {
            regexp {u_bank([0-3])\W+u_ram([0-3])$} [$inst getName] -> bank slice
            if {$bank != $slot / 2} { lappend wrong "[$inst getName] in row $slot" }
            if {$slot > 0 && [[$inst getBBox] yMax] > [[[lindex $column [expr {$slot - 1}]] getBBox] yMin]} {
              lappend wrong "[$inst getName] not below row [expr {$slot - 1}]"
            }
            incr slot
          }
        }
        if {![llength $wrong]} {
          foreach west [dict get $columns [lindex $edges 0]] east [dict get $columns [lindex $edges 1]] {
            if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
              lappend wrong "[$west getName] and [$east getName] not side by side"
            }
          }
        }
      }
      report "store columns" [expr {![llength $wrong]}] \
        "2 columns of 8, bank 0 north, each bank 2 x 2, west column at the core edge, MY, pins east; [lrange $wrong 0 3]"

    }

    # wiring channel between the columns, with no rows and no cells
    set channel_min [setting TOP_STORE_CHANNEL]
    set column_right [$core xMin]
    set column_top [$core yMin]
    set column_bottom [$core yMax]
    set west_right [$core xMin]
    set east_left [$core xMax]
    dict for {key inst} $store {
      set box [$inst getBBox]
      set column_right [expr {max($column_right, [$box xMax])}]
      set column_top [expr {max($column_top, [$box yMax])}]
      set column_bottom [expr {min($column_bottom, [$box yMin])}]
      if {[llength $edges] == 2} {
        if {[$box xMin] == [lindex $edges 0]} { set west_right [expr {max($west_right, [$box xMax])}] }
        if {[$box xMin] == [lindex $edges 1]} { set east_left [expr {min($east_left, [$box xMin])}] }
      }
    }
    set column_height [expr {$column_top - $column_bottom}]
    set channel [um [expr {$east_left - $west_right}]]
    set intruders {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $east_left && [$box xMax] > $west_right && [$box yMin] < $column_top && [$box yMax] > $column_bottom} {
        lappend intruders "row [$row getName]"
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMin] < $east_left && [$box xMax] > $west_right && [$box yMin] < $column_top && [$box yMax] > $column_bottom} {
        lappend intruders [$inst getName]
      }
    }
    report "store channel" [expr {[string is double -strict $channel_min] && $channel >= $channel_min - 1e-6
        && ![llength $intruders]}] \
      [format "%.3f um between the columns, at least %s; in it: %s" $channel $channel_min [lrange $intruders 0 3]]

    # no standard cell within the halo of a macro
    set intruders {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      foreach macro $macros {
        set halo [$macro getBBox]
        if {[$box xMin] < [$halo xMax] + round($halo_x * $dbu) && [$box xMax] > [$halo xMin] - round($halo_x * $dbu)
            && [$box yMin] < [$halo yMax] + round($halo_y * $dbu) && [$box yMax] > [$halo yMin] - round($halo_y * $dbu)} {
          lappend intruders "[$inst getName] at [$macro getName]"
          break
        }
      }
    }
    report "cells in halos" [expr {![llength $intruders]}] \
      "no standard cell within $halo_x x $halo_y um of [llength $macros] macros; within: [lrange $intruders 0 2]"

  } else {

    # store column at the west core edge
    set store {}
    foreach inst $macros {
      if {[regexp {u_bank([0-3])\W+u_ram_(hi|lo)$} [$inst getName] -> bank half]} {
        dict set store [expr {2 * $bank + ($half eq "hi" ? 0 : 1)}] $inst
      }
    }
    set wrong {}
    for {set slot 0} {$slot < 8} {incr slot} {
      if {![dict exists $store $slot]} {
        lappend wrong "slot $slot empty"
        continue
      }
      set inst [dict get $store $slot]
      set box [$inst getBBox]
      if {[$box xMin] != [$core xMin]} { lappend wrong "[$inst getName] off the west core edge" }
      if {[$inst getOrient] ne "MY"} { lappend wrong "[$inst getName] [$inst getOrient]" }
      if {[macro_pin_side $inst] ne "east"} { lappend wrong "[$inst getName] pins [macro_pin_side $inst]" }
      if {$slot > 0 && [$box yMax] > [[[dict get $store [expr {$slot - 1}]] getBBox] yMin]} {
        lappend wrong "[$inst getName] not below slot [expr {$slot - 1}]"
      }
    }
    report "store column" [expr {![llength $wrong]}] "8 macros, bank 0 north, MY, pins east; [lrange $wrong 0 3]"
    set column_right [[[dict get $store 0] getBBox] xMax]
    set column_height [expr {[[[dict get $store 0] getBBox] yMax] - [[[dict get $store 7] getBBox] yMin]}]
  }

  # partition stack east of the strip
  set wrong {}
  set channels {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set box [[dict get $lanes $lane] getBBox]
    if {[[dict get $lanes $lane] getOrient] ne "R0"} { lappend wrong "u_lane$lane [[dict get $lanes $lane] getOrient]" }
    if {[$box xMin] <= $column_right} { lappend wrong "u_lane$lane over the strip" }
    if {[um [expr {[$die xMax] - [$box xMax]}]] > 12.0} { lappend wrong "u_lane$lane far from the east edge" }
    if {$lane > 0} {
      set gap [um [expr {[[[dict get $lanes [expr {$lane - 1}]] getBBox] yMin] - [$box yMax]}]]
      lappend channels [format %.2f $gap]
      if {$gap < 0 || $gap > 12.0} { lappend wrong "channel above u_lane$lane $gap um" }
    }
  }
  set stack_height [expr {[[[dict get $lanes 0] getBBox] yMax] - [[[dict get $lanes 3] getBBox] yMin]}]
  if {$two_columns && $column_rows == 4} {
    if {$column_height > $stack_height} { lappend wrong "store column taller than the stack" }
  } elseif {$stack_height > $column_height} {
    lappend wrong "stack taller than the store column"
  }
  report "partition stack" [expr {![llength $wrong]}] "u_lane0 north to u_lane3 south, channels $channels um; [lrange $wrong 0 3]"

  # Release 3.0's outline within its limits
  if {$two_columns && $column_rows == 4} {
    set width_max [setting TOP_DIE_WIDTH_MAX]
    set height_max [setting TOP_DIE_HEIGHT_MAX]
    report outline [expr {[string is double -strict $width_max] && [string is double -strict $height_max]
        && [um [$die dx]] <= $width_max && [um [$die dy]] <= $height_max}] \
      [format "die %.3f x %.3f um, at most %s x %s" [um [$die dx]] [um [$die dy]] $width_max $height_max]
  }

  # pin sides
  check_pins {axi_* launch_* ring_* clk rst_n} west M6
  check_pins {lane*} east {M4 M6}
  check_pins {scan_*} north {M5 M7}
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^lane([0-3])_} [$bterm getName] -> lane]} continue
    set box [[dict get $lanes $lane] getBBox]
    set y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    if {$y < [$box yMin] || $y > [$box yMax]} { lappend wrong [$bterm getName] }
  }
  report "lane pins beside" [expr {![llength $wrong]}] "each laneN port within u_laneN's height; outside: [lrange $wrong 0 4]"

  # scan chains
  foreach chain {16 17 18 19} {
    check_chain $chain clk
  }
  check_chain 20 ring_clk

} else {

  # outline and its aspect ratio
  set aspect [expr {double([$die dx]) / [$die dy]}]
  report "aspect ratio" [expr {abs($aspect - 1.5) < 0.02 && [setting LANE_ASPECT] == 1.5}] \
    [format "die %.3f:1, LANE_ASPECT %s" $aspect [setting LANE_ASPECT]]
  report "start utilization" [expr {[setting LANE_UTILIZATION] == 0.52}] "LANE_UTILIZATION [setting LANE_UTILIZATION]"

  # fetch-buffer macros in the west third, pins toward the core
  set wrong {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] > [$core xMin] + [$core dx] / 3} { lappend wrong "[$inst getName] outside the west third" }
    if {[macro_pin_side $inst] ne "east"} { lappend wrong "[$inst getName] pins [macro_pin_side $inst]" }
  }
  report "macros" [expr {[llength $macros] == 2 && ![llength $wrong]}] "[llength $macros] macros, pins east; [lrange $wrong 0 3]"

  # pin sides
  check_pins {fetch_* bar_* launch_* cfg_* stat_* clk rst_n} west {M4 M6}
  check_pins {op_* credit* wb_*} east {M4 M6}
  check_pins {scan_*} north {M3 M5}

  # scan chains
  foreach chain {0 1 2 3} {
    check_chain $chain clk
  }
}

# every scan flop on a chain
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
report "flops on chains" [expr {![llength $loose]}] "[dict size $on_chain] on chains, [llength $loose] loose: [lrange $loose 0 2]"

puts "check_floorplan: $level [expr {$failures ? "FAIL, $failures rules" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
