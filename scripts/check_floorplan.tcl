source [file join [file dirname [info script]] .. flow common.tcl]

# targets
set expect [dict create \
  utilization 0.56 \
  utilization_tolerance 0.01 \
  aspect_ratio 1.5 \
  halo 2.0 \
  channel 12.0 \
  channel_density 0.65 \
  pair_orientations {MY R0} \
  top_signal_layer M7 \
  supply_layers {M8 M9} \
  chains 8 \
  sides {
    smp_* west
    res_* east
    s_axi_* north irq north aclk north aresetn north
    clk south rst_n south scan_* south
  }]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
open_stage $stage
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}

proc netlist_area {} {
  set area 0.0
  set file [open $::env(NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master ne "NULL"} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
  }
  close $file
  return [expr {$area / $::dbu / $::dbu}]
}

set quiet 0
proc note {text} {
  if {!$::quiet} {
    puts $text
  }
}

# filler and decap are left out, so that a routed stage reads as its placement did
proc cell_density {rect} {
  lassign $rect x0 y0 x1 y1
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  return [expr {$used / (double($x1 - $x0) * ($y1 - $y0))}]
}

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# the next scan stop behind a net: a scan input, a lockup latch or a scan output port,
# looking through buffers and inverters that repair may have put into the path
proc scan_stops {net} {
  set stops {}
  if {$net eq "NULL"} {
    return $stops
  }
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
        lappend stops [list lockup $inst]
      } elseif {[buffer_like $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

proc flop_clock {inst} {
  return [get_full_name [get_property [register_clock_pin $inst] clocks]]
}

proc check_design {expect} {
  global block core die site tech dbu macro_master utilization aspect_ratio macro_halo \
    macro_channel channel_density_limit scan_chains signal_layers clock_layers supply_pin_layers \
    unscanned_patterns
  set misses {}
  set halo [expr {round([dict get $expect halo] * $dbu)}]

  # settings
  foreach {name value target} [list \
    utilization $utilization [dict get $expect utilization] \
    aspect_ratio $aspect_ratio [dict get $expect aspect_ratio] \
    macro_halo $macro_halo [dict get $expect halo] \
    macro_channel $macro_channel [dict get $expect channel] \
    channel_density_limit $channel_density_limit [dict get $expect channel_density] \
    scan_chains $scan_chains [dict get $expect chains] \
    signal_layers [lindex [split $signal_layers -] 1] [dict get $expect top_signal_layer] \
    clock_layers [lindex [split $clock_layers -] 1] [dict get $expect top_signal_layer] \
    supply_pin_layers $supply_pin_layers [dict get $expect supply_layers]] {
    if {$value ne $target && !([string is double $value] && $value == $target)} {
      lappend misses "setting $name is $value, not $target"
    }
  }

  # outline
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  foreach inst [macro_instances] {
    set macro_area [expr {$macro_area + [um [[$inst getBBox] dx]] * [um [[$inst getBBox] dy]]}]
  }
  set start [expr {[netlist_area] / $core_area}]
  note [format "start utilization %.2f %% (netlist cells and macros over a core of %.2f x %.2f um)" \
    [expr {100 * $start}] [um [$core dx]] [um [$core dy]]]
  # A later netlist laid out in the frozen outline changes the utilization, so with
  # FROZEN_ROWS the core is held to that row count instead.
  if {[info exists ::env(FROZEN_ROWS)]} {
    set rows [expr {[$core dy] / [$site getHeight]}]
    if {$rows != $::env(FROZEN_ROWS) || [$core dy] % [$site getHeight] != 0} {
      lappend misses [format "core of %.3f um is not %d rows" [um [$core dy]] $::env(FROZEN_ROWS)]
    }
  } elseif {abs($start - [dict get $expect utilization]) > [dict get $expect utilization_tolerance]} {
    lappend misses [format "start utilization %.2f %%" [expr {100 * $start}]]
  }
  foreach {name box} [list core $core die $die] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    if {abs($ratio - [dict get $expect aspect_ratio]) > 0.002} {
      lappend misses [format "%s aspect ratio %.4f" $name $ratio]
    }
  }

  # macros
  set macros [macro_instances]
  if {[llength $macros] != 8} {
    lappend misses "[llength $macros] instances of $macro_master"
  }
  set grid [$tech getManufacturingGrid]
  set rows {north {} south {}}
  set index 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set row [expr {$index < 4 ? "north" : "south"}]
    dict lappend rows $row $inst
    if {$row eq "north" && ([$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= [$site getHeight])} {
      lappend misses "$name is not flush with the north edge of the core"
    }
    if {$row eq "south" && [$box yMin] != [$core yMin]} {
      lappend misses "$name is not flush with the south edge of the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid
        || ([$box xMin] - [$core xMin]) % [$site getWidth]
        || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend misses "$name is off the manufacturing or placement grid"
    }
    if {![string match *u_buffer* $name]} {
      lappend misses "$name is not a buffer SRAM"
    }

    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
          && [$area xMin] <= [lindex $keepout 0] && [$area yMin] <= [lindex $keepout 1]
          && [$area xMax] >= [lindex $keepout 2] && [$area yMax] >= [lindex $keepout 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend misses "$name has no [dict get $expect halo] um halo blockage"
    }
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [lindex $keepout 0] && [$cell_box xMin] < [lindex $keepout 2]
          && [$cell_box yMax] > [lindex $keepout 1] && [$cell_box yMin] < [lindex $keepout 3]} {
        lappend misses "[$cell getName] lies in the halo of $name"
        break
      }
    }
    incr index
  }
  dict for {row members} $rows {
    set by_x [lsort -integer -index 0 [lmap inst $members {list [[$inst getBBox] xMin] $inst}]]
    if {[lindex $by_x 0 0] - [$core xMin] > $halo} {
      lappend misses "the $row macro row does not start at the west edge of the core"
    }
    set orientations [lmap pair $by_x {[lindex $pair 1] getOrient}]
    set wanted [concat [dict get $expect pair_orientations] [dict get $expect pair_orientations]]
    if {$orientations ne $wanted} {
      lappend misses "$row row orientations $orientations, not $wanted"
    }
  }

  # pin channels
  set channels [pin_channels]
  if {[llength $channels] != 4} {
    lappend misses "[llength $channels] pin channels, not 4"
  }
  foreach channel $channels {
    set width [expr {[um [lindex $channel 2]] - [um [lindex $channel 0]] + 2 * [dict get $expect halo]}]
    set density [cell_density $channel]
    note [format "pin channel at %.2f %.2f um: %.3f um wide, placed density %.1f %%" \
      [um [lindex $channel 0]] [um [lindex $channel 1]] $width [expr {100 * $density}]]
    if {$width < [dict get $expect channel] - 0.001} {
      lappend misses [format "pin channel at %.2f um is %.3f um wide" [um [lindex $channel 0]] $width]
    }
    if {$density >= [dict get $expect channel_density]} {
      lappend misses [format "pin channel at %.2f um is %.1f %% full" [um [lindex $channel 0]] [expr {100 * $density}]]
    }
  }

  # pins and layers
  set top_level [layer_level [dict get $expect top_signal_layer]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      foreach layer [dict get $expect supply_layers] {
        if {$layer ni $layers} {
          lappend misses "supply $name has no pin on $layer"
        }
      }
      continue
    }
    set wanted ""
    foreach {pattern side} [dict get $expect sides] {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
    set side [pin_side $bterm]
    if {$side ne $wanted} {
      lappend misses "port $name is on the $side edge, not $wanted"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend misses "port $name has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] in [dict get $expect supply_layers] && !$supply} {
          lappend misses "signal net [$net getName] has a special wire on [$layer getName]"
        }
      }
    }
  }

  # scan chains
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
    } elseif {[string match DFF* $master]} {
      set unscanned 0
      foreach pattern $unscanned_patterns {
        if {[string match $pattern [$inst getName]]} {
          set unscanned 1
        }
      }
      if {!$unscanned} {
        lappend misses "flop [$inst getName] is not a scan flop"
      }
    }
  }
  set lengths {}
  set chained 0
  for {set chain 0} {$chain < [dict get $expect chains]} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend misses "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set stops [scan_stops [$port getNet]]
    set length 0
    set clock ""
    set clocks {}
    set lockups 0
    set visited {}
    set end ""
    while {[llength $stops] == 1} {
      lassign [lindex $stops 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $visited [$object getName]]} {
        lappend misses "chain $chain returns to [$object getName]"
        break
      }
      dict set visited [$object getName] 1
      if {$kind eq "lockup"} {
        incr lockups
        set clock ""
        set stops [scan_stops [[$object findITerm Q] getNet]]
        continue
      }
      set flop_clock [flop_clock $object]
      if {$clock ne "" && $flop_clock ne $clock} {
        lappend misses "chain $chain changes from $clock to $flop_clock without a lockup latch"
      }
      if {$flop_clock ne [lindex $clocks end]} {
        lappend clocks $flop_clock
      }
      set clock $flop_clock
      incr length
      set stops [scan_stops [[$object findITerm QN] getNet]]
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend misses "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
    }
    note [format "scan chain %d: %d flops, clocks %s, %d lockup %s" $chain $length \
      [expr {[llength $clocks] ? [join $clocks] : "none"}] $lockups [expr {$lockups == 1 ? "latch" : "latches"}]]
    lappend lengths $length
    incr chained $length
  }
  if {$chained != $flops} {
    lappend misses "$chained of $flops scan flops are on the chains"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend misses "chain lengths are not balanced"
  }
  return $misses
}

set misses [check_design $expect]
foreach miss $misses {
  puts "MISS $miss"
}

# self-test
# the check must also catch two wrong targets, the pairs turned round and clk moved north,
# so that a check which passes anything is noticed
set quiet 1
set caught 0
foreach {what wrong} [list \
  "pair orientation" [dict replace $expect pair_orientations {R0 MY}] \
  "clk pin side" [dict replace $expect sides [concat {clk north} [dict get $expect sides]]]] {
  set extra [lmap miss [check_design $wrong] {
    expr {$miss in $misses ? [continue] : $miss}
  }]
  if {[llength $extra]} {
    incr caught
    puts "self-test: a wrong $what is caught ([lindex $extra 0])"
  } else {
    puts "MISS self-test: a wrong $what is not caught"
  }
}

if {[llength $misses] || $caught != 2} {
  puts "floorplan check FAILED: [llength $misses] misses"
  exit 1
}
puts "floorplan check passed"
exit 0
