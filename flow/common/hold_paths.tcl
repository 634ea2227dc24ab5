# Hold buffers by the worst hold path through them

proc fail {message} {
  puts "FAIL hold_paths: $message"
  exit 1
}

foreach name {HOLD_PATHS_FAST_LIBS HOLD_PATHS_SLOW_LIBS HOLD_PATHS_DB HOLD_PATHS_SDC HOLD_PATHS_SPEF HOLD_PATHS_OUT HOLD_PATHS_SUMMARY} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(HOLD_PATHS_FAST_LIBS) $::env(HOLD_PATHS_SLOW_LIBS) \
  [list $::env(HOLD_PATHS_DB) $::env(HOLD_PATHS_SDC) $::env(HOLD_PATHS_SPEF)]] {
  if {![file exists $file]} { fail "missing $file" }
}
set partitions [expr {[info exists ::env(HOLD_PATHS_PARTITIONS)] ? $::env(HOLD_PATHS_PARTITIONS) : {}}]

# Time both corners in one run
puts "hold_paths: reading $::env(HOLD_PATHS_DB) at FF and SS"
define_corners ff ss
foreach lib $::env(HOLD_PATHS_FAST_LIBS) { read_liberty -corner ff $lib }
foreach lib $::env(HOLD_PATHS_SLOW_LIBS) { read_liberty -corner ss $lib }
read_db $::env(HOLD_PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner ff $::env(HOLD_PATHS_SPEF)
read_spef -corner ss $::env(HOLD_PATHS_SPEF)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} { return [expr {$cell in $::partitions ? "partition" : "macro"}] }
  if {[string match ICG* $cell]} { return clock_gate }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} { return register }
  if {[is_hold $inst]} { return hold_buffer }
  if {[regexp {^(BUF|HB)} $cell]} { return buffer }
  return logic
}

# Kind of a timing path's end: port, or the kind of the pin's instance
proc end_kind {pin} {
  set name [get_full_name $pin]
  if {[sta::Pin_is_top_level_port $pin]} {
    return [list port $name]
  }
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} { fail "no instance for $name" }
  return [list [kind_of $inst] $name]
}

# Early clock arrival at an instance's clock pin
# Over both corners the early arrival is the FF one.
proc clock_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      return [get_property $pin arrival_min_rise]
    }
  }
  return -
}

# First neighbours that are not hold buffers, as a chain of hold buffers sees them
proc neighbours {inst} {
  set before -
  set current $inst
  for {set depth 0} {$depth < 64 && $before eq "-"} {incr depth} {
    set input ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
    foreach term [$net getBTerms] { set before port }
    foreach iterm [$net getITerms] {
      if {$before ne "-" || ![$iterm isOutputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        set current [$iterm getInst]
      } else {
        set before [kind_of [$iterm getInst]]
      }
    }
    if {$before eq "-" && $current eq $inst} break
  }
  set after -
  set queue [list $inst]
  while {[llength $queue] && $after eq "-"} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach term [[$iterm getNet] getBTerms] { set after port }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal] || $after ne "-"} continue
        if {[is_hold [$sink getInst]]} {
          lappend queue [$sink getInst]
        } else {
          set after [kind_of [$sink getInst]]
        }
      }
    }
  }
  return [list $before $after]
}

# Delay that the path's hold buffers add, from the pin ahead of the first to
# the pin after the last
proc chain_delay {path} {
  set points [$path points]
  set first -1
  set last -1
  for {set index 0} {$index < [llength $points]} {incr index} {
    set pin [[lindex $points $index] pin]
    if {[sta::Pin_is_top_level_port $pin]} continue
    if {[regexp {^hold[0-9]+$} [get_full_name [get_cells -of_objects $pin]]]} {
      if {$first < 0} { set first $index }
      set last $index
    }
  }
  if {$first < 1 || $last + 1 >= [llength $points]} { return 0.0 }
  return [expr {[[lindex $points [expr {$last + 1}]] arrival] - [[lindex $points [expr {$first - 1}]] arrival]}]
}

proc path_class {start_kind start end_kind end} {
  if {$start_kind eq "none"} { return no_path }
  if {$end_kind eq "macro"} { return into_macro }
  if {$end_kind eq "partition"} { return into_partition }
  if {$end_kind eq "port"} { return output_port }
  if {$start_kind eq "port"} { return [expr {[string match scan_in* $start] ? "scan_port" : "input_port"}] }
  if {$start_kind eq "macro"} { return from_macro }
  if {$start_kind eq "partition"} { return from_partition }
  if {[string match */SI $end]} { return scan_shift }
  return register
}

# Worst hold path through every hold buffer
set out [open $::env(HOLD_PATHS_OUT) w]
puts $out [join {buffer class startpoint start_kind endpoint end_kind launch_ff_ps capture_ff_ps slack_ff_ps slack_ss_ps chain_ff_ps before after} \t]
set counts [dict create]
set slacks [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set output [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"]
  if {$output eq ""} { fail "[$inst getName] has no output pin" }
  set start_kind none
  set start -
  set end_kind none
  set end -
  set launch -
  set capture -
  set slack_ff -
  set slack_ss -
  set chain -
  set path [lindex [find_timing_paths -corner ff -path_delay min -through $output -group_path_count 1] 0]
  if {$path ne ""} {
    lassign [end_kind [get_property $path startpoint]] start_kind start
    lassign [end_kind [get_property $path endpoint]] end_kind end
    set slack_ff [format %.2f [expr {[$path slack] * 1e12}]]
    set capture [format %.2f [expr {[$path target_clk_arrival] * 1e12}]]
    set chain [format %.2f [expr {[chain_delay $path] * 1e12}]]
    if {$start_kind eq "port"} {
      set launch [format %.2f [expr {[[lindex [$path points] 0] arrival] * 1e12}]]
    } else {
      set launch [clock_arrival [$block findInst [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]]
      if {$launch ne "-"} { set launch [format %.2f $launch] }
    }
  }
  set path_ss [lindex [find_timing_paths -corner ss -path_delay min -through $output -group_path_count 1] 0]
  if {$path_ss ne ""} { set slack_ss [format %.2f [expr {[$path_ss slack] * 1e12}]] }
  set class [path_class $start_kind $start $end_kind $end]
  lassign [neighbours $inst] before after
  puts $out [join [list [$inst getName] $class $start $start_kind $end $end_kind $launch $capture $slack_ff $slack_ss $chain $before $after] \t]
  dict incr counts $class
  if {$slack_ff ne "-"} { dict lappend slacks $class $slack_ff }
}
close $out
if {!$total} { fail "no hold buffers in $::env(HOLD_PATHS_DB)" }

# Write the count by class
set summary [open $::env(HOLD_PATHS_SUMMARY) w]
puts $summary "class\tbuffers\tmin_slack_ff_ps\tmax_slack_ff_ps"
foreach class {input_port scan_port into_macro from_macro into_partition from_partition scan_shift register output_port no_path} {
  if {![dict exists $counts $class]} continue
  set low -
  set high -
  if {[dict exists $slacks $class]} {
    set sorted [lsort -real [dict get $slacks $class]]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
  }
  puts $summary [join [list $class [dict get $counts $class] $low $high] \t]
  puts [format "hold_paths: %-15s %5d buffers, FF slack %s to %s ps" $class [dict get $counts $class] $low $high]
}
puts $summary "total\t$total\t-\t-"
close $summary
puts "hold_paths: $total hold buffers, table in $::env(HOLD_PATHS_OUT)"
