# scan chains by clock leaf
# Sourced by the clock-tree stage once the tree is built and balanced. The flops of each leaf
# net are chained together, the leaves are taken in the order of the tree so that each chain
# holds one compact branch, and within a chain the leaves follow the fast corner's clock
# arrival from late to early, so that a hop between leaves launches no earlier than its
# capture clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock input of a tree cell: A of a buffer or inverter, CLK of a clock gate
proc tree_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc spare_leaf {flops} {
  foreach flop $flops {
    if {![string match spare_* [$flop getName]]} {
      return 0
    }
  }
  return 1
}

proc flop_clock {inst} {
  return [get_full_name [get_property [register_clock_pin $inst] clocks]]
}

proc early_arrival {inst} {
  return [get_property [register_clock_pin $inst] arrival_min_rise]
}

# leaves
set leaves {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

# each leaf's branch from the clock port
set children {}
set roots {}
set leaf_clock {}
dict for {name flops} $leaves {
  set clocks [lsort -unique [lmap flop $flops {flop_clock $flop}]]
  if {[llength $clocks] != 1} {
    error "leaf $name has clocks '$clocks'"
  }
  dict set leaf_clock $name $clocks
  set net [$block findNet $name]
  set path [list $name]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set net [tree_input $driver]
    if {$net eq "NULL"} {
      error "clock cell [$driver getName] has no clock input"
    }
    set path [linsert $path 0 [$net getName]]
  }
  if {[net_driver $net] ne ""} {
    error "leaf $name is more than 40 cells below its clock port"
  }
  dict set roots [lindex $path 0] $clocks
  foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
    if {![dict exists $children $parent] || $child ni [dict get $children $parent]} {
      dict lappend children $parent $child
    }
  }
}

# branch centres, for the order of siblings
proc branch_flops {net} {
  global leaves children
  set flops [expr {[dict exists $leaves $net] ? [dict get $leaves $net] : {}}]
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lappend flops {*}[branch_flops $child]
    }
  }
  return $flops
}

