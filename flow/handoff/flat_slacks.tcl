# Port slacks of the hand-off netlist and parasitics

set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set name ${top}_${corner}_$mode
file mkdir $out
set report_channel [open $out/$name.flat.rpt w]
set failures 0

proc note {passed text} {
  set line [format "%-4s %s" [expr {$passed ? "ok" : "FAIL"}] $text]
  puts "flat_slacks: $line"
  puts $::report_channel $line
  if {!$passed} {
    incr ::failures
  }
}

# a slack of a timed path, not INF
proc timed {slack} {
  expr {[string is double -strict $slack] && ![string match -nocase *inf* $slack]}
}

# read the corner's libraries and the netlist
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_NETLIST)
link_design $top

# Read the top's parasitics, then the partition's under each instance
read_spef $::env(FLAT_SPEF)
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# every driver annotated
set annotation_log ""
tee -quiet -variable annotation_log {report_parasitic_annotation -report_unannotated}
set counts {}
set listed {}
set kind ""
foreach line [split $annotation_log "\n"] {
  if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend listed $pin
  }
}

# Outputs that drive no net, such as those of spare cells, need none. A
# partition read alone from Verilog gives such a pin the net NULL.
proc ::drives_nothing {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {![llength $net] || $net eq "NULL"}]
}
set open 0
foreach pin $listed {
  set object [get_pins -quiet $pin]
  if {[llength $object] && [::drives_nothing $object]} {
    incr open
  }
}
if {[dict size $counts] != 2} {
  note 0 "$name parasitics: unparsed annotation report"
} elseif {[llength $listed] != [dict get $counts unannotated] + [dict get $counts "partially unannotated"]} {
  note 0 "$name parasitics: the annotation report lists [llength $listed] drivers, not all that it counts"
} else {
  set missing [expr {[llength $listed] - $open}]
  note [expr {$missing == 0}] "$name parasitics: $missing drivers without parasitics ($open open outputs left out)"
}

# Read the constraints without a warning
# tee takes the command as a list, with the path already in it.
set sdc_log ""
tee -quiet -variable sdc_log [list read_sdc $::env(FLAT_SDC)]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $sdc_log]
note [expr {[llength $warnings] == 0}] \
  "$name constraints: [file tail $::env(FLAT_SDC)] read, [llength $warnings] warnings [lindex $warnings 0]"
set_propagated_clock [all_clocks]

# slacks of every port but the clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set table [open $out/$name.slacks w]
set timed 0
set worst_setup {INF ""}
set worst_hold {INF ""}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports} continue
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $table "$port_name $setup $hold"
  if {[timed $setup] && [timed $hold]} {
    incr timed
  }
  if {[timed $setup] && ([lindex $worst_setup 0] eq "INF" || $setup < [lindex $worst_setup 0])} {
    set worst_setup [list $setup $port_name]
  }
  if {[timed $hold] && ([lindex $worst_hold 0] eq "INF" || $hold < [lindex $worst_hold 0])} {
    set worst_hold [list $hold $port_name]
  }
}
close $table
note 1 [format "%s ports: %d timed, worst setup %.1f ps at %s, worst hold %.1f ps at %s" $name $timed \
  [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]

close $report_channel
puts "flat_slacks: $name [expr {$failures ? "FAIL, $failures rules" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
