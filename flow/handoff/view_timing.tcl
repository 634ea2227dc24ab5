# Hand-off LEF and Liberty read with the netlist and timed

set top $::env(VIEW_TOP)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set tolerance $::env(VIEW_TOLERANCE_PS)
set name ${top}_$corner
file mkdir $out
set report_channel [open $out/$name.view.rpt w]
set failures 0

proc note {passed text} {
  set line [format "%-4s %s" [expr {$passed ? "ok" : "FAIL"}] $text]
  puts "view_timing: $line"
  puts $::report_channel $line
  if {!$passed} {
    incr ::failures
  }
}

# a slack of a timed path, not INF
proc timed {slack} {
  expr {[string is double -strict $slack] && ![string match -nocase *inf* $slack]}
}

# Write a wrapper with the block's ports, taken from the netlist
# The hand-off constraints name the block's own ports, so the wrapper keeps
# them and holds the block as one instance.
set channel [open $::env(VIEW_NETLIST)]
set netlist [split [read $channel] "\n"]
close $channel
set header {}
set declarations {}
set state search
foreach line $netlist {
  if {$state eq "search" && [regexp "^module $top \\(" $line]} {
    set state header
  }
  if {$state eq "header"} {
    lappend header $line
    if {[string match "*);" $line]} {
      set state declarations
    }
  } elseif {$state eq "declarations"} {
    if {![regexp {^ (input|output|inout) } $line]} break
    lappend declarations $line
  }
}
set port_names {}
foreach line $header {
  foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [string map [list "module $top" ""] $line]] {
    lappend port_names $word
  }
}
note [expr {[llength $port_names] > 0 && [llength $port_names] == [llength $declarations]}] \
  "$name netlist: module $top has [llength $port_names] ports, [llength $declarations] declared"
set wrapper_path $out/${top}_wrapper.v
set channel [open $wrapper_path w]
puts $channel [string map [list "module $top (" "module ${top}_wrapper ("] [join $header "\n"]]
puts $channel [join $declarations "\n"]
puts $channel " $top u_block ([join [lmap port $port_names {format ".%s(%s)" $port $port}] ",\n    "]);"
puts $channel "endmodule"
close $channel

# read the LEFs and the corner's libraries with the wrapper
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $wrapper_path
link_design ${top}_wrapper

# LEF: outline, a pin for every port, supply pins and blockages
set master [[ord::get_db] findMaster $top]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
note [expr {$master ne "NULL"}] "$name LEF: macro $top found"
set signal_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    dict set supply_layers [$mterm getName] [lsort [dict keys $layers]]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
set ports [lmap port [get_ports *] {get_full_name $port}]
set missing [lmap port $ports {expr {$port in $signal_pins ? [continue] : $port}}]
set extra [lmap pin $signal_pins {expr {$pin in $ports ? [continue] : $pin}}]
note [expr {![llength $missing] && ![llength $extra]}] \
  "$name LEF: [format %.2f [expr {[$master getWidth] / double($micron)}]] by [format %.2f [expr {[$master getHeight] / double($micron)}]] um,\
  [llength $signal_pins] signal pins for [llength $ports] ports, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
set expected_supply $::env(VIEW_SUPPLY_LAYERS)
note [expr {[dict size $supply_layers] == 2 && [lsort -unique [concat {*}[dict values $supply_layers]]] eq [lsort $expected_supply]}] \
  "$name LEF: supply pins [dict keys $supply_layers] on [lsort -unique [concat {*}[dict values $supply_layers]]]"
set blocked {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    dict set blocked [$layer getName] 1
  }
}
note [expr {[lsort [dict keys $blocked]] eq [lsort $::env(VIEW_BLOCKED_LAYERS)]}] \
  "$name LEF: routing layers blocked [lsort -dictionary [dict keys $blocked]]"

