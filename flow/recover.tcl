# power and area recovery
# After routing, a cell whose outputs keep setup slack well beyond the margin goes back from
# SLVT to LVT, which has the same pins, and to the next smaller drive of its function, which
# the stage then legalizes and routes again. The changes are made together and then taken back
# on every path that ends under the setup or hold margin, until none does. Cells on a port net
# and cells with a clock pin keep their masters, so the port budgets and the trees stay as
# balanced, except the scan flops, whose smaller sizes load the clock no more.

proc size_family {name} {
  if {[regexp {^([A-Z0-9]+)x([0-9]+)f?_ASAP7_75t_(L|SL)$} $name -> base drive flavour]} {
    return [list $base $flavour $drive]
  }
  return {}
}

proc barred_master {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# RECOVER_LOADS=1 takes no smaller drive whose inputs load their driver more than the cell's own,
# since the x1 XOR2 and XNOR2 load theirs about 1.6 times as much as the x2, and takes back the
# changed cells that load a net of a short path as well as those on it.
set recover_loads [expr {[info exists ::env(RECOVER_LOADS)] && $::env(RECOVER_LOADS)}]

proc input_load {master} {
  set load 0.0
  foreach pin [get_lib_pins -quiet */[$master getName]/*] {
    if {[get_property $pin direction] eq "input"} {
      set load [expr {max($load, [get_property $pin capacitance])}]
    }
  }
  return $load
}

proc smaller_master {sizes master} {
  set parts [size_family [$master getName]]
  if {![llength $parts] || ![dict exists $sizes [lrange $parts 0 1]]} {
    return ""
  }
  set drive [lindex $parts 2]
  set best ""
  foreach entry [dict get $sizes [lrange $parts 0 1]] {
    lassign $entry other_drive other
    if {$::recover_loads && [input_load $other] > [input_load $master]} {
      continue
    }
    if {$other_drive < $drive && ($best eq "" || $other_drive > [lindex $best 0])} {
      set best [list $other_drive $other]
    }
  }
  return [lindex $best 1]
}

# worst setup slack at the outputs, or "" for a cell that must keep its master
proc recovery_slack {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
      || ![llength [size_family [$master getName]]]} {
    return ""
  }
  set slack ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    if {[llength [get_property $pin clocks]] && !([string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
      return ""
    }
    if {[$iterm isOutputSignal]} {
      set value [get_property $pin slack_max]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  return [expr {$slack ne "" && $slack < 1e29 ? $slack : ""}]
}

# changed cells on the worst path of each endpoint under the margin
proc cells_on_short_paths {check margin changed} {
  set found {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [[sta::sta_to_db_inst [get_property $pin instance]] getName]
        if {[dict exists $changed $name]} {
          dict set found $name 1
        }
        if {$::recover_loads && [get_property $pin direction] eq "output"} {
          foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set name [[sta::sta_to_db_inst [get_property $load instance]] getName]
            if {[dict exists $changed $name]} {
              dict set found $name 1
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc recover_cells {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set vt_guard 10
  set size_guard 15

  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set parts [size_family [$master getName]]
      if {[llength $parts] && ![barred_master [$master getName]]} {
        dict lappend sizes [lrange $parts 0 1] [list [lindex $parts 2] $master]
      }
    }
  }

  # all changes at once
  set changed {}
  set to_lvt 0
  set smaller 0
  foreach inst [$block getInsts] {
    set slack [recovery_slack $inst]
    if {$slack eq "" || $slack < $setup_margin + $vt_guard} {
      continue
    }
    set master [$inst getMaster]
    set target $master
    if {[string match *_SL [$master getName]]} {
      set lvt [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
      if {$lvt ne "NULL" && ![barred_master [$lvt getName]]} {
        set target $lvt
        incr to_lvt
      }
    }
    if {$slack >= $setup_margin + $size_guard} {
      set other [smaller_master $sizes $target]
      if {$other ne ""} {
        set target $other
        incr smaller
      }
    }
    if {$target ne $master} {
      dict set changed [$inst getName] [list $inst $master]
      $inst swapMaster $target
    }
  }
  puts "recovery: [dict size $changed] cells changed, $to_lvt to LVT, $smaller to a smaller drive"

  # take back
  for {set round 1} {$round <= 20} {incr round} {
    set back [concat [cells_on_short_paths max $setup_margin $changed] \
      [cells_on_short_paths min $hold_margin $changed]]
    if {![llength $back]} {
      break
    }
    foreach name [lsort -unique $back] {
      lassign [dict get $changed $name] inst master
      $inst swapMaster $master
      dict unset changed $name
    }
    puts [format "recovery: round %d, %d cells taken back, setup %.1f ps, hold %.1f ps" $round \
      [llength [lsort -unique $back]] [worst_slack max slow] [worst_slack min fast]]
  }
  puts "recovery: [dict size $changed] cells kept"
  return [dict size $changed]
}
