# Deliberate test bug: a partition scan flop relinked past the flop ahead of it

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set name {u_thread_table.g_thread\[30\].pc_q\[0\]$_DFF_P_}
set flop [$block findInst $name]

# Or the flop named by FAULT_FLOP, brackets unescaped and the mapping suffix left off
if {[info exists ::env(FAULT_FLOP)] && $::env(FAULT_FLOP) ne ""} {
  set name $::env(FAULT_FLOP)
  set flop NULL
  foreach inst [$block getInsts] {
    set clean [string map {\\ ""} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $clean "" clean
    if {$clean eq $name} {
      set flop $inst
    }
  }
}
if {$flop eq "NULL"} {
  puts "bypass_scan_flop: no flop $name"
  exit 1
}

# Walk back from its scan input through buffers to the flop ahead
set net [[$flop findITerm SI] getNet]
set ahead ""
while {$net ne "NULL" && $ahead eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} break
  if {[$driver findITerm SI] ne "NULL"} {
    set ahead $driver
  } else {
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set net $input
  }
}
if {$ahead eq ""} {
  puts "bypass_scan_flop: no scan flop ahead of $name"
  exit 1
}

# Feed the flop from the scan input of the one ahead, as a bad ECO net edit would
set source [[$ahead findITerm SI] getNet]
set si [$flop findITerm SI]
$si disconnect
$si connect $source
write_db $::env(FAULT_DB)
puts "bypass_scan_flop: $name now shifts from [$source getName], past [$ahead getName]"
