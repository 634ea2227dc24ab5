# Setup by path group and class

if {$::env(CLASSES_LEVEL) ni {partition top flat}} {
  puts "FAIL path_classes: unknown level $::env(CLASSES_LEVEL)"
  exit 1
}
if {![file exists $::env(CLASSES_TIMING)]} {
  puts "FAIL path_classes: missing $::env(CLASSES_TIMING)"
  exit 1
}

# Time the level with its own timing script. The flat script ends in exit,
# so exit only records its status while that script runs.
rename exit timing_exit
proc exit {{status 0}} { set ::timing_status $status }
set ::timing_status 0
set sourced [catch {source $::env(CLASSES_TIMING)} message]
rename exit {}
rename timing_exit exit
if {$sourced} {
  puts "FAIL path_classes: $::env(CLASSES_TIMING) stopped: $message"
  exit 1
}
puts "path_classes: $::env(CLASSES_TIMING) exit status $::timing_status"

# Set these after the timing script, which uses the same names.
set out $::env(CLASSES_OUT)
set name $::env(CLASSES_NAME)
set level $::env(CLASSES_LEVEL)
set failures 0
file mkdir $out

proc fail {message} {
  puts "FAIL path_classes: $message"
  incr ::failures
}

# Sum the failing endpoints by group
set limit 1000000
set failing [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
if {[llength $failing] >= $limit} {
  fail "more than $limit failing endpoints"
}
set groups [dict create]
set endpoints [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  dict set groups [$path_end path_group_name] [list [get_property $path_end slack] 0.0 0]
}
set listing [open $out/$name.failing.tsv w]
puts $listing "group\tslack_ns\tstart\tend"
foreach path_end $failing {
  set slack [get_property $path_end slack]
  if {$slack >= 0} continue
  set group [$path_end path_group_name]
  lassign [dict get $groups $group] worst total count
  dict set groups $group [list $worst [expr {$total + $slack}] [incr count]]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  puts $listing [format "%s\t%.4f\t%s\t%s" $group [expr {$slack / 1000.0}] \
    [get_full_name [get_property $path_end startpoint]] $endpoint]
  if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
    dict set endpoints $endpoint $slack
  }
}
close $listing

# Write the group table
set table [open $out/$name.groups.tsv w]
puts $table "group\twns_ns\ttns_ns\tfailing"
set worst_all ""
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] worst total count
  puts $table [format "%s\t%.3f\t%.3f\t%d" $group [expr {$worst / 1000.0}] [expr {$total / 1000.0}] $count]
  puts [format "path_classes: group %-12s WNS %8.3f ns  TNS %9.3f ns  %6d failing" \
    $group [expr {$worst / 1000.0}] [expr {$total / 1000.0}] $count]
  if {$worst_all eq "" || $worst < $worst_all} { set worst_all $worst }
}
close $table

# Check the groups against the level's WNS and TNS
set sta_wns [sta::worst_slack -max]
set sta_tns [sta::total_negative_slack -max]
set endpoint_tns 0.0
dict for {endpoint slack} $endpoints { set endpoint_tns [expr {$endpoint_tns + $slack}] }
if {$worst_all eq "" || abs($worst_all - $sta_wns) > 0.01} {
  fail "worst group slack $worst_all ps against WNS $sta_wns ps"
}
if {abs($endpoint_tns - $sta_tns) > 1.0 + 1e-5 * abs($sta_tns)} {
  fail "failing endpoints add to $endpoint_tns ps against TNS $sta_tns ps"
}

# Split ports or pins into scan ports and the others.
proc split_scan {objects} {
  set scan {}
  set other {}
  foreach object $objects {
    if {[string match scan_* [lindex [split [get_full_name $object] /] end]]} {
      lappend scan $object
    } else {
      lappend other $object
    }
  }
  return [list $scan $other]
}

# Name the partition's classes, under its instances in the flat level
set prefix [expr {$level eq "flat" ? "u_lane*/" : ""}]
set classes {}
if {$level in {partition flat}} {
  set responses [get_cells [list ${prefix}rsp_valid_q* ${prefix}rsp_bank_q*]]
  lappend classes \
    pick_loop [list -from [get_cells ${prefix}u_picker.ready_q*] -to [get_cells ${prefix}u_scoreboard.busy_q*]] \
    pick_credit [list -from [get_cells ${prefix}u_link.*] -to [get_cells ${prefix}u_scoreboard.busy_q*]] \
    fetch_response [list -from $responses] \
    fetch_round_trip [list -from $responses -to [get_cells ${prefix}u_fetch_control.rtt_q*]] \
    fetch_buffer_setup [list -to [get_cells ${prefix}u_fetch_buffer.u_rf_*]]
}
if {$level eq "partition"} {
  lassign [split_scan [all_inputs -no_clocks]] scan_inputs inputs
  lassign [split_scan [all_outputs]] scan_outputs outputs
  lappend classes \
    partition_inputs [list -from $inputs] \
    partition_outputs [list -to $outputs] \
    scan_inputs [list -from $scan_inputs] \
    scan_outputs [list -to $scan_outputs]
}

