# deliberate fault for the sign-off's fault check: one flop of the shortest scan chain is moved into the longest, so the two differ by two flops
source [file join [file dirname [info script]] fault_design.tcl]

proc flop_clock {inst} {
  return [get_full_name [get_property [register_clock_pin $inst] clocks]]
}

# each load on a net that leads to the next scan stop, through buffers and inverters, with that
# stop (a scan flop, a lockup latch or port)
proc scan_hops {net} {
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend hops [list $bterm port]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      lappend hops [list $iterm $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach hop [scan_hops [$output getNet]] {
            lappend hops [list $iterm [lindex $hop 1]]
          }
        }
      }
    }
  }
  return $hops
}

proc next_hop {net} {
  set hops [scan_hops $net]
  if {[llength $hops] != 1} {
    error "net [$net getName] leads to [llength $hops] scan stops"
  }
  return [lindex $hops 0]
}

proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while 1 {
    set stop [lindex [next_hop $net] 1]
    if {$stop eq "port"} {
      return $flops
    }
    if {[string match DLL* [[$stop getMaster] getName]]} {
      set net [[$stop findITerm Q] getNet]
      continue
    }
    lappend flops $stop
    set net [[$stop findITerm QN] getNet]
  }
}

proc move_load {load net} {
  $load disconnect
  $load connect $net
}

# chains
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set chains $chain [chain_flops $chain]
}
set by_length [lsort -integer -index 1 [lmap chain [dict keys $chains] {
  list $chain [llength [dict get $chains $chain]]
}]]
set shortest [lindex $by_length 0 0]
set longest [lindex $by_length end 0]

# the flop taken out has flops of its own clock on both sides, and goes in behind a flop of
# that clock, so that no clock change comes about and only the balance is broken
set source [dict get $chains $shortest]
set moved ""
for {set index [expr {[llength $source] / 2}]} {$index < [llength $source] - 1} {incr index} {
  set candidate [lindex $source $index]
  set clock [flop_clock $candidate]
  if {[flop_clock [lindex $source $index-1]] eq $clock && [flop_clock [lindex $source $index+1]] eq $clock} {
    set moved $candidate
    break
  }
}
set target [dict get $chains $longest]
set after ""
for {set index [expr {[llength $target] / 2}]} {$index < [llength $target]} {incr index} {
  if {$moved ne "" && [flop_clock [lindex $target $index]] eq $clock} {
    set after [lindex $target $index]
    break
  }
}
if {$moved eq "" || $after eq ""} {
  error "no flop of chain $shortest fits behind a flop of the same clock in chain $longest"
}

# out of the shortest chain
set moved_output [[$moved findITerm QN] getNet]
set after_output [[$after findITerm QN] getNet]
set moved_hop [next_hop $moved_output]
set after_hop [next_hop $after_output]
set moved_input [[$moved findITerm SI] getNet]
move_load [lindex $moved_hop 0] $moved_input
[$moved findITerm SI] disconnect

# into the longest chain
move_load [lindex $after_hop 0] $moved_output
[$moved findITerm SI] connect $after_output

foreach chain [list $shortest $longest] change {-1 1} {
  set before [llength [dict get $chains $chain]]
  set after_length [llength [chain_flops $chain]]
  puts "scan chain $chain: $before flops before, $after_length after"
  if {$after_length != $before + $change} {
    error "scan chain $chain did not change by $change"
  }
}
puts "moved [$moved getName] ($clock) behind [$after getName]"

write_fault_design
