# Scan chains of a routed database

set failures {}

proc fail {reason} {
  lappend ::failures $reason
}

proc env_value {name} {
  if {[info exists ::env($name)]} { return [string trim $::env($name)] }
  return ""
}

# Return a setting of the level's config.mk, or the environment's where the
# config.mk has none.
proc setting {name env_name} {
  if {[dict exists $::settings $name]} {
    puts "final_chains: $name [dict get $::settings $name], from $::env(CHAINS_CONFIG)"
    return [dict get $::settings $name]
  }
  set value [env_value $env_name]
  if {$value eq ""} {
    error "no $name in $::env(CHAINS_CONFIG) and no $env_name"
  }
  puts "final_chains: $name $value, from $env_name"
  return $value
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Return the single driver of a net, or a description of what is wrong.
proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers $bterm }
  }
  if {[llength $drivers] != 1} {
    return [list "" "net [$net getName] with [llength $drivers] drivers"]
  }
  return [list [lindex $drivers 0] ""]
}

# Return what a net reaches through buffers and inverters: scan inputs of
# flops, scan output ports and scan inputs of partitions, each with the
# number of inverters on the way.
proc chain_loads {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen [dict create]
  while {[llength $frontier]} {
    set ahead {}
    foreach entry $frontier {
      lassign $entry net inversions
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          if {[string match {scan_in\[*\]} $pin]} {
            lappend found [list block "[$inst getName]/$pin" $inversions]
          }
        } elseif {$pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        } elseif {[is_repeater $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend ahead [list [$out getNet] [expr {$inversions + [is_inverter $inst]}]]
            }
          }
        }
      }
    }
    set frontier $ahead
  }
  return $found
}

# Return the port that drives a net through buffers and inverters, with the
# number of inverters, or the cell that stops the trace.
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list "an open pin" $inversions] }
    lassign [driver_of $net] driver fault
    if {$driver eq ""} { return [list $fault $inversions] }
    if {[string match *dbBTerm* $driver]} {
      return [list [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list "[[$inst getMaster] getName] [$inst getName]" $inversions]
    }
    incr inversions [is_inverter $inst]
    set net [signal_input $inst]
  }
  return [list "a path of 64 cells" $inversions]
}

# Return the clock port of a flop, through clock buffers and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set root "an open clock pin"
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $::clock_roots $name]} {
      set root [dict get $::clock_roots $name]
      break
    }
    lappend path $name
    lassign [driver_of $net] driver fault
    if {$driver eq ""} {
      set root $fault
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set root [$driver getName]
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [signal_input $cell]
    } else {
      set root "$master [$cell getName]"
      break
    }
  }
  foreach name $path { dict set ::clock_roots $name $root }
  return $root
}

