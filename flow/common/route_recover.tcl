# Repair and recovery on the routed database
# The hold repair may use the delay cells, which the platform bars with its
# other small cells, because one delay cell replaces several buffers.

set ::hold_cells [get_lib_cells -quiet {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {![llength $::hold_cells]} {
  error "route recover: no delay cells in the libraries"
}
unset_dont_use $::hold_cells
source [file join [file dirname [info script]] route_repair.tcl]
set_dont_use $::hold_cells

# recover hold buffers, threshold voltage and size where slack allows
if {$::env(RECOVER_STAGE)} {
  source [file join [file dirname [info script]] recover.tcl]
} else {
  puts "route recover: RECOVER_STAGE is 0, recovery left out"
}
