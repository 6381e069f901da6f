source [file join [file dirname [info script]] common.tcl]

# ECO_INPUT and ECO_OUTPUT name the stages, and ECO_RECOVER adds the power and area recovery
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}]
set recover [expr {[info exists ::env(ECO_RECOVER)] && $::env(ECO_RECOVER)}]

open_stage $eco_input 1
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set reports $build/reports
file mkdir $reports

# the routed database is saved as it is first, so that a stage that changes nothing
# hands it on before any extraction has touched it
save_stage $eco_output
file delete $reports/${eco_output}_summary.rpt

# the routed layout is checked as it is handed on, in case nothing changes
set drc_report $reports/${eco_output}_drc.rpt
drt::check_drc -output_file $drc_report

# margins
# on the layout of 1d5ae4c this extraction read setup 2 to 23 ps below sign-off at every
# endpoint within 100 ps, and hold at most 5.4 ps above it where sign-off had under 15 ps,
# so setup needs no margin and hold gets 6 ps. output ports are judged without
# reconvergence credit, which read 19 to 28 ps below sign-off, so they get none.
# ECO_HOLD_MARGIN sets both hold margins for a test of the stage only, and make does not
# see it.
set setup_margin 0
set hold_margin 6

# this extraction reads setup below sign-off, and the new routes of the smaller cells took up
# to 2 ps, so 25 ps kept by the recovery hold the 15 ps that release 1.2 targets at sign-off
set recover_setup_margin 25
set port_hold_margin 0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set port_hold_margin $::env(ECO_HOLD_MARGIN)
  puts "eco: hold margins set to $hold_margin ps for a test"
}