# Name the top's classes
if {$level in {top flat}} {
  set group_registers {}
  foreach cell [get_cells u_barrier.group*] {
    if {[regexp {^u_barrier\.group\[} [get_full_name $cell]]} { lappend group_registers $cell }
  }
  set macros [get_cells u_store.u_bank*]
  if {[llength $macros] != 8} { fail "[llength $macros] store macros, not 8" }
  set far_data [get_cells u_return3.fetch_rsp_data*]
  lappend classes \
    barrier_error_flags [list -from $group_registers -to [get_cells u_regs.error_flags*]] \
    barrier_fire [list -from $group_registers -to [get_cells u_barrier.fire*]] \
    store_out [list -from $macros] \
    return_select [list -from [get_cells u_return*.select*] -to [get_cells u_return*.fetch_rsp_data*]] \
    far_return [list -from $macros -to $far_data] \
    store_setup [list -to $macros]
}

# The partition pins are the view's own pins at the top, and hierarchical
# pins in the flat level, which only a -through can name.
if {$level eq "top"} {
  set partitions [get_cells u_lane*]
  lassign [split_scan [get_pins -of_objects $partitions -filter "direction == input"]] scan_in other_in
  lassign [split_scan [get_pins -of_objects $partitions -filter "direction == output"]] scan_out other_out
  lappend classes \
    far_return_in [list -from $far_data -to [get_cells u_lane3]] \
    into_partitions [list -to $other_in] \
    from_partitions [list -through $other_out] \
    scan_into_partitions [list -to $scan_in] \
    scan_from_partitions [list -through $scan_out]
}
if {$level eq "flat"} {
  set partitions [get_cells u_lane*]
  lassign [split_scan [get_pins -of_objects $partitions -filter "direction == input"]] scan_in other_in
  lassign [split_scan [get_pins -of_objects $partitions -filter "direction == output"]] scan_out other_out
  lappend classes \
    far_return_in [list -from $far_data -to [get_cells u_lane3/rsp_data_q*]] \
    into_partitions [list -through $other_in] \
    from_partitions [list -through $other_out] \
    scan_into_partitions [list -through $scan_in] \
    scan_from_partitions [list -through $scan_out]
}

# Return the threshold voltage of a standard cell by its name.
proc vt_of {cell} {
  if {[regexp {_(R|L|SL)$} $cell -> suffix]} {
    return [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  return other
}

# Count the leaf loads and output ports on a driver's net.
proc fanout_of {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

# Split the worst path of each class into cell and wire delay
set rows [open $out/$name.classes.tsv w]
puts $rows [join {class slack_ns depth buffers cell_ps wire_ps launch_ps max_fanout RVT LVT SLVT other start end} "\t"]
set report $out/$name.classes.rpt
file delete $report
foreach {class selection} $classes {
  set empty 0
  foreach {option objects} $selection {
    if {[llength $objects] == 0} {
      fail "$class: $option selects nothing"
      set empty 1
    }
  }
  if {$empty} continue
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$selection] 0]
  if {$path_end eq ""} {
    fail "$class: no constrained path"
    continue
  }

  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] pin]
  set launch [get_property [lindex $points 0] arrival]

  # Take the clock-to-output delay from the launching cell's clock pin.
  set cell_delay 0.0
  set clock_pin ""
  set full [[$path_end path] pins]
  set index [lsearch -exact $full $first]
  if {$index >= 0 && $index + 1 < [llength $full]} {
    set before [lindex $full [expr {$index + 1}]]
    if {![$before is_top_level_port] && [$before instance] eq [$first instance]} {
      set clock_pin $before
    }
  }
  if {$clock_pin ne ""} {
    set clock_arrival [expr {[$clock_pin arrival rise max] * 1e12}]
    set cell_delay [expr {$launch - $clock_arrival}]
    set launch $clock_arrival
  }

  # Count the cells and wires from the launch on.
  set wire_delay 0.0
  set depth 0
  set buffers 0
  set max_fanout 0
  set vts {RVT 0 LVT 0 SLVT 0 other 0}
  set previous $launch
  set count 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delta [expr {$arrival - $previous}]
    set previous $arrival
    if {[$pin is_top_level_port]} {
      if {$count > 0} { set wire_delay [expr {$wire_delay + $delta}] }
      incr count
      continue
    }
    if {[$pin is_driver]} {
      set cell [get_property [$pin instance] ref_name]
      dict incr vts [vt_of $cell]
      if {$count > 0} {
        set cell_delay [expr {$cell_delay + $delta}]
        incr depth
        if {[regexp {^(BUF|INV|HB)} $cell]} { incr buffers }
      }
      set fanout [fanout_of $pin]
      if {$fanout > $max_fanout} { set max_fanout $fanout }
    } elseif {$count > 0} {
      set wire_delay [expr {$wire_delay + $delta}]
    }
    incr count
  }

  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  puts $rows [join [list $class [format %.3f [expr {$slack / 1000.0}]] $depth $buffers \
    [format %.1f $cell_delay] [format %.1f $wire_delay] [format %.1f $launch] $max_fanout \
    [dict get $vts RVT] [dict get $vts LVT] [dict get $vts SLVT] [dict get $vts other] $start $end] "\t"]
  puts [format "path_classes: %-18s %8.3f ns  depth %2d  cells %6.1f ps  wires %6.1f ps  fanout %3d  %s" \
    $class [expr {$slack / 1000.0}] $depth $cell_delay $wire_delay $max_fanout $vts]

  # Append the full path to the report.
  set text ""
  tee -quiet -variable text [list report_checks -path_delay max -fields {slew cap fanout} -digits 3 {*}$selection]
  set file [open $report a]
  puts $file "Class: $class"
  puts $file $text
  close $file
}
close $rows

puts "path_classes: $name [expr {$failures ? "FAIL, $failures problems" : "done"}], tables in $out"
exit [expr {$failures ? 1 : 0}]
