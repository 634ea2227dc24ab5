# Cell counts of a routed database

read_db $::env(COUNT_DB)
set block [ord::get_db_block]

# count cells by kind, partitions and macros apart
set counts [dict create all 0 macro 0 tap 0 fill 0 hold 0 logic 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr counts hold
  } else {
    dict incr counts logic
  }
}

# Placed cells are all but the macros; the last count leaves out taps, fill
# and hold buffers as well.
set out [open $::env(COUNT_OUT) w]
puts $out "level\tplaced\ttaps\tfill\thold_buffers\tplaced_without\tmacros"
puts $out [join [list $::env(COUNT_LEVEL) [expr {[dict get $counts all] - [dict get $counts macro]}] \
  [dict get $counts tap] [dict get $counts fill] [dict get $counts hold] [dict get $counts logic] \
  [dict get $counts macro]] \t]
close $out
puts "cell counts: [dict get $counts logic] cells besides [dict get $counts tap] taps,\
  [dict get $counts fill] fill and [dict get $counts hold] hold buffers in $::env(COUNT_OUT)"
