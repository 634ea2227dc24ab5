# Wire length of the fetch return path

set out $::env(RETURN_OUT)
puts "return_wires: reading $::env(RETURN_DB)"
read_db $::env(RETURN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

# walk forward from the macros' read data, up to registers and blocks
set macros 0
set frontier {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match "u_store.*" [$inst getName]]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    if {[string match "rd_out*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
set ahead {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $ahead [$net getName]]} continue
    dict set ahead [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![combinational [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set frontier $next
}

# walk back from the return registers' data pins
set registers 0
set frontier {}
foreach inst [$block getInsts] {
  if {![string match "u_return*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  incr registers
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} { lappend frontier [$data getNet] }
}
set behind {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $behind [$net getName]]} continue
    dict set behind [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || ![combinational [$iterm getInst]]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
  }
  set frontier $next
}

# Sum the routed length of the nets on both walks: those on a path from a
# store macro's rd_out pin through the bank select and buffers to a return
# register.
set total 0.0
set longest 0.0
set longest_name none
set nets 0
set unrouted {}
dict for {name net} $ahead {
  if {![dict exists $behind $name]} continue
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set length [expr {double([$wire getLength]) / $dbu}]
  set total [expr {$total + $length}]
  if {$length > $longest} {
    set longest $length
    set longest_name $name
  }
}

set summary [open $out w]
puts $summary "return_nets\t$nets"
puts $summary "return_wire_um\t[format %.1f $total]"
puts $summary "return_longest_um\t[format %.1f $longest]"
puts $summary "return_longest_net\t$longest_name"
close $summary
puts [format "return_wires: %d store macros, %d return registers, %d nets, %.1f um, longest %.1f um (%s)" \
  $macros $registers $nets $total $longest $longest_name]

if {!$macros || !$registers || !$nets || [llength $unrouted]} {
  puts "return_wires: FAIL, [llength $unrouted] nets without wires: [lrange $unrouted 0 4]"
  exit 1
}
puts "return_wires: table in $out"
