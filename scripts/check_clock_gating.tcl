set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set design_file $::env(DESIGN_FILE)

# design
# a DEF or netlist needs the kit views first, a database carries its own
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  if {[file extension $design_file] eq ".def"} {
    read_def $design_file
  } else {
    read_verilog $design_file
    link_design srs_toa
  }
}
set block [ord::get_db_block]

# walk back from a clock pin through buffers and inverters to the first clock gate or port
proc clock_source {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return {unconnected -}
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list port [[lindex $ports 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list undriven [$net getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$driver getName]]
    }
    if {![regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
      return [list other "[$driver getName] ($master)"]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {loop -}
}

# the loads of a clock net, followed forward through buffers and inverters
proc clock_loads {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 200} {incr depth} {
    set next {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        lappend loads "port [$port getName]"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINVDC|HB)} [[$inst getMaster] getName]]} {
          lappend loads "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $loads
}

# the source of the clock at a pin of an instance
proc pin_source {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  return [clock_source [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]]
}

# names as the RTL gives them, without the escapes of the DEF
proc plain {name} {
  return [string map {\\ {}} $name]
}

# classify every flop
set flops 0
set gated 0
set by_gate {}
set by_port {}
set unresolved {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  incr flops
  lassign [pin_source $inst CLK] kind name
  switch $kind {
    gate {
      incr gated
      dict incr by_gate $name
    }
    port {
      dict incr by_port $name
    }
    default {
      lappend unresolved "[$inst getName] $kind $name"
    }
  }
}

# classify every macro clock pin
# The macro LEF marks no pin as a clock, so the pin named clk is taken.
set macros 0
set gated_macros {}
set macros_by_port {}
set unresolved_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  lassign [pin_source $inst clk] kind name
  switch $kind {
    gate {
      dict lappend gated_macros $name [$inst getName]
    }
    port {
      dict incr macros_by_port $name
    }
    default {
      lappend unresolved_macros "[plain [$inst getName]] $kind [plain $name]"
    }
  }
}

# table
puts [format "%-60s %8s" "clock gate" flops]
foreach gate [lsort -dictionary [dict keys $by_gate]] {
  puts [format "%-60s %8d" $gate [dict get $by_gate $gate]]
}
foreach port [lsort [dict keys $by_port]] {
  puts [format "%-60s %8d" "ungated, from port $port" [dict get $by_port $port]]
}
puts [format "%d clock gates, %d flops, %d gated, %d unresolved" \
  [dict size $by_gate] $flops $gated [llength $unresolved]]

puts ""
puts [format "%-60s %s" "macro clock gate" macros]
set gated_macro_count 0
foreach gate [lsort -dictionary [dict keys $gated_macros]] {
  set names [dict get $gated_macros $gate]
  incr gated_macro_count [llength $names]
  puts [format "%-60s %s" [plain $gate] [join [lsort -dictionary [lmap name $names {plain $name}]] ", "]]
}
set port_macro_count 0
foreach port [lsort [dict keys $macros_by_port]] {
  incr port_macro_count [dict get $macros_by_port $port]
  puts [format "%-60s %d" "ungated, from port $port" [dict get $macros_by_port $port]]
}
puts [format "macro clock pins: %d, %d gated, %d from a port" $macros $gated_macro_count $port_macro_count]

# verdict
if {[llength $unresolved]} {
  foreach line [lrange $unresolved 0 9] {
    puts "unresolved clock: $line"
  }
  puts "CLOCK GATING FAIL: [llength $unresolved] flops with a clock that reaches no gate or port"
  exit 1
}
if {$flops == 0 || [dict size $by_gate] == 0} {
  puts "CLOCK GATING FAIL: $flops flops and [dict size $by_gate] clock gates in $design_file"
  exit 1
}
if {[llength $unresolved_macros]} {
  foreach line $unresolved_macros {
    puts "unresolved macro clock: $line"
  }
  puts "CLOCK GATING FAIL: [llength $unresolved_macros] macro clock pins that reach no gate or port"
  exit 1
}
set share [format "%.1f%% of flops gated (%d of %d)" [expr {100.0 * $gated / $flops}] $gated $flops]
if {![info exists ::env(GATED_MACROS)]} {
  puts "CLOCK GATING: $share"
  exit 0
}

# macro gates, when a count is asked for
# Each gate must drive its one macro clock pin and nothing else, through buffers and inverters
# at most.
set wanted $::env(GATED_MACROS)
if {![string is digit -strict $wanted]} {
  puts "CLOCK GATING FAIL: GATED_MACROS is '$wanted', not a count"
  exit 1
}
set overloaded {}
foreach gate [dict keys $gated_macros] {
  set output NULL
  foreach iterm [[$block findInst $gate] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set loads [expr {$output eq "NULL" ? {} : [clock_loads $output]}]
  if {[llength $loads] != 1} {
    lappend overloaded "[plain $gate] drives [llength $loads] loads ([join [lrange [lsort -dictionary $loads] 0 3] {, }])"
  }
}
foreach line [lsort -dictionary $overloaded] {
  puts "macro gate with other loads: $line"
}
if {$gated_macro_count != $wanted || [llength $overloaded]} {
  set reasons {}
  if {$gated_macro_count != $wanted} {
    lappend reasons "$gated_macro_count of $macros macro clock pins driven by a clock gate, $wanted wanted"
  }
  if {[llength $overloaded]} {
    lappend reasons "[llength $overloaded] of [dict size $gated_macros] macro gates drive other loads"
  }
  puts "CLOCK GATING FAIL: [join $reasons {, }]"
  exit 1
}
puts "CLOCK GATING: $share, $gated_macro_count of $macros macro clock pins gated, each by a gate of its own"
exit 0
