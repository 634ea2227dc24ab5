# Deliberate test bug: every RVT buffer and inverter of a routed database swapped to SLVT

read_db $::env(FAULT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap in place, as a repair free to use SL cells would. The scan port
# buffers are dont_touch and stay.
set count 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set cell [[$inst getMaster] getName]
  if {![regexp {^((INV|BUF|HB)[A-Za-z0-9]*)_ASAP7_75t_R$} $cell -> stem]} continue
  set master [$db findMaster ${stem}_ASAP7_75t_SL]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr count
}
if {!$count} {
  puts "slvt_leakage_1_2: no RVT buffer or inverter in $::env(FAULT_DB)"
  exit 1
}
write_db $::env(FAULT_DB)
puts "slvt_leakage_1_2: $count buffers and inverters now SLVT in $::env(FAULT_DB)"
