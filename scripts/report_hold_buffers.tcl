set design_file $::env(DESIGN_FILE)
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $design_file]
}
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

if {![file readable $design_file]} {
  puts "HOLD BUFFERS FAIL: cannot read $design_file"
  exit 1
}

# bounds
set bounds {}
foreach {name key} {HOLD_BUFFER_MAX_TOTAL total HOLD_BUFFER_MAX_SCAN scan} {
  if {[info exists ::env($name)]} {
    if {![string is digit -strict $::env($name)]} {
      puts "HOLD BUFFERS FAIL: $name is '$::env($name)', not a count"
      exit 1
    }
    dict set bounds $key $::env($name)
  }
}

proc grouped {value} {
  return [regsub -all {\d(?=(\d{3})+$)} $value {&,}]
}

# design
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match port_hold_* [$inst getName]]}]
}

# Each chain of hold buffers is followed forward to the first pin that is not a hold buffer,
# and classed by that pin, or by the chain's start where it ends at a register's data pin.
proc chain_sinks {inst} {
  set seen {}
  set pending [list $inst]
  set sinks {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[hold_buffer $next]} {
          lappend pending $next
        } elseif {[[$next getMaster] isBlock]} {
          lappend sinks [list sram [[$load getMTerm] getName]]
        } else {
          lappend sinks [list cell [[$load getMTerm] getName]]
        }
      }
    }
  }
  return $sinks
}

# the port or cell that drives the first buffer of the chain, or nothing where an input is open
proc chain_start {inst} {
  set start $inst
  while 1 {
    set input [$start findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![hold_buffer $driver]} {
      # a chain behind the buffer of an input port serves that port
      set port_input [$driver findITerm A]
      if {[string match BUF* [[$driver getMaster] getName]] && $port_input ne "NULL"
          && [$port_input getNet] ne "NULL" && [llength [[$port_input getNet] getBTerms]]} {
        return [list port [[lindex [[$port_input getNet] getBTerms] 0] getName]]
      }
      return [list cell [$driver getName]]
    }
    set start $driver
  }
}

proc chain_class {sinks start} {
  lassign $start kind name
  if {$kind eq "port"} {
    return [expr {[string match s_axi_* $name] ? "aclk input ports" : "other input ports"}]
  }
  foreach sink $sinks {
    lassign $sink kind name
    if {$kind eq "sram"} {
      return "SRAM inputs"
    }
  }
  foreach sink $sinks {
    lassign $sink kind name
    if {$kind eq "port"} {
      return [expr {[string match s_axi_* $name] || $name eq "irq" ? "aclk output ports" : "other output ports"}]
    }
  }
  foreach sink $sinks {
    lassign $sink kind name
    if {$kind eq "cell" && $name eq "SI"} {
      return "scan inputs"
    }
  }
  return "other"
}

set counts {}
set areas {}
set members {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set sinks [chain_sinks $inst]
  set start [chain_start $inst]
  set class [chain_class $sinks $start]

  # a chain that reaches no pin or starts at an open input is not classed, which fails a check
  if {[llength $bounds] && (![llength $sinks] || $start eq "")} {
    set class unclassified
  }
  set master [$inst getMaster]
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0)
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict lappend members $class [$inst getName]
}
if {![dict size $counts]} {
  if {[llength $bounds]} {
    puts "HOLD BUFFERS FAIL: none found in $design_file"
    exit 1
  }
  puts "HOLD BUFFERS: none found in $design_file"
  exit 0
}

# power at the typical corner with the default activity
foreach file [corner_libraries TT] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_rc
estimate_parasitics -placement

puts [format "%-20s %8s %12s %14s" class buffers "area (um2)" "power (uW)"]
set total_count 0
set total_area 0.0
set total_power 0.0
foreach class [lsort [dict keys $counts]] {
  set power 0.0
  foreach cell [get_cells [dict get $members $class]] {
    set power [expr {$power + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3] * 1e6}]
  }
  puts [format "%-20s %8d %12.2f %14.1f" $class [dict get $counts $class] [dict get $areas $class] $power]
  incr total_count [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
  set total_power [expr {$total_power + $power}]
}
puts [format "%-20s %8d %12.2f %14.1f" total $total_count $total_area $total_power]

# verdict
if {[llength $bounds]} {
  set figures [dict create total $total_count \
    scan [expr {[dict exists $counts "scan inputs"] ? [dict get $counts "scan inputs"] : 0}]]
  set failed 0
  set parts {}
  foreach {key what} {total "in all" scan "at scan inputs"} {
    set figure [dict get $figures $key]
    if {[dict exists $bounds $key]} {
      set bound "bound [grouped [dict get $bounds $key]]"
      if {$figure > [dict get $bounds $key]} {
        set failed 1
      }
    } else {
      set bound "no bound"
    }
    lappend parts "[grouped $figure] $what ($bound)"
  }
  if {[dict exists $counts unclassified]} {
    set failed 1
    lappend parts "[grouped [dict get $counts unclassified]] unclassified"
  }
  puts "HOLD BUFFERS [expr {$failed ? "FAIL" : "PASS"}]: [join $parts {, }]"
  exit $failed
}