# Liberty: a pin for every port, each timed against a clock
set clock_pins [lmap port $::env(VIEW_CLOCKS) {get_pins u_block/$port}]
set unmodelled {}
set untimed {}
foreach port $ports {
  set pin [get_pins u_block/$port]
  if {[catch {get_property $pin lib_pin_name} lib_pin] || $lib_pin eq ""} {
    lappend unmodelled $port
    continue
  }
  if {$port in $::env(VIEW_CLOCKS)} continue
  set arcs 0
  foreach clock_pin $clock_pins {
    incr arcs [llength [get_timing_edges -from $clock_pin -to $pin]]
  }
  if {!$arcs} {
    lappend untimed $port
  }
}
note [expr {![llength $unmodelled]}] "$name Liberty: [expr {[llength $ports] - [llength $unmodelled]}] of [llength $ports] ports are pins [lrange $unmodelled 0 4]"
note [expr {![llength $untimed]}] \
  "$name Liberty: [expr {[llength $ports] - [llength $untimed] - [llength $::env(VIEW_CLOCKS)]}] ports timed against $::env(VIEW_CLOCKS), untimed [lrange $untimed 0 4]"

# Read the hand-off constraints
# Names inside the block match nothing here, which only the flat run checks.
set sdc_log ""
tee -quiet -variable sdc_log [list read_sdc $::env(VIEW_SDC)]
set warnings [regexp -all -line {^\[(?:WARNING|ERROR) } $sdc_log]
note 1 "$name constraints: [file tail $::env(VIEW_SDC)] read, $warnings warnings on names inside the block"
set_propagated_clock [all_clocks]

# Compare each port's slacks with the flat run's
set flat {}
set channel [open $::env(VIEW_FLAT_SLACKS)]
foreach line [split [read -nonewline $channel] "\n"] {
  dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $channel

# Leave out the ports that a max delay bounds without clock latency
# The Liberty's arcs carry the block's clock tree, so such a bound reads
# that much looser on them. Both slacks are listed.
set uncompared {}
foreach port $::env(VIEW_UNCOMPARED) {
  set port_object [get_ports $port]
  lassign [dict get $flat $port] flat_setup flat_hold
  set view_setup [get_property $port_object slack_max]
  if {[timed $flat_setup] && [timed $view_setup]} {
    lappend uncompared [format "%s setup flat %.1f ps Liberty %.1f ps" $port $flat_setup $view_setup]
  } else {
    lappend uncompared "$port setup flat $flat_setup Liberty $view_setup"
  }
  dict unset flat $port
}

set compared 0
set both_untimed {}
set mismatched {}
set largest {setup {0 ""} hold {0 ""}}
set worst {setup {INF "" INF} hold {INF "" INF}}
dict for {port flat_slacks} $flat {
  set port_object [get_ports $port]
  set view_slacks [list [get_property $port_object slack_max] [get_property $port_object slack_min]]
  foreach check {setup hold} flat_slack $flat_slacks view_slack $view_slacks {
    set flat_timed [timed $flat_slack]
    set view_timed [timed $view_slack]
    if {!$flat_timed && !$view_timed} {
      lappend both_untimed $port
      continue
    }
    if {$flat_timed != $view_timed} {
      lappend mismatched "$port $check flat $flat_slack Liberty $view_slack"
      continue
    }
    incr compared
    set difference [expr {$view_slack - $flat_slack}]
    if {abs($difference) > abs([lindex [dict get $largest $check] 0])} {
      dict set largest $check [list $difference $port]
    }
    if {abs($difference) > $tolerance} {
      lappend mismatched [format "%s %s flat %.1f Liberty %.1f" $port $check $flat_slack $view_slack]
    }
    set worst_flat [lindex [dict get $worst $check] 0]
    if {$worst_flat eq "INF" || $flat_slack < $worst_flat} {
      dict set worst $check [list $flat_slack $port $view_slack]
    }
  }
}
foreach check {setup hold} {
  lassign [dict get $worst $check] flat_slack port view_slack
  lassign [dict get $largest $check] difference difference_port
  note 1 [format "%s %s: worst port %s, flat %.1f ps, Liberty %.1f ps; largest difference %+.1f ps at %s" \
    $name $check $port $flat_slack $view_slack $difference $difference_port]
}
if {[llength $uncompared]} {
  note 1 "$name slacks: not compared [join $uncompared {, }]"
}
note [expr {![llength $mismatched]}] \
  "$name slacks: $compared compared within $tolerance ps, [llength $mismatched] beyond [lrange $mismatched 0 3],\
  untimed in both [lsort -unique $both_untimed]"

# Compare the slacks with sign-off's, which count each budget from the
# clock path of the register nearest the mean arrival. Sign-off derates that
# path, so an input's slack here must exceed sign-off's by the reference
# register's late arrival over the mean in setup, or the mean over its early
# arrival in hold. An output's slack differs by at most the same derate, less
# the pessimism that sign-off removes on the clock path that the launching
# register shares with the reference.
set check $::env(VIEW_REFERENCE_CHECK)
set side [expr {$check eq "setup" ? "max" : "min"}]
set reference {}
set channel [open $::env(VIEW_REFERENCE_SLACKS)]
foreach line [split [read -nonewline $channel] "\n"] {
  dict set reference [lindex $line 0] [lindex $line [expr {$check eq "setup" ? 1 : 2}]]
}
close $channel
set arrivals {}
set channel [open $::env(VIEW_ARRIVALS)]
foreach line [split [read -nonewline $channel] "\n"] {
  lassign $line clock arrival_corner mean pin early late
  dict set arrivals $clock [list $mean $early $late]
}
close $channel

set offsets {}
set outside {}
set reference_compared 0
foreach port [dict keys $flat] {
  set port_object [get_ports $port]
  set view_slack [get_property $port_object slack_$side]
  set reference_slack [dict get $reference $port]
  if {![timed $view_slack] || ![timed $reference_slack]} continue
  set direction [get_property $port_object direction]
  if {$direction eq "input"} {
    set path [find_timing_paths -from $port_object -path_delay $side]
    set clock [get_name [get_property $path startpoint_clock]]
  } else {
    set path [find_timing_paths -to $port_object -path_delay $side]
    set clock [get_name [get_property $path endpoint_clock]]
  }
  lassign [dict get $arrivals $clock] mean early late
  set offset [expr {$view_slack - $reference_slack}]
  if {$direction eq "input"} {
    set low [expr {$check eq "setup" ? $late - $mean : $mean - $early}]
    set high $low
  } elseif {$check eq "setup"} {
    set low [expr {$mean - $late}]
    set high [expr {$mean - $early}]
  } else {
    set low [expr {$early - $mean}]
    set high [expr {$late - $mean}]
  }
  set key "$direction $clock"
  if {![dict exists $offsets $key]} {
    dict set offsets $key [list $offset $offset $low $high]
  }
  lassign [dict get $offsets $key] smallest largest
  dict set offsets $key [list [expr {min($smallest, $offset)}] [expr {max($largest, $offset)}] $low $high]
  if {$offset < $low - $tolerance || $offset > $high + $tolerance} {
    lappend outside [format "%s %+.1f" $port $offset]
  }
  incr reference_compared
}
dict for {key range} $offsets {
  lassign $range smallest largest low high
  note 1 [format "%s %s against sign-off, %s ports on %s: %+.1f to %+.1f ps, expected %+.1f to %+.1f ps" \
    $name $check {*}$key $smallest $largest $low $high]
}
note [expr {$reference_compared > 0 && ![llength $outside]}] \
  "$name $check against sign-off: $reference_compared compared within $tolerance ps of the expected offsets,\
  [llength $outside] beyond [lrange $outside 0 3]"

close $report_channel
puts "view_timing: $name [expr {$failures ? "FAIL, $failures rules" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
