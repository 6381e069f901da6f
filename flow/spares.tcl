# spare clusters
# Sourced by the placement stage after global placement and before legalization. Writes the
# spare list to $build/spares.txt.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spare_pitch 15.0
set spare_reach 20.0
set spare_vote_reach 10.0
set axi_clusters_min 8

# legalization and the later stages move registers by a micron or two, so the domains are
# given against a bound this much tighter than the one checked on the final layout
set spare_reach_margin 2.0

set spare_kinds {
  flop_0 SDFHx1 icg ICGx1 tielo TIELOx1 inv_0 INVx2 nand2_0 NAND2x1 nor2_0 NOR2x1 nand3 NAND3x1
  aoi22 AOI22x1 xor2 XOR2x1 hold HB1xp67
  flop_1 SDFHx1 tiehi TIEHIx1 inv_1 INVx2 nand2_1 NAND2x1 nor2_1 NOR2x1 nor3 NOR3x1 and2 AND2x2
  oai22 OAI22x1 ao22 AO22x1 buf BUFx4
}
set spare_row_break flop_1

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# regions
set core [$block getCoreArea]
set macro_east 0
set macro_rows {}
foreach macro [macro_instances] {
  set box [$macro getBBox]
  set macro_east [expr {max($macro_east, [$box xMax])}]
  dict set macro_rows [$box yMin] [$box yMax]
}
set halo [dbu $macro_halo]
set east_box [list [expr {$macro_east + $halo}] [$core yMin] [$core xMax] [$core yMax]]
lassign [lsort -integer [dict keys $macro_rows]] south_row north_row
set band_box [list [$core xMin] [expr {[dict get $macro_rows $south_row] + $halo}] \
  [expr {$macro_east + $halo}] [expr {$north_row - $halo}]]

set regions {}
foreach channel [pin_channels] {
  lassign $channel x0 y0 x1 y1
  set side [expr {$y0 == $north_row ? "n" : "s"}]
  set column [expr {($x0 + $x1) / 2 < ($macro_east + [$core xMin]) / 2 ? "w" : "e"}]
  dict set regions channel_$side$column $channel
}
dict set regions band $band_box
dict set regions east $east_box

# a place between the boxes, such as a channel's mouth, belongs to the nearest region
proc region_of {x y} {
  set best ""
  set best_distance ""
  dict for {name box} $::regions {
    lassign [lmap value $box {um $value}] x0 y0 x1 y1
    set d [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  return $best
}

# registers by clock
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master]} {
    continue
  }
  set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  if {[llength $clock] != 1} {
    error "register [$inst getName] has clocks '$clock'"
  }
  set box [$inst getBBox]
  lappend registers [list [$inst getName] $clock [um [$box xCenter]] [um [$box yCenter]]]
}
puts "spares: [llength $registers] registers"

# grid
# a grid of cols x rows points centred in each box, at about the pitch
proc grid {box rows} {
  lassign [lmap value $box {um $value}] x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $::spare_pitch))}]
  if {$rows eq ""} {
    set rows [expr {max(1, round(($y1 - $y0) / $::spare_pitch))}]
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $columns}] \
        [expr {$y0 + ($y1 - $y0) * ($row + 0.5) / $rows}]]
    }
  }
  return $points
}

set targets {}
lappend targets {*}[grid $east_box ""] {*}[grid $band_box 2]

# the closed end of a channel is the one at the core edge
dict for {name channel} $regions {
  if {![string match channel_* $name]} {
    continue
  }
  lassign [lmap value $channel {um $value}] x0 y0 x1 y1
  set y [expr {[string index $name end-1] eq "n" ? $y1 - 1.0 : $y0 + 1.0}]
  lappend targets [list [expr {($x0 + $x1) / 2}] $y]
}

