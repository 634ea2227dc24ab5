# Partition port budgets from the flat timing

set failures 0

proc fail {message} {
  puts "FAIL pin_budgets: $message"
  incr ::failures
}

proc stop {message} {
  puts "FAIL pin_budgets: $message"
  exit 1
}

# Check the inputs before reading any
foreach variable {FLAT_NAME FLAT_OUT FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_TOP_SPEF FLAT_BLOCK_SPEF
    FLAT_BLOCK_INSTANCES FLAT_SDC PIN_BUDGETS_SDC} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    stop "$variable is not set"
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF) \
    $::env(FLAT_SDC) $::env(PIN_BUDGETS_SDC)] {
  if {![file isfile $file]} { stop "missing $file" }
}
set name $::env(FLAT_NAME)
set out $::env(FLAT_OUT)
set kinds [expr {[info exists ::env(PIN_BUDGETS_KINDS)] ? $::env(PIN_BUDGETS_KINDS) : "max min"}]
if {![llength $kinds] || [llength [lsearch -all -inline -not -regexp $kinds {^(max|min)$}]]} {
  stop "PIN_BUDGETS_KINDS is \"$kinds\", not max, min or both"
}
set instances $::env(FLAT_BLOCK_INSTANCES)
file mkdir $out

# Read the partition's budgets from its constraints
# The file is run in a child interpreter in which get_ports returns its
# patterns and every command other than the delays and the clock does nothing.
set budgets {}
set period ""
set clock_port ""
set uncertainty [dict create setup "" hold ""]
proc record_delay {direction args} {
  set clock ""
  set kind ""
  set value ""
  set patterns ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -max - -min {
        set kind [string range $word 1 end]
        set value [lindex $args [incr i]]
      }
      default {
        if {$i != [llength $args] - 1} { stop "unparsed set_${direction}_delay $args" }
        set patterns $word
      }
    }
  }
  if {$kind eq "" || ![string is double -strict $value] || $patterns eq "" || $clock eq ""} {
    stop "unparsed set_${direction}_delay $args"
  }
  lappend ::budgets [list $direction $kind $value $clock $patterns]
}
proc record_clock {args} {
  set index [lsearch -exact $args -period]
  set value [lindex $args [expr {$index + 1}]]
  if {$index < 0 || ![string is double -strict $value]} { stop "unparsed create_clock $args" }
  set ::period $value
  set ::clock_port [lindex $args end]
}
proc record_uncertainty {args} {
  set value [lindex $args end-1]
  if {![string is double -strict $value]} { stop "unparsed set_clock_uncertainty $args" }
  foreach side {setup hold} {
    if {"-$side" in $args} { dict set ::uncertainty $side $value }
  }
}
set parser [interp create]
$parser eval {
  proc unknown {args} { return "" }
  proc source {args} { return "" }
  proc get_ports {patterns} { return $patterns }
  proc get_clocks {patterns} { return $patterns }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
}
$parser alias set_input_delay record_delay input
$parser alias set_output_delay record_delay output
$parser alias create_clock record_clock
$parser alias set_clock_uncertainty record_uncertainty
set channel [open $::env(PIN_BUDGETS_SDC)]
set text [read $channel]
close $channel
if {[catch {$parser eval $text} message]} { stop "$::env(PIN_BUDGETS_SDC) does not read: $message" }
interp delete $parser
if {![llength $budgets] || $period eq "" || "" in [dict values $uncertainty]} {
  stop "no budgets, period or uncertainty in $::env(PIN_BUDGETS_SDC)"
}
set clock [lsort -unique [lmap budget $budgets { lindex $budget 3 }]]
if {[llength $clock] != 1} { stop "budgets against several clocks: $clock" }
puts "pin_budgets: [llength $budgets] budgets on $clock, period $period ps, from $::env(PIN_BUDGETS_SDC)"

# Read the flat design as the flat timing does
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances { read_spef -path $instance $::env(FLAT_BLOCK_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Check that every driver has parasitics
set annotation ""
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set found 0
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    incr missing $count
    incr found
  }
}
if {$found != 2} { stop "unparsed annotation report: $annotation" }
if {$missing} { stop "$missing drivers without parasitics" }
sta::worst_slack -max

# Return {early late} of the rising clock at a register's clock pin.
proc clock_arrival {pin clock} {
  with_output_to_variable report [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no rising $clock arrival at [get_full_name $pin]: $report"
  }
  list $early $late
}

