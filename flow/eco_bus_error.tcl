source [file join [file dirname [info script]] common.tcl]

set_thread_count $threads
read_libraries
read_db $::env(ECO_START)

# set as open_stage sets it behind a clock tree. without it the release layout read setup
# -16 ps and hold -112 ps instead of +34 and +7.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set reports $build/reports
file mkdir $reports
file delete $reports/5_eco_summary.rpt

set responses {read s_axi_rresp s_axi_rvalid write s_axi_bresp s_axi_bvalid}
set hold_buffer BUFx2_ASAP7_75t_L

# output ports are timed without reconvergence credit, which read 19 to 28 ps below sign-off
# on the 1.0 layout, so the margin only covers the change from the placement estimate to the
# route
set hold_margin 5

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc read_extraction {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc worst_slack {check corner {to {}}} {
  set worst ""
  set target [expr {[llength $to] ? [list -to $to] : {}}]
  foreach path [find_timing_paths -path_delay $check -scenes $corner {*}$target \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the response ports are timed as sign-off times output ports, without reconvergence credit
proc port_slack {check corner ports} {
  set ::sta_crpr_enabled 0
  set worst [worst_slack $check $corner [get_ports $ports]]
  set ::sta_crpr_enabled 1
  return $worst
}

proc timing_figures {ports} {
  set figures {}
  foreach {name check corner} {setup_slow max slow setup_fast max fast hold_slow min slow hold_fast min fast} {
    dict set figures ${name}_ps [worst_slack $check $corner]
  }
  dict set figures response_setup_slow_ps [port_slack max slow $ports]
  dict set figures response_hold_fast_ps [port_slack min fast $ports]
  unset_case_analysis [get_ports scan_en]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures fanout_violations [sta::max_fanout_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $figures
}

proc cell_states {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc router_violations {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type} $text]
  if {[string length [string trim $text]] && !$count} {
    error "eco: $report lists no violation that could be read"
  }
  return $count
}

proc unplaced_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr count
    }
  }
  return $count
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_buffer {inst} {
  return [expr {[llength [signal_inputs $inst]] == 1 && [string match BUF* [[$inst getMaster] getName]]}]
}

# the qualified valid is the net at the head of the port's buffer chain
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {[is_buffer [[net_driver $net] getInst]]} {
    set net [[lindex [signal_inputs [[net_driver $net] getInst]] 0] getNet]
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc add_cell {name master pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# a net never takes the name of a cell, which some netlist readers refuse
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

# unmapped(a) = |a[9:5] | (a[4:0] == 1) | a3 & (a4 | a2 | a1 & a0), from the inverted
# register outputs n. a3 & ~(a4 | a2 | a1 & a0) is COMMIT to RECIP at 8 to 10, and the
# equation leaves 0, 2 to 7 and UE0 to UE7 at 16 to 23 mapped.
proc add_decode {prefix n valid} {
  lassign $n n0 n1 n2 n3 n4 n5 n6 n7 n8 n9
  foreach name {a0 band one a3_holes high_zero low_mapped unmapped response} {
    set net($name) [add_net ${prefix}_${name}_out]
  }
  set cells {}
  lappend cells [add_cell ${prefix}_a0 INVx1_ASAP7_75t_L [list A $n0 Y $net(a0)]]
  lappend cells [add_cell ${prefix}_band OA211x2_ASAP7_75t_L \
    [list A1 $n1 A2 $n0 B $n4 C $n2 Y $net(band)]]
  lappend cells [add_cell ${prefix}_one AND5x1_ASAP7_75t_L \
    [list A $n1 B $n2 C $n3 D $n4 E $net(a0) Y $net(one)]]
  lappend cells [add_cell ${prefix}_a3_holes NOR2x1_ASAP7_75t_L \
    [list A $n3 B $net(band) Y $net(a3_holes)]]
  lappend cells [add_cell ${prefix}_high_zero AND5x1_ASAP7_75t_L \
    [list A $n5 B $n6 C $n7 D $n8 E $n9 Y $net(high_zero)]]
  lappend cells [add_cell ${prefix}_low_mapped NOR2x1_ASAP7_75t_L \
    [list A $net(a3_holes) B $net(one) Y $net(low_mapped)]]
  lappend cells [add_cell ${prefix}_unmapped NAND2x1_ASAP7_75t_L \
    [list A $net(high_zero) B $net(low_mapped) Y $net(unmapped)]]
  set response [add_cell ${prefix}_response AND2x2_ASAP7_75t_L \
    [list A $valid B $net(unmapped) Y $net(response)]]
  return [list $cells $response $net(response)]
}

proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_union {boxes} {
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc inside {box inst} {
  lassign $box x0 y0 x1 y1
  lassign [instance_box $inst] a0 b0 a1 b1
  return [expr {$a0 >= $x0 && $b0 >= $y0 && $a1 <= $x1 && $b1 <= $y1}]
}

proc window_fill {window} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller] && [inside $window $inst]} {
      dict set fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $fill
}

proc count_by {counts key} {
  dict incr counts $key
  return $counts
}

proc legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# before
set spef $build/5_eco.spef
read_extraction $spef
set response_ports {}
foreach {side port valid_port} $responses {
  lappend response_ports $port\[1\]
}
set before [timing_figures $response_ports]
puts [clock_summary]
puts "eco before: $before"

set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# objects
# each response bit 1 leaves the block through an output buffer whose input is tied low.
# the database keeps the brackets of register names escaped.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_axil_regs\.(read|write)_addr\\?\[([0-9]+)\\?\]\$_DFF_P_$} [$inst getName] -> side bit]} {
    dict set registers $side $bit $inst
  }
}
set anchors {}
foreach {side port valid_port} $responses {
  set output [[net_driver [[$block findBTerm $port\[1\]] getNet]] getInst]
  if {![is_buffer $output]} {
    error "eco: $port\[1\] is not driven by a buffer"
  }
  set tie [[lindex [signal_inputs $output] 0] getNet]
  if {[[[[net_driver $tie] getInst] getMaster] getType] ne "CORE_TIELOW"} {
    error "eco: the input of $port\[1\] is not tied low"
  }
  set valid [chain_head $valid_port]
  set head [[net_driver $valid] getInst]
  set n {}
  for {set bit 0} {$bit < 10} {incr bit} {
    if {![dict exists $registers $side $bit]} {
      error "eco: no register for bit $bit of the $side address"
    }
    lappend n [[[dict get $registers $side $bit] findITerm QN] getNet]
  }
  dict set anchors $side [dict create port $port\[1\] output $output tie $tie valid $valid head $head n $n]
  puts "eco: $port\[1\] through [$output getName] from [$tie getName], qualifier [$valid getName] from [$head getName]"
}

