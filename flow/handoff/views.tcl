# Hand-off views of one level at one corner
# Write each corner in a session of its own, because with several corners
# loaded every view gets the slow corner's clock-to-output.

set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
file mkdir $out

puts "views: $level at $corner from $::env(VIEWS_DB)"
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)

# constraints behind the built trees
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# extract the routed metal
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${level}_$corner.spef
puts "views: wrote $out/${level}_$corner.spef"

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "views: wrote $out/${level}_$corner.lib"

if {!$::env(VIEWS_LEF)} {
  exit 0
}

set lef_path $out/$level.lef
set supply_layers $::env(VIEWS_SUPPLY_LAYERS)
if {![llength $supply_layers]} {
  write_abstract_lef -bloat_occupied_layers $lef_path
  puts "views: wrote $lef_path"
  exit 0
}

# Give the supply pins the straps on the supply layers alone
# The router's abstract takes each supply net's whole grid, vias included,
# as its pin and blocks every layer in use. The chip joins the block on its
# top straps, so those become the pins and their layers stay unblocked.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  set text [list "  PIN $name" "    DIRECTION INOUT ;" "    USE [$net getSigType] ;" "    PORT"]
  foreach layer $supply_layers {
    set straps 0
    lappend text "      LAYER $layer ;"
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend text [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
          [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
        incr straps
      }
    }
    if {!$straps} {
      puts "views: FAIL, $name has no strap on $layer"
      exit 1
    }
    puts "views: $name pin has $straps straps on $layer"
  }
  lappend text "    END" "  END $name"
  dict set supply_pins $name $text
}

set written_path $out/${level}_whole_grid.lef
write_abstract_lef -bloat_occupied_layers $written_path
set channel [open $written_path]
set lines [split [read -nonewline $channel] "\n"]
close $channel
file delete $written_path

# Drop the grid's vias, its pins and the blockage of the supply layers
set kept {}
set skip_until ""
set in_obstruction 0
set skip_layer 0
foreach line $lines {
  if {$skip_until ne ""} {
    if {[regexp "^$skip_until" $line]} {
      set skip_until ""
    }
    continue
  }
  if {[regexp {^VIA (\S+)} $line -> via]} {
    set skip_until "END $via\$"
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supply_pins $name]} {
    lappend kept {*}[dict get $supply_pins $name]
    set skip_until "  END [string map {[ \\[ ] \\]} $name]\$"
    continue
  }
  if {$line eq "  OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $line eq "  END"} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    set skip_layer [expr {$layer in $supply_layers}]
  }
  if {$in_obstruction && $skip_layer} continue
  if {$line eq "" && [lindex $kept end] eq ""} continue
  lappend kept $line
}

# every via went with the grid
foreach line $kept {
  if {[regexp {^\s+VIA } $line]} {
    puts "views: FAIL, a pin still places a via: $line"
    exit 1
  }
}

set channel [open $lef_path w]
puts $channel [join $kept "\n"]
close $channel
puts "views: wrote $lef_path, supply pins on $supply_layers"
