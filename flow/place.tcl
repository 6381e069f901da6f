source [file join [file dirname [info script]] common.tcl]

open_stage 2_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pin channels
# the channels must take the hold buffers of the macro inputs after the clock tree, so
# global placement fills them to 45 % at most, and the blockages are removed before
# legalization, which would treat them as hard ones
set channel_blockages {}
foreach channel [pin_channels] {
  lappend channel_blockages [create_blockage -max_density 45 \
    -region [lmap value $channel {expr {double($value) / $dbu}}]]
}

set placement_density 0.65
global_placement -density $placement_density

# scan chains
# SCAN_STITCH=clock_tree leaves the chains to the clock-tree stage, which stitches them by clock leaf
if {$scan_stitch eq "placement"} {
  # each chain is a strip of equal length, one clock after the other, walked up and down in
  # columns about 3 um wide so that it starts and ends at the south edge, with a lockup latch
  # where its clock changes
  proc serpentine {flops} {
    set xs [lsort -real [lmap flop $flops {lindex $flop 0}]]
    set x0 [lindex $xs 0]
    set width [expr {[lindex $xs end] - $x0 + 1}]
    set columns [expr {max(2, 2 * round($width / (6.0 * $::dbu)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set members {}
      foreach flop $flops {
        if {min($columns - 1, int(($columns * ([lindex $flop 0] - $x0)) / $width)) == $column} {
          lappend members $flop
        }
      }
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -real $direction -index 1 $members]
    }
    return $order
  }

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
    if {[llength $clock] != 1} {
      error "scan flop [$inst getName] has clocks '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $inst]
  }

  set sequence {}
  foreach clock [lsort [dict keys $domains]] {
    lappend sequence {*}[lsort -real -decreasing -index 0 [dict get $domains $clock]]
  }
  set total [llength $sequence]
  puts "scan flops by clock: [dict map {clock flops} $domains {llength $flops}]"

  set scan_en [[$block findBTerm scan_en] getNet]
  set lockups 0
  set start 0
  for {set chain [expr {$scan_chains - 1}]} {$chain >= 0} {incr chain -1} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    set members [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length

    set parts {}
    foreach flop $members {
      set inst [lindex $flop 2]
      dict lappend parts [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]] $flop
    }

    set scan_in [$block findBTerm scan_in\[$chain\]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in_$chain]
      $scan_in connect $previous
    }
    set last ""
    dict for {clock flops} $parts {
      if {$last ne ""} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$chain]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$latch findITerm Q] connect $previous
        incr lockups
      }
      foreach flop [serpentine $flops] {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set last $inst
      }
    }

    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_logic $tied
    puts "chain $chain: $length flops, clocks [dict keys $parts]"
  }
  puts "scan: $total flops in $scan_chains chains, $lockups lockup latches"
}

# macro clock gates
# SRAM_GATES=1 fixes each macro's gate in the pin channel, in the row of the macro's clock pin
# and against the channel's end cap on the macro's side, ahead of the timing-driven pass, which
# then draws the enable registers towards their gates
if {[info exists ::env(SRAM_GATES)] && $::env(SRAM_GATES)} {
  foreach macro [macro_instances] {
    set pin [$macro findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "the clock pin of [$macro getName] is not driven by a clock gate"
    }

    set pin_box [$pin getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]
    set east_side [expr {[$macro getOrient] eq "MY"}]
    set site_row ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set edge [expr {$east_side ? [$box xMin] : [$box xMax]}]
      if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && abs($edge - $pin_x) < 4 * $dbu} {
        set site_row $row
      }
    }
    if {$site_row eq ""} {
      error "no row in the pin channel beside the clock pin of [$macro getName]"
    }

    set box [$site_row getBBox]
    set width [[$gate getMaster] getWidth]
    set x [expr {$east_side ? [$box xMin] : [$box xMax] - $width}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {$inst ne $gate && [$inst isFixed] && [$other yMin] == [$box yMin]
          && [$other xMin] < $x + $width && [$other xMax] > $x} {
        set x [expr {$east_side ? [$other xMax] : [$other xMin] - $width}]
      }
    }
    $gate setOrient [$site_row getOrient]
    $gate setLocation $x [$box yMin]
    $gate setPlacementStatus FIRM
    puts [format "%s: gate at %.3f %.3f um" [$macro getName] [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

global_placement -incremental -timing_driven -density $placement_density
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# spare clusters
# SPARES=1 fixes the spare cells in place now, so that legalization makes room for them
if {[info exists ::env(SPARES)] && $::env(SPARES)} {
  source [file join [file dirname [info script]] spares.tcl]
}

# repair and legalize
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_nets
detailed_placement
optimize_mirroring
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# reports
estimate_parasitics -placement
report_stage 3_place
foreach channel [pin_channels] {
  puts [format "pin channel at %.2f %.2f um: placed density %.1f %%" \
    [expr {double([lindex $channel 0]) / $dbu}] [expr {double([lindex $channel 1]) / $dbu}] \
    [expr {100 * [placed_density $channel]}]]
}

save_stage 3_place
