# Hold buffers by path class

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set ::pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$}}]

proc ::is_hold {inst} {
  return [regexp $::pattern [$inst getName]]
}

proc ::driver_of {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return [list none ""]
}

# Follow a hold buffer's output to the pins that it finally drives
proc ::sinks_of {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach term [$net getBTerms] { lappend found [list port [$term getName]] }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        if {[::is_hold [$sink getInst]]} {
          lappend queue [$sink getInst]
        } else {
          lappend found [list pin $sink]
        }
      }
    }
  }
  return $found
}

# Follow a hold buffer's input back to the first driver that is not one
proc ::source_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} { return [list none ""] }
    lassign [::driver_of [$input getNet]] kind object
    if {$kind ne "pin" || ![::is_hold [$object getInst]]} { return [list $kind $object] }
    set inst [$object getInst]
  }
  return [list none ""]
}

# Clock net of a register and the clock gate above it, if any
proc ::clock_branch {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} break
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return [list "" ""] }
  set leaf [[$iterm getNet] getName]
  set net [$iterm getNet]
  set gate free
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [::driver_of $net] kind object
    if {$kind ne "pin"} break
    set driver [$object getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [list $leaf $gate]
}

proc ::is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DF* $master] || [string match SDF* $master]}]
}

# Classify each hold buffer by the sink it protects
array set count {}
array set branch {}
set total 0
foreach inst [$block getInsts] {
  if {![::is_hold $inst]} continue
  incr total
  set sinks [::sinks_of $inst]
  lassign [::source_of $inst] source_kind source
  set class functional
  set sink_kind none
  set sink ""
  if {[llength $sinks]} { lassign [lindex $sinks 0] sink_kind sink }
  if {$sink_kind eq "port"} {
    set class [expr {[string match scan_out* $sink] ? "scan_port" : "output_port"}]
  } elseif {$sink_kind eq "pin"} {
    set sink_inst [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if {[[$sink_inst getMaster] isBlock]} {
      set class [expr {[string match u_lane* [$sink_inst getName]] ? "into_partition" : "into_macro"}]
    } elseif {$pin eq "SI"} {
      set class scan
    } elseif {$source_kind eq "port"} {
      set class [expr {[string match scan_* $source] ? "scan_port" : "input_port"}]
    } elseif {$source_kind eq "pin" && [[[$source getInst] getMaster] isBlock]} {
      set class [expr {[string match u_lane* [[$source getInst] getName]] ? "from_partition" : "from_macro"}]
    }
    if {$class eq "scan" && $source_kind eq "pin" && [::is_register [$source getInst]]} {
      lassign [::clock_branch [$source getInst]] from_leaf from_gate
      lassign [::clock_branch $sink_inst] to_leaf to_gate
      if {$from_leaf eq $to_leaf} {
        set how same_leaf
      } elseif {$from_gate eq $to_gate} {
        set how same_gate
      } else {
        set how other_gate
      }
      if {![info exists branch($how)]} { set branch($how) 0 }
      incr branch($how)
    }
  }
  if {![info exists count($class)]} { set count($class) 0 }
  incr count($class)
}

# Write the table
set out [open $::env(HOLD_OUT) w]
puts $out "class\tbuffers"
foreach class [lsort [array names count]] {
  puts $out "$class\t$count($class)"
}
foreach how [lsort [array names branch]] {
  puts $out "scan.$how\t$branch($how)"
}
puts $out "total\t$total"
close $out
puts "hold classes: $total buffers, table in $::env(HOLD_OUT)"
