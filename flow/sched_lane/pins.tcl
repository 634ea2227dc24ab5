# Partition pin sides and order

set block [ord::get_db_block]

# Sort bus bits by base name, then index
proc ::lane_pin_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [format "%s %06d" $base $bit]
  }
  return [format "%s %06d" $name 0]
}

proc ::lane_pins {block patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach term [$block getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend group [list [::lane_pin_key [$term getName]] [$term getName]]
      }
    }
    if {![llength $group]} {
      utl::error FLW 940 "pins: no port matches $pattern"
    }
    foreach entry [lsort -index 0 $group] {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# West edge, north to south: launch and configuration, barrier, crossbar,
# statistics and reset
set west [::lane_pins $block {cfg_enable launch_* bar_release* bar_arrive_* fetch_req_*
  fetch_rsp_valid fetch_rsp_bank* fetch_rsp_data* stat_* rst_n}]

# East edge, north to south: the operation out, credit and writeback in
set east [::lane_pins $block {op_valid op_thread* op_pc* op_class* op_funct3* op_alt
  op_rd* op_rs1* op_rs2* op_imm* credit wb_*}]

# Spread a side's pins evenly over the core's height, first pin at the
# north, on every step-th track of the layer
proc ::lane_place_side {block pins x layer pitch offset} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set bottom [expr {double([$core yMin]) / $dbu}]
  set top [expr {double([$core yMax]) / $dbu}]
  set step [expr {max(1, int(floor(($top - $bottom) / [llength $pins] / $pitch)))}]
  set first [expr {$offset + ceil(($top - $offset) / $pitch - 1) * $pitch}]
  set index 0
  foreach pin $pins {
    set y [expr {$first - $index * $step * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  return [expr {$step * $pitch}]
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set right [expr {double([$die xMax]) / $dbu}]
set west_pitch [::lane_place_side $block $west 0 M4 0.048 0.012]
set east_pitch [::lane_place_side $block $east $right M4 0.048 0.012]
puts [format "pins: west every %.3f um, east every %.3f um" $west_pitch $east_pitch]

# North edge: scan enable, and each chain's input beside its output over
# the column that the stitch gives that chain
set width [expr {double([$die dx]) / $dbu}]
set chains [llength [::lane_pins $block {scan_in*}]]
set_io_pin_constraint -region top:* -pin_names [::lane_pins $block {scan_en}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [expr {$width * $chain / $chains}]
  set right [expr {$width * ($chain + 1) / $chains}]
  set_io_pin_constraint -region [format "top:%.2f-%.2f" $left $right] -group -order \
    -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
puts "pins: [llength $west] west, [llength $east] east, [expr {2 * $chains + 1}] north; clk is free"
