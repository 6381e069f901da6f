# deliberate fault for the sign-off's fault check: the lockup latch of one scan chain is removed, so the chain passes from one clock to the other without it
source [file join [file dirname [info script]] fault_design.tcl]

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the scan flop behind a latch input and the one after its output, through buffers and inverters
proc flop_before {net} {
  while {[set inst [driver $net]] ne "" && [buffer_like $inst]} {
    set net [[$inst findITerm A] getNet]
  }
  return $inst
}

proc flop_after {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[buffer_like $inst]} {
      set next [flop_after [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

proc flop_clock {inst} {
  if {$inst eq "" || [$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return [get_full_name [get_property [register_clock_pin $inst] clocks]]
}

# a latch between flops of two clocks, so that its loss is a clock change on the chain
set latch ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match scan_lockup_* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set candidate [$block findInst $name]
  set before [flop_clock [flop_before [[$candidate findITerm D] getNet]]]
  set after [flop_clock [flop_after [[$candidate findITerm Q] getNet]]]
  if {$before ne "" && $after ne "" && $before ne $after} {
    set latch $candidate
    break
  }
}
if {$latch eq ""} {
  error "$design_file has no scan lockup latch between flops of two clocks"
}

# the loads of the latch output move to its input
set name [$latch getName]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
set moved 0
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $input
    incr moved
  }
}
foreach bterm [$output getBTerms] {
  $bterm disconnect
  $bterm connect $input
  incr moved
}
odb::dbInst_destroy $latch
odb::dbNet_destroy $output
puts "removed $name between $before and $after flops, $moved loads moved to [$input getName]"

write_fault_design
