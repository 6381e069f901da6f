set design_file $::env(DESIGN_FILE)
set table_file $::env(POWER_TABLE)
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $design_file]
}
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

proc fail {message} {
  puts "BREAKDOWN FAIL: $message"
  exit 1
}

proc count_of {count noun} {
  return "$count $noun[expr {$count == 1 ? {} : {s}}]"
}

foreach file [list $design_file $table_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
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
foreach file [corner_libraries TT] {
  read_liberty $file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell kinds from Liberty
proc cell_kind {master} {
  global kinds
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set type [$master getType]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[$master isFiller] || [string match *WELLTAP* $type] || [string match ENDCAP* $type]} {
    set kind physical
  } else {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      fail "no Liberty view of $name"
    }
    if {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_sequential]} {
      set kind register
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
  }
  dict set kinds $name $kind
  return $kind
}
set kinds {}

proc pin_role {iterm} {
  global roles
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![dict exists $roles $key]} {
    set pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$pin eq ""} {
      set role none
    } elseif {[get_property $pin is_register_clock]} {
      set role sink
    } elseif {[get_property $pin is_clock]} {
      set role clock
    } else {
      set role data
    }
    dict set roles $key $role
  }
  return [dict get $roles $key]
}
set roles {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock network
# the nets of clk and aclk are followed through buffers, inverters and the clock inputs of
# clock gates, and a cell belongs to the network when its output reaches a register or
# SRAM clock pin
set pending {}
foreach port {clk aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  lappend pending [$bterm getNet]
}
set tree {}
set children {}
set sinks {}
set stray {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set kind [cell_kind [$inst getMaster]]
    set role [pin_role $iterm]
    if {$role eq "sink"} {
      dict set sinks $name/[[$iterm getMTerm] getName] 1
      if {$driver ne ""} {
        dict set tree $driver reaches 1
      }
    } elseif {$kind in {buffer inverter} || ($kind eq "gate" && $role eq "clock")} {
      if {[dict exists $tree $name]} {
        continue
      }
      dict set tree $name [dict create kind $kind reaches 0]
      if {$driver ne ""} {
        dict lappend children $driver $name
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    } else {
      lappend stray $name/[[$iterm getMTerm] getName]
    }
  }
}

proc reaches {name} {
  global tree children
  if {[dict get $tree $name reaches]} {
    return 1
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      if {[reaches $child]} {
        dict set tree $name reaches 1
        return 1
      }
    }
  }
  return 0
}

set clock_cells {}
set dead_ends 0
foreach name [dict keys $tree] {
  if {[reaches $name]} {
    dict set clock_cells $name [dict get $tree $name kind]
  } else {
    incr dead_ends
  }
}
if {![dict size $clock_cells]} {
  fail "no clock network found from clk and aclk"
}

# every register and SRAM clock pin must be on the traced network
set unreached {}
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] ni {register sram}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [pin_role $iterm] eq "sink"
        && ![dict exists $sinks [$inst getName]/[[$iterm getMTerm] getName]]} {
      lappend unreached [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unreached]} {
  fail "[count_of [llength $unreached] {clock pin}] reached from neither clk nor aclk, such as [lindex $unreached 0]"
}

