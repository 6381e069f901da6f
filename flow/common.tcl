if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set build $::env(BUILD)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set design srs_toa

# floorplan targets
set utilization 0.56
set aspect_ratio 1.5
set macro_master fakeram_256x64
set macro_halo 2.0
set macro_channel 12.0
set channel_density_limit 0.65
set tap_distance 25
set scan_chains 8

# kit views
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/$macro_master.lef]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L
set fill_masters {}
set decap_masters {}
foreach vt {L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  foreach size {10 6 4 2 1} {
    lappend decap_masters DECAPx${size}_ASAP7_75t_$vt
  }
}
# the scan flops (SDFH) stay free for sizing once they are swapped in, since they drive the
# lane registers' wide fan-out through a single inverting output
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# reset synchronizers stay out of the scan chains
set unscanned_patterns {*release_stages* *assert_stages*}
set scan_stitch [expr {[info exists ::env(SCAN_STITCH)] ? $::env(SCAN_STITCH) : "placement"}]

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layers {M8 M9}

proc corner_libraries {corner} {
  global platform macro_master
  set lib $platform/lib/NLDM
  set files {}
  foreach vt {L SL} {
    lappend files \
      $lib/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $lib/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }

  # the kit ships one typical view of the macro, so both corners read it
  lappend files $lib/$macro_master.lib
  return $files
}

proc read_libraries {} {
  global dont_use_cells
  define_corners slow fast
  foreach file [corner_libraries SS] {
    read_liberty -corner slow $file
  }
  foreach file [corner_libraries FF] {
    read_liberty -corner fast $file
  }
  set_dont_use $dont_use_cells
}

proc set_rc {} {
  global platform
  source $platform/setRC.tcl

  # the kit leaves M8 and M9 without resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # clock nets are routed on M4 and up, where the kit's average overstates resistance
  set_wire_rc -clock -layer M5
}

proc open_stage {stage {clock_tree 0}} {
  global build threads
  set_thread_count $threads
  read_libraries
  read_db $build/$stage.odb
  set ::clock_tree_built $clock_tree
  read_sdc $::env(SDC)
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }
  set_rc
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

proc macro_instances {} {
  global macro_master
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      dict set by_name [$inst getName] $inst
    }
  }
  set insts {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend insts [dict get $by_name $name]
  }
  return $insts
}

proc design_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used [expr {$core_area > 0 ? ($cells + $macros) / $core_area : 0}]
  return [dict create cells $cells macros $macros core $core_area utilization $used]
}

proc clock_summary {} {
  set lines {}
  foreach {check corner} {max slow min fast} {
    foreach clock {clk aclk} {
      set paths [find_timing_paths -path_delay $check -path_group $clock -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1]
      set worst ""
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      lappend lines [format "%-5s at %-4s %-4s endpoints %6d  worst slack %8.1f ps  tns %10.1f ps" \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner $clock [llength $paths] $worst $total]
    }
  }
  return [join $lines \n]
}

proc report_stage {stage} {
  global build
  set reports $build/reports
  file mkdir $reports

  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} > $reports/${stage}_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} > $reports/${stage}_hold_fast.rpt

  set areas [design_areas]
  set text [format "%s\ncell area %.1f um2, macro area %.1f um2, utilization %.1f %%" \
    [clock_summary] [dict get $areas cells] [dict get $areas macros] \
    [expr {100 * [dict get $areas utilization]}]]
  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary $text
  close $summary
  puts $text
}

proc pin_channels {} {
  global macro_halo
  set halo [expr {round($macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set macros [macro_instances]
  set channels {}
  foreach west $macros {
    if {[$west getOrient] ne "MY"} {
      continue
    }
    set west_box [$west getBBox]
    set east_x ""
    foreach east $macros {
      set east_box [$east getBBox]
      if {[$east getOrient] eq "R0" && [$east_box yMin] == [$west_box yMin]
          && [$east_box xMin] > [$west_box xMax]
          && ($east_x eq "" || [$east_box xMin] < $east_x)} {
        set east_x [$east_box xMin]
      }
    }
    if {$east_x ne ""} {
      lappend channels [list [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
        [expr {$east_x - $halo}] [$west_box yMax]]
    }
  }
  return $channels
}

proc placed_density {rect} {
  lassign $rect x0 y0 x1 y1
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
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

# the functional constraints hold scan_en at 0, which keeps repair off its buffer tree, so
# the case is lifted while slew and load are repaired, with a margin for the routes to come
proc repair_nets {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

# the sign-off timer gives no reconvergence credit between a launching register and the
# reference pin of an output delay, which on aclk ports is the whole 80 ps source latency
# window, so output ports are padded against hold slack without that credit
proc repair_output_hold {margin estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::sta_crpr_enabled 0
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    set ports {}
    foreach path [find_timing_paths -path_delay min -scenes fast -to [all_outputs] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      lappend ports [get_full_name [get_property $path endpoint]]
    }
    if {![llength $ports]} {
      break
    }
    foreach port $ports {
      set net [[$block findBTerm $port] getNet]
      set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
      insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name port_hold_$added -net_name port_hold_$added \
        -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
      incr added
    }
    estimate_parasitics $estimate
  }
  set ::sta_crpr_enabled 1
  puts "output hold: $added buffers, [llength $ports] ports still short"
}

# hold repair
# HOLD_REPAIR_OPTIONS carries the layout tool's own options, set by the make recipe, that keep
# the repair to the endpoints that miss the margin
# HOLD_DELAY_CELLS=1 frees the kit's LVT delay cells (HB1xp67 to HB4xp67), which the bar on
# weak cells otherwise keeps out, for hold repair alone. They give up to 30 ps at FF in the
# area of a BUFx4, which gives 17 ps.
proc repair_hold {margin} {
  set options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]
  set delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS)}]
  if {$delay_cells} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  }
  repair_timing -hold -hold_margin $margin {*}$options

  # SHIFT_HOLD=1 repairs once more with scan_en free, since the clock gates of the spare flops
  # are shut while it is held at 0 and their scan hops are timed in the shift mode alone
  if {[info exists ::env(SHIFT_HOLD)] && $::env(SHIFT_HOLD)} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $margin {*}$options
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$delay_cells} {
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  }
}

# a spare flop's clock gate is held shut in functional operation, so its clock and arrival are
# read at the gate's clock input
proc register_clock_pin {inst} {
  set pin [get_pins [$inst getName]/CLK]
  if {![llength [get_property $pin clocks]]} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
  }
  return $pin
}

# the tie cells and nets left behind when a scan output is taken over by a chain
proc remove_dead_logic {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
