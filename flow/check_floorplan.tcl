# Floorplan and scan check
# Settings: CHECK_LEVEL (top or partition), CHECK_DB (a placed database) and
# CHECK_CONFIG (the level's config.mk). It exits with 1 when a rule fails.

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

# placement blockages no wider than the halos
set wide {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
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
report blockages [expr {![llength $wide]}] "[llength [$block getBlockages]] placement blockages; beyond a halo: [lrange $wide 0 2]"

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

  # store column at the west core edge
  set store {}
  set lanes {}
  foreach inst $macros {
    if {[regexp {u_bank([0-3])\W+u_ram_(hi|lo)$} [$inst getName] -> bank half]} {
      dict set store [expr {2 * $bank + ($half eq "hi" ? 0 : 1)}] $inst
    } elseif {[regexp {^u_lane([0-3])$} [$inst getName] -> lane]} {
      dict set lanes $lane $inst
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

  # partition stack east of the strip
  set column_right [[[dict get $store 0] getBBox] xMax]
  set column_height [expr {[[[dict get $store 0] getBBox] yMax] - [[[dict get $store 7] getBBox] yMin]}]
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
  if {$stack_height > $column_height} { lappend wrong "stack taller than the store column" }
  report "partition stack" [expr {![llength $wrong]}] "u_lane0 north to u_lane3 south, channels $channels um; [lrange $wrong 0 3]"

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