# power table
# the table names instances without the escapes that the database puts before brackets
set channel [open $table_file]
set header [gets $channel]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $table_file: $header"
}
set rows {}
set table_sums {0.0 0.0 0.0 0.0}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "line $line_number of $table_file has [llength $fields] fields: $line"
  }
  set values [lrange $fields 2 5]
  foreach value $values {
    if {![regexp {^[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]} {
      fail "line $line_number of $table_file has a value that is not a power: $line"
    }
  }
  lassign $values internal switching leakage total
  if {abs($internal + $switching + $leakage - $total) > 1e-5 * $total + 1e-15} {
    fail "line $line_number of $table_file has a total that is not the sum of its parts: $line"
  }
  set instance [lindex $fields 0]
  if {[dict exists $rows $instance]} {
    fail "instance $instance is listed twice in $table_file"
  }
  dict set rows $instance [lrange $fields 1 5]
  set table_sums [lmap sum $table_sums value $values {expr {$sum + $value}}]
}
close $channel

# classes
set classes {SRAMs registers {clock network} {hold buffers} {combinational logic} {spare cells} {physical cells}}
set flavours {L LVT R RVT SL SLVT}
foreach class $classes {
  dict set cells $class 0
  dict set areas $class 0.0
  dict set powers $class {0.0 0.0 0.0 0.0}
  foreach {suffix label} $flavours {
    dict set flavour_areas $class $suffix 0.0
  }
}
set missing {}
set mismatched {}
set standard_area 0.0
set spare_gate_power 0.0
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set kind [cell_kind $master]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind eq "sram"} {
    set class SRAMs
  } elseif {$kind eq "physical"} {
    set class {physical cells}
  } elseif {[string match spare_* $name]} {
    set class {spare cells}
  } elseif {$kind eq "register"} {
    set class registers
  } elseif {[dict exists $clock_cells $name]} {
    set class {clock network}
  } elseif {[string match hold* $name] || [string match port_hold_* $name]} {
    set class {hold buffers}
  } else {
    set class {combinational logic}
  }
  if {$kind ne "sram"} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> suffix]} {
      fail "$master_name has no known threshold voltage"
    }
    dict set flavour_areas $class $suffix [expr {[dict get $flavour_areas $class $suffix] + $area}]
  }
  if {$kind ni {sram physical}} {
    set standard_area [expr {$standard_area + $area}]
  }
  dict incr cells $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]

  set key [string map {\\ {}} $name]
  if {![dict exists $rows $key]} {
    lappend missing $key
    continue
  }
  set row [dict get $rows $key]
  if {[lindex $row 0] ne $master_name} {
    lappend mismatched "$key ([lindex $row 0] in the table, $master_name in the design)"
  }
  incr used
  dict set powers $class [lmap sum [dict get $powers $class] value [lrange $row 1 4] {expr {$sum + $value}}]
  if {[string match spare_*_icg $name]} {
    set spare_gate_power [expr {$spare_gate_power + [lindex $row 4]}]
  }
}
if {[llength $missing]} {
  fail "[count_of [llength $missing] instance] of the design not in $table_file, such as [lindex $missing 0]"
}
if {[llength $mismatched]} {
  fail "[count_of [llength $mismatched] instance] with another cell in $table_file, such as [lindex $mismatched 0]"
}

# table by class
proc milliwatts {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}

proc add {sums values} {
  return [lmap sum $sums value $values {expr {$sum + $value}}]
}

set row_format "%-20s %7d %11.2f %10s %10s %10s %10s"
set line [format "%-20s %7s %11s %10s %10s %10s %10s" class cells "area (um2)" \
  internal switching leakage "total (mW)"]
puts $line
puts [string repeat - [string length $line]]
set subtotal {0 0.0 {0.0 0.0 0.0 0.0}}
set total {0 0.0 {0.0 0.0 0.0 0.0}}
foreach class $classes {
  set figures [list [dict get $cells $class] [dict get $areas $class] [dict get $powers $class]]
  if {$class eq "spare cells" && ![lindex $figures 0]} {
    continue
  }
  puts [format $row_format $class {*}[lrange $figures 0 1] {*}[lmap value [lindex $figures 2] {milliwatts $value}]]
  foreach sum {subtotal total} {
    if {$sum eq "subtotal" && $class in {SRAMs {physical cells}}} {
      continue
    }
    set $sum [list [expr {[lindex [set $sum] 0] + [lindex $figures 0]}] \
      [expr {[lindex [set $sum] 1] + [lindex $figures 1]}] [add [lindex [set $sum] 2] [lindex $figures 2]]]
  }
}
foreach {label sum} [list "standard cells" $subtotal total $total] {
  puts [format $row_format $label {*}[lrange $sum 0 1] {*}[lmap value [lindex $sum 2] {milliwatts $value}]]
}
if {[dict get $cells {spare cells}]} {
  puts "spare cells: [milliwatts $spare_gate_power] mW in their clock gates"
}
set cell_area [lindex $subtotal 1]
set total_powers [lindex $total 2]

set tree_kinds {buffer 0 inverter 0 gate 0}
dict for {name kind} $clock_cells {
  dict incr tree_kinds $kind
}
puts [format "clock network: %d buffers, %d inverters and %d clock gates before %d clock pins, %d traced cells reach no clock pin, %d other loads" \
  {*}[dict values $tree_kinds] [dict size $sinks] $dead_ends [llength $stray]]

# area by threshold voltage
set present {}
foreach {suffix label} $flavours {
  set found [expr {$suffix in {L SL}}]
  foreach class $classes {
    if {[dict get $flavour_areas $class $suffix] > 0} {
      set found 1
    }
  }
  if {$found} {
    lappend present $suffix
  }
}
foreach suffix $present {
  dict set flavour_areas "all standard cells" $suffix 0.0
  dict set flavour_areas "without physical cells" $suffix 0.0
  foreach class [lrange $classes 1 end] {
    set area [dict get $flavour_areas $class $suffix]
    dict set flavour_areas "all standard cells" $suffix [expr {[dict get $flavour_areas "all standard cells" $suffix] + $area}]
    if {$class ne "physical cells"} {
      dict set flavour_areas "without physical cells" $suffix \
        [expr {[dict get $flavour_areas "without physical cells" $suffix] + $area}]
    }
  }
}