# window
# the window holds the output buffers, the valid heads and the address registers near them,
# widened by 5 um and one row. the slave's own rows have no fill left, so the margin gives the
# decode room beside its registers. registers further than the reach from their valid head
# are wired in from outside it.
set reach [expr {40 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set boxes {}
set clusters {}
dict for {side anchor} $anchors {
  set head [dict get $anchor head]
  lappend boxes [instance_box [dict get $anchor output]] [instance_box $head]
  lassign [$head getLocation] hx hy
  set near {}
  dict for {bit inst} [dict get $registers $side] {
    lassign [$inst getLocation] x y
    if {abs($x - $hx) + abs($y - $hy) <= $reach} {
      lappend boxes [instance_box $inst]
      lappend near $inst
    } else {
      puts "eco: [$inst getName] lies outside the window"
    }
  }
  dict set clusters $side $near
}
set core [$block getCoreArea]
lassign [box_union $boxes] x0 y0 x1 y1
set margin [expr {5 * $dbu}]
set window [list [expr {max([$core xMin], $x0 - $margin)}] [expr {max([$core yMin], $y0 - $row_height)}] \
  [expr {min([$core xMax], $x1 + $margin)}] [expr {min([$core yMax], $y1 + $row_height)}]]
lassign $window x0 y0 x1 y1
set window_text [format "%.3f %.3f %.3f %.3f um, %.2f x %.2f um" [um $x0] [um $y0] [um $x1] [um $y1] \
  [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
puts "eco: window $window_text"

# free the window
set fill_before [window_fill $window]
dict for {name state} $fill_before {
  odb::dbInst_destroy [$block findInst $name]
}

# decode
# the gates start at the middle of their registers and the response gate at the valid head,
# and the legalizer takes them to the nearest free sites
set added {}
dict for {side anchor} $anchors {
  lassign [add_decode bus_error_$side [dict get $anchor n] [dict get $anchor valid]] cells response net
  set x 0.0
  set y 0.0
  set near [dict get $clusters $side]
  foreach inst $near {
    lassign [$inst getLocation] rx ry
    set x [expr {$x + double($rx) / [llength $near]}]
    set y [expr {$y + double($ry) / [llength $near]}]
  }
  foreach inst $cells {
    place_at $inst $x $y
  }
  place_at $response {*}[[dict get $anchor head] getLocation]
  lappend added {*}$cells $response

  set output [dict get $anchor output]
  [lindex [signal_inputs $output] 0] disconnect
  [lindex [signal_inputs $output] 0] connect $net
}
legalize $added

# hold
# delay goes on the new net in front of each output buffer, placed at the buffer, until the
# fast corner meets the estimate's margin
estimate_parasitics -placement
set hold_buffers {}
dict for {side anchor} $anchors {
  set output [dict get $anchor output]
  set port [dict get $anchor port]
  for {set count 0} {$count < 24} {incr count} {
    set slack [port_slack min fast $port]
    if {$slack >= $hold_margin} {
      break
    }
    set input [lindex [signal_inputs $output] 0]
    set net [add_net bus_error_${side}_hold_${count}_out]
    set buffer [add_cell bus_error_${side}_hold_$count $hold_buffer [list A [$input getNet] Y $net]]
    $input disconnect
    $input connect $net
    place_at $buffer {*}[$output getLocation]
    lappend hold_buffers $buffer
    estimate_parasitics -placement
  }
  puts [format "eco: %s hold %.1f ps at the estimate with %d buffers" $port $slack $count]
  if {$slack < $hold_margin} {
    error "eco: $port still misses hold by [expr {$hold_margin - $slack}] ps"
  }
}
legalize [concat $added $hold_buffers]
lappend added {*}$hold_buffers

foreach inst $added {
  if {![inside $window $inst]} {
    error "eco: [$inst getName] was placed outside the window"
  }
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {um $value}]"
}

# refill
set fill_removed {}
dict for {name state} $fill_before {
  set fill_removed [count_by $fill_removed [lindex $state 0]]
}
filler_placement [concat $decap_masters $fill_masters]
global_connect
set fill_after [window_fill $window]
set fill_added {}
dict for {name state} $fill_after {
  if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $state} {
    set fill_added [count_by $fill_added [lindex $state 0]]
  }
}

# changes
# every functional 1.0 cell keeps its master and place
set cells_after [cell_states]
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    error "eco: $name was removed"
  }
  if {[dict get $cells_after $name] ne $state} {
    error "eco: $name changed from $state to [dict get $cells_after $name]"
  }
}
set cells_added {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    set cells_added [count_by $cells_added [lindex $state 0]]
  }
}

