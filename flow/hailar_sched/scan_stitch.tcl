# Scan chains by location

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# place roughly to learn where the flops sit
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Return the net on an output pin, making one where the pin is open.
proc ::hailar_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the cells that drove a port's old net once nothing reads it.
proc ::hailar_drop_dead {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    ::hailar_drop_dead $input
  }
}

# Order flops in rows of 5 um from north to south, west to east and back.
proc ::hailar_serpentine {insts} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(-$y / (5.0 * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Stitch one chain from its scan_in port to its scan_out port.
proc ::hailar_stitch {chain flops} {
  set block [ord::get_db_block]

  # Keep a synchronizer's first stage off the end of the chain, because the
  # crossing check takes it for a path out of the synchronizer.
  set last [lindex $flops end]
  if {[string match *stage1* [$last getName]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [::hailar_output_net $flop QN]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    ::hailar_drop_dead $old
  }
  $scan_out connect $net
  puts "scan stitch: chain $chain has [llength $flops] flops"

  # list the chain under its scan port number
  set position 0
  foreach flop $flops {
    puts $::hailar_scan_report "$chain\t$position\t[$flop getName]"
    incr position
  }
}

# Return the port that clocks a flop, through clock gates and buffers.
proc ::hailar_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# sort the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [::hailar_clock_port $inst] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { utl::error FLW 940 "scan stitch: [$inst getName] has no clock port" }
  }
}

# open the chain report
set ::hailar_scan_report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $::hailar_scan_report "chain\tposition\tinstance"

# split the clk flops into four bands, north to south
set by_height [lsort -decreasing -command {apply {{a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $core_flops]
set band [expr {int(ceil([llength $by_height] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lrange $by_height [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]
  ::hailar_stitch [expr {16 + $chain}] [::hailar_serpentine $members]
}

# one chain for the ring node
::hailar_stitch 20 [::hailar_serpentine $ring_flops]
close $::hailar_scan_report