# each corner reads the parasitics by name, because a single read left the fast
# corner's hold several ps off in OpenROAD
proc read_extraction {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc worst_slack {check corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# scan_en is lifted as in repair, so its tree is judged too
proc timing_figures {} {
  set figures {}
  foreach {name check corner} {setup_slow max slow setup_fast max fast hold_slow min slow hold_fast min fast} {
    dict set figures ${name}_ps [worst_slack $check $corner]
  }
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

proc wired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

proc fill_cells {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return [lsort $fill]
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

# an LVT and an SLVT cell of one name have the same pins, so a swap between them in place
# needs no new wires
proc vt_swap_only {before after} {
  set flavourless [lmap state [list $before $after] {regsub {_S?L$} [lindex $state 0] {}}]
  return [expr {[lrange $before 1 end] eq [lrange $after 1 end] && [lindex $flavourless 0] eq [lindex $flavourless 1]}]
}

proc count_by {counts key} {
  dict incr counts $key
  return $counts
}

proc write_summary {file figures} {
  set channel [open $file w]
  dict for {key value} $figures {
    if {[string match *_ps $key]} {
      set value [format %.1f $value]
    }
    puts $channel "$key $value"
  }
  close $channel
}

# before
set spef $build/$eco_output.spef
read_extraction $spef
set before [timing_figures]
dict set before router_violations [router_violations $drc_report]
dict set before unplaced_cells [unplaced_cells]
puts [clock_summary]
puts "eco before: $before"

set cells_before [cell_states]
set pins_before [net_pins]
set wired_before [wired_nets]

# fill
# all fill comes out before the repair, which finds no room for new cells among it, and
# goes back after legalization in the same order, so it comes back the same wherever no
# cell moved
set fill_before [fill_cells]
remove_fillers

# repair
# timing repair runs only where a corner misses its margin, because the hold repair also
# pads endpoints that meet the margin, and would change the layout on every build
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 0 -cap_margin 0
set_case_analysis 0 [get_ports scan_en]
if {min([dict get $before setup_slow_ps], [dict get $before setup_fast_ps]) < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {min([dict get $before hold_slow_ps], [dict get $before hold_fast_ps]) < $hold_margin} {
  repair_hold $hold_margin
}
repair_output_hold $port_hold_margin -global_routing

if {$recover} {
  source [file join [file dirname [info script]] recover.tcl]
  recover_cells $recover_setup_margin $hold_margin
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  if {min([worst_slack min slow], [worst_slack min fast]) < $hold_margin} {
    repair_hold $hold_margin
  }
}

# changes
set cells_after [cell_states]
set pins_after [net_pins]
set inserted {}
set resized {}
set moved {}
set removed {}
set changed {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    set inserted [count_by $inserted [lindex $state 0]]
    dict set changed $name 1
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    set resized [count_by $resized [lindex $state 0]]
    dict set changed $name 1
  } elseif {[dict get $cells_before $name] ne $state} {
    set moved [count_by $moved [lindex $state 0]]
    dict set changed $name 1
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    set removed [count_by $removed [lindex $state 0]]
  }
}

set rewired 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    incr rewired
  }
}
set summary [dict create changed [expr {[dict size $changed] || [dict size $removed] || $rewired}]]
dict for {name value} $before {
  dict set summary before_$name $value
}
foreach {kind counts} [list inserted $inserted resized $resized moved $moved removed $removed] {
  set total 0
  dict for {master count} $counts {
    incr total $count
  }
  dict set summary $kind $total
  dict for {master count} [lsort -stride 2 $counts] {
    dict set summary ${kind}_$master $count
  }
  puts "eco: $kind $total [lsort -stride 2 $counts]"
}

if {![dict get $summary changed]} {
  puts "eco: no change"
  dict for {name value} $before {
    dict set summary after_$name $value
  }
  dict set summary rerouted_nets 0
  dict set summary fill_replaced 0
  write_summary $reports/${eco_output}_summary.rpt $summary
  if {[dict get $before router_violations] || [dict get $before unplaced_cells]} {
    error "eco: the routed layout has [dict get $before router_violations] router violations\
      and [dict get $before unplaced_cells] unplaced cells"
  }
  exit
}

# legalize only what changed
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

filler_placement [concat $decap_masters $fill_masters]
global_connect
set fill_after [fill_cells]
set fill_replaced 0
foreach cell $fill_after {
  if {[lsearch -sorted -exact $fill_before $cell] < 0} {
    incr fill_replaced
  }
}
puts "eco: [llength $fill_after] fill cells, $fill_replaced of them new or moved"

# touched nets
# a net is rerouted when it is new, when its pins changed, or when one of its cells is new,
# resized or moved, since its old wire no longer ends on those pins
set cells_placed [cell_states]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name state} $cells_placed {
  if {$recover && [dict exists $cells_before $name] && [vt_swap_only [dict get $cells_before $name] $state]} {
    continue
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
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

set destroyed [destroy_wires [dict keys $touched]]

# the repair itself takes the wires off the nets that it worked on, some of which end as
# they were, so those are routed again too
set unwired $touched
dict for {name pins} $pins_after {
  if {[[$block findNet $name] getWire] eq "NULL" && [dict exists $wired_before $name]} {
    dict set unwired $name 1
  }
}
puts "eco: [dict size $touched] touched nets, $destroyed wires destroyed, [dict size $unwired] nets to route"
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt

# detailed route
# A pin that has lost its access point stops the router with DRT-1231, also on a net that
# was not touched. The wires of the nets that the router names are destroyed too and the
# route is run again.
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
dict set summary rerouted_nets [dict size $unwired]
dict set summary fill_replaced $fill_replaced
dict set summary after_router_violations $violations
dict set summary after_unplaced_cells $unplaced
if {$violations || $unplaced} {
  write_summary $reports/${eco_output}_summary.rpt $summary
  error "eco: $violations router violations and $unplaced unplaced cells"
}
check_placement
save_stage $eco_output

# after
read_extraction $spef
set after [timing_figures]
dict for {name value} $after {
  dict set summary after_$name $value
}
puts [clock_summary]
puts "eco after: $after"
write_summary $reports/${eco_output}_summary.rpt $summary