# Return {rise_min rise_max fall_min fall_max} of the data times on the
# clock at a pin, or {} where none reach it. Other clocks are counted.
proc data_times {command pin clock} {
  with_output_to_variable report [list $command -digits 4 $pin]
  set times {}
  foreach line [split [string trim $report] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name edge \
        rise_min rise_max fall_min fall_max]} {
      stop "unparsed $command line at [get_full_name $pin]: $line"
    }
    if {$name ne $clock || $edge ne "^"} {
      incr ::other_clocks
      continue
    }
    set times {}
    foreach value [list $rise_min $rise_max $fall_min $fall_max] {
      if {[regexp -nocase {^-?inf$} $value]} {
        lappend times ""
      } elseif {[string is double -strict $value]} {
        lappend times $value
      } else {
        stop "unparsed $command value $value at [get_full_name $pin]: $line"
      }
    }
  }
  return $times
}

# Return the latest or the earliest of the finite times given.
proc latest {args} {
  set times [lsearch -all -inline -not -exact $args ""]
  expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}
}
proc earliest {args} {
  set times [lsearch -all -inline -not -exact $args ""]
  expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}
}
set other_clocks 0

# Find each partition's mean clock arrival
set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
foreach instance $instances {
  set sum 0.0
  set half 0.0
  set count 0
  foreach pin $registers {
    if {![string match "$instance/*" [get_full_name $pin]]} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    lassign [clock_arrival $pin $clock] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
    set half [expr {$half + ($late - $early) / 2.0}]
    incr count
  }
  if {!$count} { stop "no $clock registers under $instance" }
  dict set means $instance [expr {$sum / $count}]
  puts [format "pin_budgets: %s mean clock arrival %.1f ps over %d registers, mean half spread %.1f ps" \
    $instance [expr {$sum / $count}] $count [expr {$half / $count}]]
}

# Return the last budget of a kind that names a port.
proc budget_of {port direction kind} {
  regsub {\[\d+\]$} $port {} bus
  set found ""
  foreach budget $::budgets {
    lassign $budget budget_direction budget_kind value - patterns
    if {$budget_direction ne $direction || $budget_kind ne $kind} continue
    foreach pattern $patterns {
      if {[string match $pattern $port] || [string match $pattern $bus]} {
        set found [list $patterns $value]
      }
    }
  }
  return $found
}

