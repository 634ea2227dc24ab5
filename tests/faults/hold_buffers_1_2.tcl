# Deliberate test bug: 500 signal buffers of a routed database named as hold buffers

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set wanted 500

# Rename signal buffers the way the hold repair names its own, so the
# database holds 500 hold buffers more than its repair left
set count 0
foreach inst [$block getInsts] {
  if {$count == $wanted} break
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {[regexp {^(hold|input|output|clkbuf)} [$inst getName]]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} continue
  $inst rename "hold[expr {900000 + $count}]"
  incr count
}
if {$count < $wanted} {
  puts "hold_buffers_1_2: only $count signal buffers in $::env(FAULT_DB)"
  exit 1
}
write_db $::env(FAULT_DB)
puts "hold_buffers_1_2: $count buffers renamed hold900000 to hold[expr {900000 + $count - 1}] in $::env(FAULT_DB)"
