source [file join [file dirname [info script]] common.tcl]

open_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc clocked {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [$box xCenter] [$box yCenter]]
  }
}

# macro clock pins
# the tree builder would put the macros on a tree of their own with no relation to their
# registers, so their clock pins are left out of it and get a spine of their own below
# With SRAM_GATES=1 each macro is clocked through a gate of its own, and the spine drives the
# gate's clock input instead.
set sram_gates [expr {[info exists ::env(SRAM_GATES)] && $::env(SRAM_GATES)}]

proc macro_clock_sink {macro} {
  set pin [$macro findITerm clk]
  if {!$::sram_gates} {
    return $pin
  }
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm CLK]
    }
  }
  error "the clock pin of [$macro getName] is not driven by a clock gate"
}

set macro_clocks {}
foreach macro [macro_instances] {
  set pin [macro_clock_sink $macro]
  dict set macro_clocks [$macro getName] [$pin getNet]
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

estimate_parasitics -placement

proc clock_arrival {inst {pin_name CLK}} {
  set pin [get_pins [$inst getName]/$pin_name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# aclk against clk
# the AXI registers exchange data with core registers on single-cycle paths, so the clock
# with the shorter insertion delay is delayed at its root until the two are within 30 ps
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clocked $inst] || [[$inst getMaster] isBlock] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {![llength $clocks] || [get_full_name $clocks] ne $clock} {
      continue
    }
    set total [expr {$total + [clock_arrival $inst]}]
    incr count
  }
  return [expr {$total / $count}]
}

set roots [dict create clk [[$block findBTerm clk] getNet] aclk [[$block findBTerm aclk] getNet]]
set delays 0
while 1 {
  set difference [expr {[mean_latency clk] - [mean_latency aclk]}]
  puts [format "insertion delay of clk less that of aclk: %.1f ps" $difference]
  if {abs($difference) <= 15 || $delays >= 20} {
    break
  }
  set clock [expr {$difference > 0 ? "aclk" : "clk"}]
  set root [dict get $roots $clock]
  lassign [driver_location $root] x y
  set buffer [insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${clock}_delay_$delays -net_name ${clock}_delay_$delays \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  dict set roots $clock [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  estimate_parasitics -placement
  incr delays
}
if {abs($difference) > 30} {
  puts [format "WARNING insertion delays of clk and aclk are %.1f ps apart" $difference]
}

# macro clock spine
# The macros should lead the registers that launch into their inputs by sram_clock_lead at
# the fast corner, where hold binds. A macro input needs its data 50 ps after the clock edge
# (a fixed figure of the macro model) plus 8 ps of uncertainty, so the aim covers every
# launch path of 23 ps or more without hold buffers. The read delay of 218 ps keeps the read
# path's hold, and setup has more than 450 ps at both ends of the macro, so the lead costs
# no binding margin.
# The leaves near the macros arrive with the registers, so the macros get a spine of their
# own from the clock port, ahead of the delay that balances aclk, through a trunk buffer
# and one buffer a pair. The port sits under the lanes at the south edge, and even a tap at
# the port gives less lead than the aim.
set sram_clock_lead 35.0

proc fast_arrival {inst {pin_name CLK}} {
  return [get_property [get_pins [$inst getName]/$pin_name] arrival_min_rise]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

# registers that launch into the macro's inputs (backward) or capture its read data (forward)
proc register_neighbours {macro directions} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    set direction [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]
    if {[[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]
        && $direction in $directions} {
      lappend nets [list [$iterm getNet] $direction]
    }
  }
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach item $nets {
      lassign $item net direction
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ($direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])} {
          continue
        }
        if {[clocked $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && ![$other isSpecial]
              && ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend next [list [$other getNet] $direction]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict values $found]
}

# candidate taps: the nets of the top three levels of the macros' own tree
proc clock_taps {root} {
  set taps {}
  set level_nets [list $root]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $level_nets {
      set arrivals {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match macro_clock_* [$inst getName]]} {
          continue
        }
        lappend arrivals [fast_arrival $inst [[$iterm getMTerm] getName]]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      if {[llength $arrivals]} {
        lappend taps [list $net [mean $arrivals]]
      }
    }
    set level_nets $next
  }
  return $taps
}