set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
set destroyed [destroy_wires $touched]
puts "eco: [llength $touched] nets with changed pins, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# detailed route
# a pin that has lost its access point stops the router with DRT-1231, also on a net that
# was not touched, so the wires of the nets that it names are destroyed too and the route
# runs again
set drc_report $reports/5_eco_drc.rpt
file delete $drc_report
set attempt 0
while 1 {
  set code [catch {
    tee -variable route_log [list detailed_route -output_drc $drc_report \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1]]
  } message]
  if {!$code} {
    break
  }
  if {![string match *DRT-1231* $route_log] || [incr attempt] > 3} {
    error "eco: detailed route failed: $message"
  }
  set blocked {}
  foreach line [split $route_log \n] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s'\",;()]+} $line] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set blocked [[$iterm getNet] getName] 1
      } elseif {[$block findNet $word] ne "NULL"} {
        dict set blocked $word 1
      }
    }
  }
  if {![dict size $blocked]} {
    error "eco: DRT-1231 names no net that could be found"
  }
  puts "eco: DRT-1231 on [dict size $blocked] nets, [destroy_wires [dict keys $blocked]] wires destroyed, routing again"
}

# checks
set violations [router_violations $drc_report]
set unplaced [unplaced_cells]
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {$violations || $unplaced || [llength $unrouted]} {
  error "eco: $violations router violations, $unplaced unplaced cells, unrouted nets: $unrouted"
}
check_placement
set drc_check $reports/5_eco_drc_check.rpt
drt::check_drc -output_file $drc_check
set drc_violations [router_violations $drc_check]
if {$drc_violations} {
  error "eco: $drc_violations violations in $drc_check"
}
save_stage 5_eco

# after
read_extraction $spef
set after [timing_figures $response_ports]
puts [clock_summary]
puts "eco after: $after"

set summary [open $reports/5_eco_summary.rpt w]
puts $summary "window $window_text"
foreach {title counts} [list added $cells_added fill_removed $fill_removed fill_added $fill_added] {
  set total 0
  dict for {master count} $counts {
    incr total $count
  }
  puts $summary "$title $total"
  foreach master [lsort [dict keys $counts]] {
    puts $summary "${title}_$master [dict get $counts $master]"
  }
}
set new_nets 0
foreach name $touched {
  if {![dict exists $pins_before $name]} {
    incr new_nets
  }
}
puts $summary "rerouted_nets [llength $touched]"
puts $summary "rerouted_new_nets $new_nets"
puts $summary "rerouted_release_nets [expr {[llength $touched] - $new_nets}]"
foreach {when figures} [list before $before after $after] {
  dict for {name value} $figures {
    if {$value eq ""} {
      set value none
    } elseif {[string match *_ps $name]} {
      set value [format %.1f $value]
    }
    puts $summary "${when}_$name $value"
  }
}
close $summary

foreach name {setup_slow_ps setup_fast_ps hold_slow_ps hold_fast_ps response_setup_slow_ps} {
  if {[dict get $after $name] < 0} {
    error "eco: $name [dict get $after $name] after the route"
  }
}
if {[dict get $after response_hold_fast_ps] < $hold_margin} {
  error "eco: the response ports meet hold by [dict get $after response_hold_fast_ps] ps after the route"
}
foreach name {slew_violations capacitance_violations fanout_violations} {
  if {[dict get $after $name] > [dict get $before $name]} {
    error "eco: $name went from [dict get $before $name] to [dict get $after $name]"
  }
}