puts ""
set line [format "%-22s" "area (um2)"]
foreach suffix $present {
  append line [format " %10s" [dict get $flavours $suffix]]
}
append line [format " %10s" "SLVT share"]
puts $line
puts [string repeat - [string length $line]]
foreach row [concat [lrange $classes 1 end] {{all standard cells} {without physical cells}}] {
  set line [format "%-22s" $row]
  set sum 0.0
  foreach suffix $present {
    set area [dict get $flavour_areas $row $suffix]
    append line [format " %10.2f" $area]
    set sum [expr {$sum + $area}]
  }
  puts [format "%s %9.1f%%" $line [expr {$sum > 0 ? 100.0 * [dict get $flavour_areas $row SL] / $sum : 0.0}]]
}

# sign-off figures
# the sign-off report beside the table is compared when it is there, or SIGNOFF_REPORT names it
set report_file [file join [file dirname [file dirname $table_file]] report.json]
if {[info exists ::env(SIGNOFF_REPORT)]} {
  set report_file $::env(SIGNOFF_REPORT)
  if {![file readable $report_file]} {
    fail "cannot read $report_file"
  }
}
puts ""
if {[file readable $report_file]} {
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  proc figure {name} {
    global text report_file
    if {![regexp "\"$name\": (\[-+0-9.eE\]+)\[,\n\]" $text -> value] || ![string is double -strict $value]} {
      fail "$report_file has no figure $name"
    }
    return $value
  }
  set sram_rows [lindex [dict get $powers SRAMs] 3]
  set other_rows [expr {[lindex $total_powers 3] - $sram_rows}]
  set other_figures [expr {[figure clock_power_mw] + [figure sequential_power_mw] + [figure combinational_power_mw]}]
  set line [format "%-36s %10s %10s %10s" "sign-off report (mW, um2)" sign-off table difference]
  puts $line
  puts [string repeat - [string length $line]]
  foreach {label signoff table} [list \
      total [figure power_mw] [expr {1e3 * [lindex $total_powers 3]}] \
      SRAMs [figure macro_power_mw] [expr {1e3 * $sram_rows}] \
      "clock, sequential and combinational" $other_figures [expr {1e3 * $other_rows}] \
      internal [figure internal_power_mw] [expr {1e3 * [lindex $total_powers 0]}] \
      switching [figure switching_power_mw] [expr {1e3 * [lindex $total_powers 1]}] \
      leakage [figure leakage_power_mw] [expr {1e3 * [lindex $total_powers 2]}] \
      "cell area" [figure cell_area_um2] $cell_area] {
    set difference [expr {abs($signoff - $table) < 5e-4 ? 0.0 : $signoff - $table}]
    puts [format "%-36s %10.3f %10.3f %10.3f" $label $signoff $table $difference]
  }
  puts [format "difference in SRAM power for each of %d SRAMs: %.3f mW" [dict get $cells SRAMs] \
    [expr {([figure macro_power_mw] - 1e3 * $sram_rows) / max(1, [dict get $cells SRAMs])}]]
} else {
  puts "no sign-off report at $report_file, so the table is not compared with its figures"
}

# verdict
set power_sum [lindex $total_powers 3]
set table_sum [lindex $table_sums 3]
if {$used != [dict size $rows]} {
  fail [format "power of the classes %.6f mW, of the table %.6f mW, %s of the table naming no instance of the design" \
    [expr {1e3 * $power_sum}] [expr {1e3 * $table_sum}] [count_of [expr {[dict size $rows] - $used}] row]]
}
if {abs($power_sum - $table_sum) > 1e-9 * $table_sum} {
  fail [format "power of the classes %.6f mW, of the table %.6f mW" [expr {1e3 * $power_sum}] [expr {1e3 * $table_sum}]]
}
if {abs($cell_area - $standard_area) > 1e-6} {
  fail [format "cell area of the classes %.4f um2, standard cells of the design %.4f um2" $cell_area $standard_area]
}
puts [format "BREAKDOWN PASS: %d instances, %.3f mW as in the table, %.2f um2 of standard cells as in the design" \
  [lindex $total 0] [expr {1e3 * $power_sum}] $standard_area]
exit 0