# macro pairs, each with its reference arrival
# the two macros of a pair face each other across their pin channel, so their clock pins
# lie within one channel width
set pairs {}
set references {}
foreach macro [macro_instances] {
  set box [[$macro findITerm clk] getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  set key ""
  dict for {other members} $pairs {
    lassign $other ox oy
    if {abs($ox - $x) <= 2 * $macro_channel && abs($oy - $y) <= 2 * $macro_channel} {
      set key $other
    }
  }
  if {$key eq ""} {
    set key [list $x $y]
  }
  dict lappend pairs $key $macro
  set registers [register_neighbours $macro backward]
  lappend references [mean [lmap inst $registers {fast_arrival $inst}]]
  puts [format "%s: %d registers launch into its inputs, mean fast arrival %.1f ps" [$macro getName] \
    [llength $registers] [lindex $references end]]
}
set target [expr {[mean $references] - $sram_clock_lead}]

# one buffer a pair in its channel, one trunk buffer amid the pairs, and a spine of
# repeaters at most spine_step apart from the root to the trunk
# With the tap at the clock port the spine's own stages set the lead, and a BUFx12f drives
# 100 um of the clock layers within the slew limit, so SRAM_SPINE_STEP can take repeaters out.
set spine_step [expr {[info exists ::env(SRAM_SPINE_STEP)] ? $::env(SRAM_SPINE_STEP) : 50.0}]
set root [dict get $macro_clocks [[lindex [macro_instances] 0] getName]]
set pair_inputs {}
set xs {}
set ys {}
set index 0
dict for {key macros} $pairs {
  set pins {}
  set pin_xs {}
  set pin_ys {}
  foreach macro $macros {
    set sink [macro_clock_sink $macro]
    set box [$sink getBBox]
    lappend pin_xs [expr {double([$box xCenter]) / $dbu}]
    lappend pin_ys [expr {double([$box yCenter]) / $dbu}]
    $sink connect $root
    lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
  }
  set location [list [mean $pin_xs] [mean $pin_ys]]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
    -buffer_name macro_clock_pair_$index -net_name macro_clock_pair_$index -location $location]
  lappend pair_inputs [get_pins [get_full_name $buffer]/A]
  lappend xs [lindex $location 0]
  lappend ys [lindex $location 1]
  incr index
}
set trunk_location [list [mean $xs] [mean $ys]]
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pair_inputs \
  -buffer_name macro_clock_trunk -net_name macro_clock_trunk -location $trunk_location]

lassign [driver_location $root] x y
set root_location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set length [expr {abs([lindex $root_location 0] - [lindex $trunk_location 0]) + abs([lindex $root_location 1] - [lindex $trunk_location 1])}]
set repeaters [expr {max(1, int(ceil($length / $spine_step)) - 1)}]
for {set step 1} {$step <= $repeaters} {incr step} {
  set share [expr {double($step) / $repeaters}]
  if {$step == $repeaters} {
    set share 1.0
  }
  set location [lmap near $trunk_location far $root_location {expr {$near + $share * ($far - $near)}}]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [get_full_name $buffer]/A] \
    -buffer_name macro_clock_spine_$step -net_name macro_clock_spine_$step -location $location]
}
set spine [$block findInst [get_full_name $buffer]]
set taps [clock_taps $root]

# The tap is chosen from measured arrivals with the spine in place, and moved until the
# macros are within 10 ps of their target or the choice repeats.
set tap $root
set tried {}
while 1 {
  estimate_parasitics -placement
  set arrival [mean [lmap macro [macro_instances] {fast_arrival $macro clk}]]
  set spine_delay [expr {$arrival - [fast_arrival $spine A]}]
  lappend tried [$tap getName]
  puts [format "macro clock from %s: mean fast arrival %.1f ps, target %.1f ps" [$tap getName] $arrival $target]
  if {abs($arrival - $target) <= 10} {
    break
  }
  set best ""
  foreach candidate $taps {
    lassign $candidate net tap_arrival
    set error [expr {abs($tap_arrival + $spine_delay - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net]
    }
  }
  set tap [lindex $best 1]
  if {[$tap getName] in $tried} {
    break
  }
  set input [$spine findITerm A]
  $input disconnect
  $input connect $tap
  lassign [driver_location $tap] x y
  $spine setLocation $x $y
}
# SRAM_LEAD_DELAY=1 delays both register trees at their roots, behind the spine's tap, where even
# a tap at the clock port leaves the macros short of their lead. That happens when aclk and clk
# need no balancing delay, which gave the lead in release 1.3. One buffer on each root a round
# keeps the two trees balanced.
# SRAM_LEAD_AIM sets the lead that the rounds reach at this stage's estimate, in place of the
# final one, since extraction of the routed layout adds 12 to 18 ps to it.
if {[info exists ::env(SRAM_LEAD_DELAY)] && $::env(SRAM_LEAD_DELAY)} {
  set lead_aim [expr {[info exists ::env(SRAM_LEAD_AIM)] ? $::env(SRAM_LEAD_AIM) : $sram_clock_lead}]
  set spine_input [$spine findITerm A]
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set references [lmap macro [macro_instances] {mean [lmap inst [register_neighbours $macro backward] {fast_arrival $inst}]}]
    set lead [expr {[mean $references] - [mean [lmap macro [macro_instances] {fast_arrival $macro clk}]]}]
    puts [format "macro clock lead %.1f ps, aim %.1f ps" $lead $lead_aim]
    if {$lead >= $lead_aim} {
      break
    }
    foreach clock {clk aclk} {
      set net [[$block findBTerm $clock] getNet]
      set pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $spine_input} {
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      lassign [driver_location $net] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
        -buffer_name ${clock}_lead_$round -net_name ${clock}_lead_$round \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  estimate_parasitics -placement
}

foreach macro [macro_instances] reference $references {
  puts [format "%s: fast arrival %.1f ps, %.1f ps before its launch registers" [$macro getName] \
    [fast_arrival $macro clk] [expr {$reference - [fast_arrival $macro clk]}]]
}

if {$scan_stitch eq "clock_tree"} {
  source [file join [file dirname [info script]] scan_leaf.tcl]
}

detailed_placement

# timing repair at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
if {[info exists ::env(SIZE_WEAK_DRIVERS)]} {
  source [file join [file dirname [info script]] size_drivers.tcl]
  size_weak_drivers $::env(SIZE_WEAK_DRIVERS) 8 10
}
repair_hold 10
repair_output_hold 10 -placement
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -scenes slow > $build/reports/4_cts_skew.rpt

save_stage 4_cts
