# Pin boxes of a routed top
# Settings: PIN_DB (the database to read) and PIN_TABLE (the file to write).

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "pin_boxes: [$block getName] from $::env(PIN_DB)"

# write each signal pin's layer, centre and size in um
set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    utl::error FLW 965 "pin_boxes: [$bterm getName] has not exactly one pin box"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lappend lines [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [$bterm getName] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
}
if {![llength $lines]} {
  utl::error FLW 966 "pin_boxes: no signal pins in $::env(PIN_DB)"
}

set file [open $::env(PIN_TABLE) w]
puts $file "name\tlayer\tx\ty\twidth\theight"
puts $file [join [lsort $lines] "\n"]
close $file
puts "pin_boxes: wrote [llength $lines] pins to $::env(PIN_TABLE)"
