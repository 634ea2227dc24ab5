# Flat timing of a level with its routed blocks

set name $::env(FLAT_NAME)
set out $::env(FLAT_OUT)
file mkdir $out
set failures 0

proc report {rule passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $rule $detail]
  if {!$passed} {
    incr ::failures
  }
}

# read the corner's libraries and every netlist, blocks first
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) {
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Read the top's parasitics, then each block's under its instance
puts "flat_timing: reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
  puts "flat_timing: reading $::env(FLAT_BLOCK_SPEF) under $instance"
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Port budgets count from the mean arrival of the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# every driver annotated
set annotation_log ""
tee -quiet -variable annotation_log {report_parasitic_annotation -report_unannotated}
set counts {}
set listed [dict create unannotated {} "partially unannotated" {}]
set kind ""
foreach line [split $annotation_log "\n"] {
  if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    dict lappend listed $kind $pin
  }
}

# Outputs that drive no net, such as those of spare cells, need none.
set open 0
set listed_all [concat [dict get $listed unannotated] [dict get $listed "partially unannotated"]]
foreach pin $listed_all {
  set object [get_pins -quiet $pin]
  if {[llength $object] && ![llength [get_nets -quiet -of_objects $object]]} {
    incr open
  }
}
if {[dict size $counts] != 2} {
  report parasitics 0 "unparsed annotation report: $annotation_log"
} elseif {[llength $listed_all] != [dict get $counts unannotated] + [dict get $counts "partially unannotated"]} {
  report parasitics 0 "the annotation report lists [llength $listed_all] drivers, not all that it counts"
} else {
  set missing [expr {[llength $listed_all] - $open}]
  report parasitics [expr {$missing == 0}] "$missing drivers without parasitics ($open open outputs left out)"
  if {$missing} {
    puts [join [lrange [split [string trim $annotation_log] "\n"] 0 20] "\n"]
  }
}

# setup and hold over the whole hierarchy
set setup_wns [expr {[sta::worst_slack -max] / 1000.0}]
set setup_tns [expr {[sta::total_negative_slack -max] / 1000.0}]
set hold_wns [expr {[sta::worst_slack -min] / 1000.0}]
set hold_tns [expr {[sta::total_negative_slack -min] / 1000.0}]
set summary [open $out/$name.summary w]
foreach {key value} [list wns_ns $setup_wns tns_ns $setup_tns hold_wns_ns $hold_wns hold_tns_ns $hold_tns] {
  puts $summary [format "%s %.3f" $key $value]
}
close $summary
report setup [expr {$setup_wns >= 0}] [format "WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
report hold [expr {$hold_wns >= 0}] [format "WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]

# worst paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/$name.hold.rpt
report_checks -path_delay max -format end -group_path_count 20 -digits 3
report_checks -path_delay min -format end -group_path_count 10 -digits 3

# every endpoint's slack, for comparing the levels' timing
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS)} {
  source [file join [file dirname [info script]] endpoint_slacks.tcl]
  ::write_endpoint_slacks $out/$name.hold.tsv min
}

puts "flat_timing: $name [expr {$failures ? "FAIL, $failures rules" : "PASS"}], reports in $out"
exit [expr {$failures ? 1 : 0}]