if {[catch {

  # database, chain table and the level's settings
  foreach name {CHAINS_DB CHAINS_TABLE CHAINS_CONFIG} {
    if {[env_value $name] eq ""} { error "no $name given" }
    if {![file isfile $::env($name)]} { error "no file $::env($name)" }
  }
  puts "final_chains: reading $::env(CHAINS_DB)"
  read_db $::env(CHAINS_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "no block in $::env(CHAINS_DB)" }

  set settings {}
  set config [open $::env(CHAINS_CONFIG)]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:+?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
  set max_length [setting SCAN_MAX_LENGTH CHAINS_MAX_LENGTH]
  if {![string is integer -strict $max_length] || $max_length <= 0} {
    error "SCAN_MAX_LENGTH $max_length is not a count"
  }

  # chains of each clock, as SCAN_GROUPS gives them (clk:0,1,2,3)
  set chain_clock [dict create]
  foreach group [setting SCAN_GROUPS CHAINS_GROUPS] {
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*):([0-9]+(,[0-9]+)*)$} $group -> clock indexes]} {
      error "scan group $group is not clock:chain,..."
    }
    foreach chain [split $indexes ,] {
      if {[dict exists $chain_clock $chain]} { error "chain $chain is in two scan groups" }
      dict set chain_clock $chain $clock
    }
  }

  # the flow's chain table
  set file [open $::env(CHAINS_TABLE)]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  if {[lindex $lines 0] ne "chain\tposition\tinstance"} {
    error "$::env(CHAINS_TABLE) has no chain table header"
  }
  set table [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    lassign $fields chain position instance
    if {[llength $fields] != 3 || ![string is digit -strict $chain] || ![string is digit -strict $position]
        || $instance eq ""} {
      error "unparsed line $number of $::env(CHAINS_TABLE)"
    }
    set count [expr {[dict exists $table $chain] ? [llength [dict get $table $chain]] : 0}]
    if {$position != $count} {
      error "line $number of $::env(CHAINS_TABLE) holds position $position where $count is next"
    }
    dict lappend table $chain $instance
  }
  puts "final_chains: table of [expr {[llength $lines] - 1}] flops on chains [lsort -integer [dict keys $table]]"
  foreach chain [dict keys $table] {
    if {![dict exists $chain_clock $chain]} { fail "table lists chain $chain, which no scan group has" }
  }

  # scan flops, and the first stages of the synchronizers, which sync_2ff
  # names stage1 and reset_sync meta[0]
  set flops {}
  set first_stages [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    if {[$inst findITerm SI] ne "NULL"} { lappend flops $inst }
    if {[regexp {^(.*)\.(stage1|meta\\\[0\\\])\$} [$inst getName] -> owner]} {
      dict set first_stages [$inst getName] $owner
    }
  }
  set stages [expr {[dict size $first_stages] ? [join [lsort [dict keys $first_stages]] {, }] : "none"}]
  puts "final_chains: [llength $flops] scan flops, synchronizer first stages: $stages"
  foreach owner [env_value CHAINS_SYNCHRONIZERS] {
    if {$owner ni [dict values $first_stages]} { fail "no first stage of the synchronizer $owner" }
  }

  # Follow each chain from its scan input to its scan output
  set on_chain [dict create]
  set clock_roots [dict create]
  foreach chain [lsort -integer [dict keys $chain_clock]] {
    set clock [dict get $chain_clock $chain]
    set members {}
    set roots [dict create]
    set inversions 0
    set problems {}
    set enables {}
    if {[catch {
      set port [$block findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no connected port scan_in\[$chain\]" }
      set net [$port getNet]
      while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] == 0} {
          error "broken after [llength $members] flops, at net [$net getName]"
        }
        if {[llength $loads] > 1} {
          set names [lmap load $loads { expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]} }]
          error "forks after [llength $members] flops, at net [$net getName] into [join $names {, }]"
        }
        lassign [lindex $loads 0] kind target steps
        incr inversions $steps
        if {$kind eq "port"} {
          if {$target ne "scan_out\[$chain\]"} { error "ends on $target" }
          break
        }
        if {$kind eq "block"} { error "runs into $target" }
        set name [$target getName]
        if {[dict exists $on_chain $name]} { error "reaches $name of [dict get $on_chain $name] again" }
        dict set on_chain $name "chain $chain"
        lappend members $name
        dict set roots [clock_root $target] 1

        # Check every scan enable, because one tied off stops the shift
        lassign [source_port [[$target findITerm SE] getNet]] source se_inversions
        if {$source ne "scan_en" || $se_inversions % 2} {
          lappend enables "$name from $source"
        }

        # chains invert through QN
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} { error "ends at $name, whose QN is open" }
      }
    } message]} {
      lappend problems $message
    }
    if {[llength $enables]} {
      lappend problems "[llength $enables] scan enables not from scan_en, first [lindex $enables 0]"
    }

    # length, clock, the chain's end and the table
    set length [llength $members]
    if {$length == 0} { lappend problems "no flops" }
    if {$length > $max_length} { lappend problems "$length flops, over $max_length" }
    if {$length > 0 && [dict keys $roots] ne [list $clock]} {
      lappend problems "clocked from [join [dict keys $roots] {, }], not $clock alone"
    }
    set last [lindex $members end]
    if {[dict exists $first_stages $last]} {
      lappend problems "ends on the first stage of [dict get $first_stages $last]"
    }
    set expected [expr {[dict exists $table $chain] ? [dict get $table $chain] : {}}]
    if {$length != [llength $expected]} {
      lappend problems "$length flops, [llength $expected] in the table"
    } else {
      for {set position 0} {$position < $length} {incr position} {
        if {[lindex $members $position] ne [lindex $expected $position]} {
          lappend problems "position $position holds [lindex $members $position], the table [lindex $expected $position]"
          break
        }
      }
    }
    set polarity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
    set summary "chain $chain: $length flops on [join [dict keys $roots] {, }], limit $max_length, $polarity, last $last"
    if {[llength $problems]} {
      puts "final_chains: $summary, FAIL [join [lrange $problems 0 2] {; }]"
      if {[llength $problems] > 3} { puts "final_chains: chain $chain: [llength $problems] faults in all" }
      fail "chain $chain [lindex $problems 0]"
    } else {
      puts "final_chains: $summary, ok"
    }
  }

  # Follow the partitions' chains through the top, port to pin and pin to
  # port. CHAINS_BLOCKS gives each instance the top port of its chain 0 (u_lane1:4).
  foreach entry [env_value CHAINS_BLOCKS] {
    if {![regexp {^([^:]+):([0-9]+)$} $entry -> name offset]} {
      error "partition entry $entry is not instance:port"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      fail "no partition instance $name"
      continue
    }
    set count 0
    set problems {}
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
      incr count
      set top_chain [expr {$offset + $chain}]
      dict set chain_clock $top_chain $name
      set port [$block findBTerm "scan_in\[$top_chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "no connected port scan_in\[$top_chain\]"
        continue
      }
      set loads [lmap load [chain_loads [$port getNet]] { lindex $load 1 }]
      if {$loads ne [list "$name/scan_in\[$chain\]"]} {
        lappend problems "scan_in\[$top_chain\] reaches [expr {[llength $loads] ? $loads : {nothing}}]"
      }
      set out [$inst findITerm "scan_out\[$chain\]"]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        lappend problems "$name/scan_out\[$chain\] is open"
        continue
      }
      set loads [lmap load [chain_loads [$out getNet]] { lindex $load 1 }]
      if {$loads ne [list "scan_out\[$top_chain\]"]} {
        lappend problems "$name/scan_out\[$chain\] reaches [expr {[llength $loads] ? $loads : {nothing}}]"
      }
    }
    if {$count == 0} { lappend problems "no scan_in pins" }
    set summary "$name: chains $offset to [expr {$offset + $count - 1}], port to pin and pin to port"
    if {[llength $problems]} {
      puts "final_chains: $summary, FAIL [join [lrange $problems 0 2] {; }]"
      fail "$name [lindex $problems 0]"
    } else {
      puts "final_chains: $summary, ok"
    }
  }

  # every scan port on a chain, and every scan flop
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> kind chain] && ![dict exists $chain_clock $chain]} {
      fail "port [$bterm getName] on no chain"
    }
  }
  set loose [lmap inst $flops { expr {[dict exists $on_chain [$inst getName]] ? [continue] : [$inst getName]} }]
  puts "final_chains: [dict size $on_chain] of [llength $flops] scan flops on chains, [llength $loose] loose"
  if {[llength $loose]} {
    fail "[llength $loose] scan flops on no chain, [lrange $loose 0 2]"
  }

} message]} {
  puts "final_chains: FAIL $message"
  exit 1
}

if {[llength $failures]} {
  set more [expr {[llength $failures] > 1 ? ", [llength $failures] faults in all" : ""}]
  puts "final_chains: FAIL [lindex $failures 0]$more"
  exit 1
}
puts "final_chains: PASS"
exit 0