proc branch_centre {net} {
  set xs {}
  set ys {}
  foreach flop [branch_flops $net] {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

proc tree_order {net} {
  global leaves children
  set order {}
  if {[dict exists $leaves $net]} {
    lappend order $net
  }
  if {[dict exists $children $net]} {
    set keyed {}
    foreach child [dict get $children $net] {
      lappend keyed [list $child {*}[branch_centre $child]]
    }
    foreach item [lsort -real -index 1 [lsort -real -index 2 $keyed]] {
      lappend order {*}[tree_order [lindex $item 0]]
    }
  }
  return $order
}

# aclk leaves first, so that the aclk flops form one run
set sequence {}
foreach clock {aclk clk} {
  dict for {root root_clock} $roots {
    if {$root_clock eq $clock} {
      lappend sequence {*}[tree_order $root]
    }
  }
}
if {[llength $sequence] != [dict size $leaves]} {
  error "the tree walk reached [llength $sequence] of [dict size $leaves] leaves"
}

# flops of a leaf by location, nearest first from a start point
proc walk {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign [$flop getLocation] x y
  }
  return $order
}

# chains cut from the tree order, equal to one flop
set flop_sequence {}
foreach leaf $sequence {
  lassign [branch_centre $leaf] x y
  foreach flop [walk [dict get $leaves $leaf] $x 0] {
    lappend flop_sequence [list $leaf $flop]
  }
}
set total [llength $flop_sequence]
set parts {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  lappend parts [lrange $flop_sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# the chains take the scan pins from west to east in the order of their centres
proc part_centre {part} {
  set xs [lmap item $part {lindex [[lindex $item 1] getLocation] 0}]
  return [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}
set pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
  lappend pins [list $chain [$box xCenter] [$box yCenter]]
}
set pins [lsort -integer -index 1 $pins]
set keyed {}
foreach part $parts {
  lappend keyed [list [part_centre $part] $part]
}
set keyed [lsort -real -index 0 $keyed]

# the port side of a scan pin: the input buffer's output, or the port net itself
proc scan_in_net {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set lockups 0
set lengths {}
set runs {}
foreach pin $pins item $keyed {
  lassign $pin chain pin_x pin_y
  set part [lindex $item 1]

  # leaves of the chain by clock, each clock's leaves from late to early
  set by_clock {}
  foreach entry $part {
    lassign $entry leaf flop
    dict lappend by_clock [dict get $leaf_clock $leaf] $entry
  }
  set previous [scan_in_net $chain]
  set x $pin_x
  set y $pin_y
  set last ""
  foreach clock {aclk clk} {
    if {![dict exists $by_clock $clock]} {
      continue
    }
    set members {}
    foreach entry [dict get $by_clock $clock] {
      dict lappend members [lindex $entry 0] [lindex $entry 1]
    }
    set keyed_leaves {}
    dict for {leaf flops} $members {
      set arrivals [lmap flop $flops {early_arrival $flop}]
      lappend keyed_leaves [list $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
    if {$last ne ""} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      lassign [$last getLocation] lx ly
      $latch setLocation $lx $ly
      $latch setPlacementStatus PLACED
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    # a spare flop holds an unknown value in functional operation, so no chain and no run ahead
    # of a lockup latch ends on one
    set ordered [lsort -real -decreasing -index 1 $keyed_leaves]
    if {[spare_leaf [dict get $members [lindex $ordered end 0]]]} {
      for {set k [expr {[llength $ordered] - 2}]} {$k >= 0} {incr k -1} {
        if {![spare_leaf [dict get $members [lindex $ordered $k 0]]]} {
          break
        }
      }
      if {$k < 0} {
        error "chain $chain has a run of spare flops alone"
      }
      set ordered [list {*}[lreplace $ordered $k $k] [lindex $ordered $k]]
    }
    set run {}
    foreach leaf_item $ordered {
      set segment [walk [dict get $members [lindex $leaf_item 0]] $x $y]
      foreach flop $segment {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        lassign [$flop getLocation] x y
        set last $flop
      }
      lappend run $segment
    }
    lappend runs $run
  }

  # the scan output takes the chain in place of its tie, behind the port buffer if there is one
  set bterm [$block findBTerm scan_out\[$chain\]]
  set out_net [$bterm getNet]
  set driver [net_driver $out_net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tied $out_net
    $bterm disconnect
    $bterm connect $previous
  }
  remove_dead_logic $tied
  lappend lengths [llength $part]
  puts "chain $chain: [llength $part] flops, clocks [dict keys $by_clock]"
}
puts "scan: $total flops in $scan_chains chains by [dict size $leaves] clock leaves, lengths $lengths, $lockups lockup latches"

# hops between leaves by the timer
# A hop into a leaf that keeps less than the repair margin at the fast corner, with derates and
# common-path credit, is tried with that leaf and the next one of its run in the other order.
# The swap stays where the worst of the three hops that it changes improves.
set hop_margin 10.0

proc hop_slack {flop} {
  set paths [find_timing_paths -path_delay min -scenes fast -to [get_pins [$flop getName]/SI]]
  if {![llength $paths]} {
    # a hop from a spare flop launches from a clock that functional operation holds off
    set source [net_driver [[$flop findITerm SI] getNet]]
    if {$source ne "" && [string match spare_* [$source getName]]} {
      return 1e9
    }
    error "scan input of [$flop getName] is not timed"
  }
  return [get_property [lindex $paths 0] slack]
}

proc first_si {segment} {
  return [[lindex $segment 0] findITerm SI]
}

proc last_qn {segment} {
  return [[[lindex $segment end] findITerm QN] getNet]
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

estimate_parasitics -placement
set tried 0
set kept 0
set swapped_runs {}
foreach run $runs {
  for {set k 1} {$k + 2 < [llength $run]} {incr k} {
    set here [lindex $run $k]
    set next [lindex $run [expr {$k + 1}]]
    set after [lindex $run [expr {$k + 2}]]
    if {[spare_leaf $here] || [spare_leaf $next] || [spare_leaf $after]} {
      continue
    }
    if {[hop_slack [lindex $here 0]] >= $hop_margin} {
      continue
    }
    set before [expr {min([hop_slack [lindex $here 0]], [hop_slack [lindex $next 0]], [hop_slack [lindex $after 0]])}]
    set input [[first_si $here] getNet]
    reconnect [first_si $next] $input
    reconnect [first_si $here] [last_qn $next]
    reconnect [first_si $after] [last_qn $here]
    estimate_parasitics -placement
    incr tried
    set worst [expr {min([hop_slack [lindex $next 0]], [hop_slack [lindex $here 0]], [hop_slack [lindex $after 0]])}]
    if {$worst > $before} {
      set run [lreplace $run $k [expr {$k + 1}] $next $here]
      incr kept
    } else {
      reconnect [first_si $here] $input
      reconnect [first_si $next] [last_qn $here]
      reconnect [first_si $after] [last_qn $next]
      estimate_parasitics -placement
    }
  }
  lappend swapped_runs $run
}
set runs $swapped_runs
puts "scan hops between leaves: $tried tried in the other order, $kept kept"

# scan hops before hold repair
# every scan input is judged at both corners against the repair margin, by the kind of hop
# that reaches it
proc scan_hops {corner margin} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
      lappend pins [get_pins [$inst getName]/SI]
    }
  }
  set kinds {"within a leaf" "between leaves" "through a lockup latch" "from a scan input"}
  set counts {}
  foreach kind $kinds {
    dict set counts $kind {0 0 0 {}}
  }
  foreach path [find_timing_paths -path_delay min -scenes $corner -to $pins \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set flop [$block findInst [get_full_name [get_property [get_property $path endpoint] instance]]]
    set source [net_driver [[$flop findITerm SI] getNet]]
    if {$source eq ""} {
      set kind "from a scan input"
    } elseif {[scan_flop $source]} {
      set same [expr {[[$source findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]}]
      set kind [expr {$same ? "within a leaf" : "between leaves"}]
    } elseif {[string match DLL* [[$source getMaster] getName]]} {
      set kind "through a lockup latch"
    } else {
      set kind "from a scan input"
    }
    lassign [dict get $counts $kind] count missed short worst
    incr count
    if {$slack < 0} {
      incr missed
    }
    if {$slack < $margin} {
      incr short
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    dict set counts $kind [list $count $missed $short $worst]
  }
  foreach kind $kinds {
    lassign [dict get $counts $kind] count missed short worst
    if {$count} {
      puts [format "scan hops at %s %s: %d, %d missing hold, %d under the %.0f ps margin, worst %.1f ps" \
        $corner $kind $count $missed $short $margin $worst]
    }
  }
}

estimate_parasitics -placement
scan_hops fast 10
scan_hops slow 10