# free row space
# each row keeps the free spans between its fixed cells and hard blockages, in dbu
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend obstacles [$blockage getBBox]
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set free {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orients [$box yMin] [$row getOrient]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    if {[$obstacle yMin] >= [$box yMax] || [$obstacle yMax] <= [$box yMin]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {[$obstacle xMax] <= $a || [$obstacle xMin] >= $b} {
        lappend cut $span
        continue
      }
      if {[$obstacle xMin] > $a} {
        lappend cut [list $a [$obstacle xMin]]
      }
      if {[$obstacle xMax] < $b} {
        lappend cut [list [$obstacle xMax] $b]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    dict lappend free [$box yMin] [list {*}$span [$box xMin]]
  }
}

# widths of the two rows of a cluster
set cluster_rows {{} {}}
set row_index 0
foreach {kind name} $spare_kinds {
  if {$kind eq $spare_row_break} {
    set row_index 1
  }
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  lset cluster_rows $row_index [list {*}[lindex $cluster_rows $row_index] [list $kind $master]]
}
set cluster_widths [lmap cells $cluster_rows {tcl::mathop::+ 0 {*}[lmap cell $cells {[lindex $cell 1] getWidth}]}]
set cluster_width [expr {max([lindex $cluster_widths 0], [lindex $cluster_widths 1])}]

# the free span of a row that holds x to x + width, or ""
proc span_at {y x width} {
  if {![dict exists $::free $y]} {
    return ""
  }
  foreach span [dict get $::free $y] {
    lassign $span a b
    if {$x >= $a && $x + $width <= $b} {
      return $span
    }
  }
  return ""
}

proc reserve {y x width} {
  set spans {}
  foreach span [dict get $::free $y] {
    lassign $span a b origin
    if {$x >= $a && $x + $width <= $b} {
      if {$x > $a} {
        lappend spans [list $a $x $origin]
      }
      if {$x + $width < $b} {
        lappend spans [list [expr {$x + $width}] $b $origin]
      }
    } else {
      lappend spans $span
    }
  }
  dict set ::free $y $spans
}

# the nearest place for a cluster, as its south row's y and its x, searched outwards in rows
proc cluster_place {x y} {
  global free site_width row_height cluster_width
  set x [dbu $x]
  set y [dbu $y]
  set best ""
  set best_distance ""
  foreach row_y [dict keys $free] {
    set dy [expr {abs($row_y + $row_height - $y)}]
    if {$best_distance ne "" && $dy >= $best_distance} {
      continue
    }
    set north [expr {$row_y + $row_height}]
    foreach span [dict get $free $row_y] {
      lassign $span a b origin
      set start [expr {$x - $cluster_width / 2}]
      set start [expr {min(max($start, $a), $b - $cluster_width)}]
      set start [expr {$origin + $site_width * int(ceil(double($start - $origin) / $site_width))}]
      if {$start + $cluster_width > $b} {
        continue
      }
      if {[span_at $north $start $cluster_width] eq ""} {
        continue
      }
      set distance [expr {$dy + abs($start + $cluster_width / 2 - $x)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $row_y $start]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error [format "no free place for a spare cluster near %.2f %.2f um" [um $x] [um $y]]
  }
  lassign $best row_y start
  reserve $row_y $start $cluster_width
  reserve [expr {$row_y + $row_height}] $start $cluster_width
  return $best
}

# clusters
# each cluster is a list: x, y (its centre, um), region, domain, south row y and x (dbu)
set clusters {}
proc add_cluster {x y} {
  lassign [cluster_place $x $y] row_y start
  set cx [um [expr {$start + $::cluster_width / 2}]]
  set cy [um [expr {$row_y + $::row_height}]]
  lappend ::clusters [list $cx $cy [region_of $cx $cy] clk $row_y $start]
  return [expr {[llength $::clusters] - 1}]
}

foreach target $targets {
  add_cluster {*}$target
}
puts "spares: [llength $clusters] clusters on the grid"

# domains
proc distance {register cluster} {
  return [expr {abs([lindex $register 2] - [lindex $cluster 0]) + abs([lindex $register 3] - [lindex $cluster 1])}]
}

set index 0
foreach cluster $clusters {
  set votes {clk 0 aclk 0}
  foreach register $registers {
    if {[distance $register $cluster] <= $spare_vote_reach} {
      dict incr votes [lindex $register 1]
    }
  }
  if {[dict get $votes aclk] > [dict get $votes clk]} {
    lset clusters $index 3 aclk
  }
  incr index
}

# the nearest cluster of a domain to a register, as index and distance
proc nearest {register {domain ""} {skip -1}} {
  set best -1
  set best_distance ""
  set index 0
  foreach cluster $::clusters {
    if {$index != $skip && ($domain eq "" || [lindex $cluster 3] eq $domain)} {
      set d [distance $register $cluster]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    incr index
  }
  return [list $best $best_distance]
}

proc covered_without {domain skip} {
  foreach register $::registers {
    if {[lindex $register 1] eq $domain} {
      lassign [nearest $register $domain $skip] index d
      if {$index < 0 || $d > $::spare_reach - $::spare_reach_margin} {
        return 0
      }
    }
  }
  return 1
}

# each register beyond the bound from its own domain takes the nearest cluster if the other
# domain stays covered, or gets a cluster beside it; both domains are then checked again
set bound [expr {$spare_reach - $spare_reach_margin}]
set switched 0
set added 0
for {set pass 0} {$pass < 10} {incr pass} {
  set changes 0
  foreach register $registers {
    lassign $register name domain x y
    lassign [nearest $register $domain] index d
    if {$index >= 0 && $d <= $bound} {
      continue
    }
    lassign [nearest $register] index d
    set other [lindex $clusters $index 3]
    if {$d <= $bound && $other ne $domain && [covered_without $other $index]} {
      lset clusters $index 3 $domain
      incr switched
    } else {
      set index [add_cluster $x $y]
      lset clusters $index 3 $domain
      incr added
    }
    incr changes
  }
  if {!$changes} {
    break
  }
}
if {$changes} {
  error "spare domains did not settle in $pass passes"
}
puts "spares: $switched clusters changed domain, $added added beside registers"

# clusters near the AXI slave
proc axi_count {} {
  set count 0
  foreach cluster $::clusters {
    foreach register $::registers {
      if {[string match u_axil_regs.* [lindex $register 0]] && [distance $register $cluster] <= $::spare_reach} {
        incr count
        break
      }
    }
  }
  return $count
}

set axi_registers [lmap register $registers {
  expr {[string match u_axil_regs.* [lindex $register 0]] ? $register : [continue]}
}]
while {[axi_count] < $axi_clusters_min} {
  set far ""
  set far_distance ""
  foreach register $axi_registers {
    set d [lindex [nearest $register] 1]
    if {$far_distance eq "" || $d > $far_distance} {
      set far $register
      set far_distance $d
    }
  }
  lassign $far name domain x y
  set index [add_cluster $x $y]
  lset clusters $index 3 $domain
}
puts "spares: [axi_count] clusters within $spare_reach um of the AXI slave's registers"

# cells
set roots [dict create clk [[$block findBTerm clk] getNet] aclk [[$block findBTerm aclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set list_file [open $build/spares.txt w]
puts $list_file "# spare clusters and cells, written by flow/spares.tcl at placement"
puts $list_file "# cluster N x_um y_um region domain"
puts $list_file "# cell name master x_um y_um orient cluster domain tie_net"

set index 0
foreach cluster $clusters {
  lassign $cluster cx cy region domain row_y start
  set prefix spare_$index
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set gated [odb::dbNet_create $block ${prefix}_gclk]
  puts $list_file [format "cluster %d %.3f %.3f %s %s" $index $cx $cy $region $domain]

  foreach cells $cluster_rows y [list $row_y [expr {$row_y + $row_height}]] {
    set x $start
    set orient [dict get $row_orients $y]
    foreach cell $cells {
      lassign $cell kind master
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      set tie ${prefix}_lo
      switch -glob $kind {
        tielo {
          [$inst findITerm L] connect $low
        }
        tiehi {
          [$inst findITerm H] connect $high
          set tie ${prefix}_hi
        }
        icg {
          [$inst findITerm CLK] connect [dict get $roots $domain]
          [$inst findITerm ENA] connect $low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm GCLK] connect $gated
        }
        flop_* {
          [$inst findITerm CLK] connect $gated
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${kind}_qn]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
        }
      }
      if {![string match flop_* $kind] && $kind ne "icg"} {
        $inst setDoNotTouch 1
      }
      $inst setPlacementStatus FIRM
      puts $list_file [format "cell %s %s %.3f %.3f %s %d %s %s" [$inst getName] [$master getName] \
        [um $x] [um $y] $orient $index $domain $tie]
      set x [expr {$x + [$master getWidth]}]
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}
close $list_file
global_connect
puts "spares: [llength $clusters] clusters, [expr {[llength $clusters] * [llength $spare_kinds] / 2}] cells"