# Measure every partition pin on both sides of its boundary
set rows [open $out/$name.pin_budgets.tsv w]
puts $rows [join {pin direction group max_budget_ps min_budget_ps late_ps late_other_ps early_ps early_other_ps} "\t"]
set groups {}
set untimed {}
set unbudgeted {}
foreach instance $instances {
  set mean [dict get $means $instance]
  foreach pin [get_pins $instance/*] {
    set full [get_full_name $pin]
    set port [lindex [split $full /] end]
    set direction [get_property $pin direction]
    if {$port eq $clock_port} continue
    set max_budget [budget_of $port $direction max]
    set min_budget [budget_of $port $direction min]
    if {$max_budget eq "" || $min_budget eq ""} {
      lappend unbudgeted $full
      continue
    }

    # Split the leaf pins of the net at the boundary
    set inside_drivers {}
    set inside_loads {}
    set outside_drivers {}
    set outside_loads {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_top_level_port]} {
        set side [expr {[get_property $other direction] eq "input" ? "driver" : "load"}]
      } elseif {[$other is_leaf]} {
        set side [expr {[$other is_driver] ? "driver" : "load"}]
      } else {
        continue
      }
      set where [expr {[string match "$instance/*" [get_full_name $other]] ? "inside" : "outside"}]
      lappend ${where}_${side}s $other
    }
    $iterator finish

    # Take an input's arrival at the top's driver and at the partition's loads
    set late ""
    set late_other ""
    set early ""
    set early_other ""
    if {$direction eq "input"} {
      if {[llength $outside_drivers] != 1 || ![llength $inside_loads]} {
        fail "$full: [llength $outside_drivers] drivers outside, [llength $inside_loads] loads inside"
        continue
      }
      lassign [data_times report_arrival [lindex $outside_drivers 0] $clock] rise_min rise_max fall_min fall_max
      set driver_late [latest $rise_max $fall_max]
      set driver_early [earliest $rise_min $fall_min]
      set load_late {}
      set load_early {}
      foreach load $inside_loads {
        lassign [data_times report_arrival $load $clock] rise_min rise_max fall_min fall_max
        lappend load_late [latest $rise_max $fall_max]
        lappend load_early [earliest $rise_min $fall_min]
      }
      set load_late [latest {*}$load_late]
      set load_early [earliest {*}$load_early]
      if {"" in [list $driver_late $driver_early $load_late $load_early]} {
        lappend untimed $full
        continue
      }
      set late [expr {$load_late - $mean}]
      set late_other [expr {$driver_late - $mean}]
      set early [expr {$driver_early - $mean}]
      set early_other [expr {$load_early - $mean}]
    }

    # Take an output's required time at the top's loads, and carried back
    # over the wire to the partition's driver
    if {$direction eq "output"} {
      if {[llength $inside_drivers] != 1 || ![llength $outside_loads]} {
        fail "$full: [llength $inside_drivers] drivers inside, [llength $outside_loads] loads outside"
        continue
      }
      set driver_times [data_times report_arrival [lindex $inside_drivers 0] $clock]
      foreach load $outside_loads {
        set required [data_times report_required $load $clock]
        set arrival [data_times report_arrival $load $clock]
        if {![llength $required] || ![llength $arrival] || ![llength $driver_times]} continue
        foreach {min_index max_index} {0 1 2 3} {
          set setup_required [lindex $required $max_index]
          if {"" ni [list $setup_required [lindex $arrival $max_index] [lindex $driver_times $max_index]]} {
            set wire [expr {[lindex $arrival $max_index] - [lindex $driver_times $max_index]}]
            set share [expr {$period + $mean - [dict get $uncertainty setup] - $setup_required}]
            if {$late eq "" || $share + $wire > $late} { set late [expr {$share + $wire}] }
            if {$late_other eq "" || $share > $late_other} { set late_other $share }
          }
          set hold_required [lindex $required $min_index]
          if {"" ni [list $hold_required [lindex $arrival $min_index] [lindex $driver_times $min_index]]} {
            set wire [expr {[lindex $arrival $min_index] - [lindex $driver_times $min_index]}]
            set share [expr {$mean + [dict get $uncertainty hold] - $hold_required}]
            if {$early eq "" || $share < $early} { set early $share }
            if {$early_other eq "" || $share + $wire < $early_other} { set early_other [expr {$share + $wire}] }
          }
        }
      }
      if {$late eq "" || $early eq ""} {
        lappend untimed $full
        continue
      }
    }

    lassign $max_budget group max_value
    set min_value [lindex $min_budget 1]
    puts $rows [join [list $full $direction $group $max_value $min_value [format %.1f $late] \
      [format %.1f $late_other] [format %.1f $early] [format %.1f $early_other]] "\t"]

    # Keep the latest and the earliest pin of each group
    set key [list $direction $group $max_value $min_value]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $late $late_other $full $early $early_other $full]
    }
    lassign [dict get $groups $key] count worst_late worst_late_other late_pin worst_early worst_early_other early_pin
    if {$late > $worst_late} { lassign [list $late $late_other $full] worst_late worst_late_other late_pin }
    if {$early < $worst_early} { lassign [list $early $early_other $full] worst_early worst_early_other early_pin }
    dict set groups $key [list [incr count] $worst_late $worst_late_other $late_pin \
      $worst_early $worst_early_other $early_pin]
  }
}
close $rows

# Report the pins left out
if {$other_clocks} {
  puts "pin_budgets: $other_clocks arrival or required lines of other clocks or edges left out"
}
foreach {label pins} [list "without a budget" $unbudgeted "without timing on $clock" $untimed] {
  if {[llength $pins]} {
    puts "pin_budgets: [llength $pins] pins $label: [lrange $pins 0 7][expr {[llength $pins] > 8 ? " ..." : ""}]"
  }
}
if {![dict size $groups]} { stop "no partition pin measured" }

# Compare each group with its budgets
# Late and early figures are the bounds on the safe side of the boundary
# wire, and the other bound is shown beside them. Only the kinds asked for
# can fail, so that a slow corner checks -max and a fast one -min.
set table [open $out/$name.pin_groups.tsv w]
puts $table [join {direction group pins max_budget_ps top_max_ps top_max_other_ps max_margin_ps late_pin \
  min_budget_ps top_min_ps top_min_other_ps min_margin_ps early_pin} "\t"]
foreach key [lsort [dict keys $groups]] {
  lassign $key direction group max_value min_value
  lassign [dict get $groups $key] count late late_other late_pin early early_other early_pin
  set max_margin [expr {$max_value - $late}]
  set min_margin [expr {$early - $min_value}]
  puts $table [join [list $direction $group $count $max_value [format %.1f $late] [format %.1f $late_other] \
    [format %.1f $max_margin] $late_pin $min_value [format %.1f $early] [format %.1f $early_other] \
    [format %.1f $min_margin] $early_pin] "\t"]
  foreach kind {max min} margin [list $max_margin $min_margin] value [list $max_value $min_value] \
      top [list $late $early] other [list $late_other $early_other] at [list $late_pin $early_pin] {
    set line [format "%-6s -%s %4s ps, top %6.1f ps (other side of the wire %6.1f), margin %6.1f ps, %3d pins, %s at %s" \
      $direction $kind $value $top $other $margin $count $group $at]
    if {$kind ni $kinds} {
      puts "     pin_budgets: $line"
    } elseif {$margin < 0} {
      fail $line
    } else {
      puts "ok   pin_budgets: $line"
    }
  }
}
close $table

puts "pin_budgets: $name [expr {$failures ? "FAIL, $failures problems" : "PASS"}], tables in $out"
exit [expr {$failures ? 1 : 0}]
