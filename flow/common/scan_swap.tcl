# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL"} {
  utl::error FLW 920 "scan: no port $enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_port]
  $enable_term connect $enable_net
}

# Collect the plain flops. SCAN_EXCLUDE names flops that stay off the
# chains, such as the first stage of a synchronizer.
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor]} continue
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} continue
  lappend flops [list $inst $drive $flavor]
}
puts "scan: [llength $flops] flops to swap"

set swapped 0
foreach entry $flops {
  lassign $entry inst drive flavor
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    utl::error FLW 921 "scan: no SDFHx${drive}_ASAP7_75t_$flavor"
  }

  # Each DFFHQNx<n> becomes the SDFHx<n> of its flavor, with SE on the scan
  # enable and SI open until the stitch. The database's master swap refuses
  # a master with more pins, so the flop is rebuilt under its own name.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  if {$placed} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "scan: swapped $swapped flops"
