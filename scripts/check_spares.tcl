set spare_reach 20.0
set axi_clusters_min 8
set printed_misses 100
set printed_coverage_misses 20

proc fail {message} {
  puts "SPARE CHECK FAIL: $message"
  exit 1
}

foreach name {DESIGN_FILE SPARE_LIST SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design_file $::env(DESIGN_FILE)
set list_file $::env(SPARE_LIST)
foreach file [list $design_file $list_file $::env(SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# the flow settings want a build folder, though this check writes nothing
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $design_file]
}
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

# design
# dont_touch is kept in the database alone, not in a DEF
if {[file extension $design_file] ne ".odb"} {
  fail "$design_file is not a database"
}
read_libraries
if {[catch {read_db $design_file} message] || [ord::get_db_block] eq "NULL"} {
  fail "cannot read $design_file: $message"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "cannot read $::env(SDC): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set misses {}
proc miss {text} {
  lappend ::misses $text
}

# spare list
set gate_kinds {inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 nand3 nor3 and2 aoi22 oai22 ao22 xor2 buf hold}
set kinds [list {*}$gate_kinds tielo tiehi icg flop_0 flop_1]
set region_names {channel_nw channel_ne channel_sw channel_se band east}

set clusters {}
set members {}
set cells {}
set channel [open $list_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  set parsed 0
  switch -- [lindex $fields 0] {
    cluster {
      lassign $fields record index x y region domain
      if {[llength $fields] == 6 && [string is integer -strict $index] && ![dict exists $clusters $index]
          && [string is double -strict $x] && [string is double -strict $y]
          && $region in $region_names && $domain in {clk aclk}} {
        dict set clusters $index [dict create x $x y $y region $region domain $domain]
        dict set members $index {}
        set parsed 1
      }
    }
    cell {
      lassign $fields record name master x y orient index domain tie
      if {[llength $fields] == 9 && [dict exists $clusters $index] && ![dict exists $cells $name]
          && [string is double -strict $x] && [string is double -strict $y]} {
        dict set cells $name [dict create master $master x $x y $y orient $orient cluster $index \
          domain $domain tie $tie]
        dict lappend members $index $name
        set parsed 1
      }
    }
  }
  if {!$parsed} {
    close $channel
    fail "cannot read line $number of $list_file: $line"
  }
}
close $channel
if {![dict size $clusters]} {
  fail "$list_file lists no clusters"
}
dict for {name cell} $cells {
  if {[[ord::get_db] findMaster [dict get $cell master]] eq "NULL"} {
    fail "cell $name has master [dict get $cell master], which no library holds"
  }
}
puts "spare list: [dict size $clusters] clusters, [dict size $cells] cells in $list_file"

# cells of each cluster as listed
set kind_of {}
dict for {index cluster} $clusters {
  set domain [dict get $cluster domain]
  foreach name [dict get $members $index] {
    set cell [dict get $cells $name]
    if {![regexp "^spare_${index}_(.+)\$" $name -> kind] || $kind ni $kinds} {
      miss "cell $name of cluster $index is no spare of that cluster"
      continue
    }
    dict set kind_of $name $kind
    set tie [expr {$kind eq "tiehi" ? "spare_${index}_hi" : "spare_${index}_lo"}]
    if {[dict get $cell tie] ne $tie} {
      miss "cell $name is listed on [dict get $cell tie], not $tie"
    }
    if {[dict get $cell domain] ne $domain} {
      miss "cell $name is listed in domain [dict get $cell domain], its cluster in $domain"
    }
  }
  foreach kind $kinds {
    if {"spare_${index}_$kind" ni [dict get $members $index]} {
      miss "cluster $index lists no $kind"
    }
  }
}

# regions, drawn as the insertion draws them
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set macro_east 0
set macro_rows {}
foreach macro [macro_instances] {
  set box [$macro getBBox]
  set macro_east [expr {max($macro_east, [$box xMax])}]
  dict set macro_rows [$box yMin] [$box yMax]
}
if {[dict size $macro_rows] != 2} {
  fail "the macros stand in [dict size $macro_rows] rows, not 2"
}
lassign [lsort -integer [dict keys $macro_rows]] south_row north_row
set regions {}
foreach channel [pin_channels] {
  lassign $channel x0 y0 x1 y1
  set side [expr {$y0 == $north_row ? "n" : "s"}]
  set column [expr {($x0 + $x1) / 2 < ($macro_east + [$core xMin]) / 2 ? "w" : "e"}]
  dict set regions channel_$side$column [lmap value $channel {um $value}]
}
dict set regions band [lmap value [list [$core xMin] [expr {[dict get $macro_rows $south_row] + $halo}] \
  [expr {$macro_east + $halo}] [expr {$north_row - $halo}]] {um $value}]
dict set regions east [lmap value [list [expr {$macro_east + $halo}] [$core yMin] [$core xMax] [$core yMax]] {um $value}]
if {[lsort [dict keys $regions]] ne [lsort $region_names]} {
  fail "the floorplan gives the regions [dict keys $regions]"
}

# a place between the boxes belongs to the nearest region, the first of a tie
proc region_of {x y} {
  set best ""
  set best_distance ""
  dict for {name box} $::regions {
    lassign $box x0 y0 x1 y1
    set d [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  return $best
}

proc count_of {count noun} {
  return "$count $noun[expr {$count == 1 ? {} : {s}}]"
}

proc net_label {net} {
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc buffer_like {inst {pattern {^(BUF|HB)}}} {
  return [regexp $pattern [[$inst getMaster] getName]]
}

# the driver of a net behind any buffers, as {port NAME}, {pin INST/PIN} or {none}
proc source_of {net {pattern {^(BUF|HB)}}} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {![buffer_like $inst $pattern] || [$inst findITerm A] eq "NULL"} {
      return [list pin [pin_name $driver]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# the loads of a net behind any buffers, each as {scan INST}, {port NAME} of a scan output or
# {other PIN}; a scan load is the scan input of a flop or the data input of a lockup latch
proc loads_of {net {pattern {^(BUF|HB)}}} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      } elseif {[$bterm getIoType] ne "INPUT"} {
        lappend loads [list other [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        lappend loads [list scan $inst]
      } elseif {[buffer_like $inst $pattern]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads [list other [pin_name $iterm]]
      }
    }
  }
  return $loads
}

proc pin_clocks {pin} {
  return [lsort [lmap clock [get_property [get_pins $pin] clocks] {get_full_name $clock}]]
}

# a spare flop's clock gate is shut in functional operation, so its clock is read at the
# gate's clock input
proc flop_clock {inst} {
  set clocks [pin_clocks [$inst getName]/CLK]
  if {![llength $clocks] && [string match spare_* [$inst getName]]} {
    lassign [source_of [[$inst findITerm CLK] getNet]] kind pin
    if {$kind eq "pin" && [string match */GCLK $pin]} {
      set clocks [pin_clocks [file dirname $pin]/CLK]
    }
  }
  return [join $clocks]
}

# scan chains
# Each chain is followed from its scan input through buffers and inverters, as the chain
# check does, and every stop it passes is kept with its chain. That check reads no clock at a
# spare flop, so a change of clock next to one is looked for here.
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set previous ""
  set previous_clock ""
  while 1 {
    set stops [lmap load [loads_of $net {^(BUF|HB|INV)}] {
      expr {[lindex $load 0] eq "other" ? [continue] : $load}
    }]
    if {[llength $stops] != 1 || [lindex $stops 0 0] eq "port"} {
      break
    }
    set inst [lindex $stops 0 1]
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      break
    }
    dict set chained $name $chain
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set previous ""
      set previous_clock ""
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set clock [flop_clock $inst]
    if {$previous_clock ne "" && $clock ne $previous_clock
        && ([string match spare_* $name] || [string match spare_* $previous])} {
      miss "chain $chain changes from $previous_clock at $previous to [expr {$clock eq "" ? "no clock" : $clock}]\
        at $name without a lockup latch"
    }
    set previous $name
    set previous_clock $clock
    set net [[$inst findITerm QN] getNet]
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    continue
  }
  set source [source_of [$port getNet] {^(BUF|HB|INV)}]
  if {[lindex $source 0] eq "pin" && [string match spare_* [lindex $source 1]]} {
    miss "scan_out\[$chain\] is driven by spare flop [lindex [split [lindex $source 1] /] 0]"
  }
}

# cells in the design
set present {}
dict for {index cluster} $clusters {
  set found [lmap name [dict get $members $index] {
    expr {[$block findInst $name] eq "NULL" ? [continue] : $name}
  }]
  dict set present $index $found
  if {![llength $found]} {
    miss "cluster $index missing"
    continue
  }
  foreach name [dict get $members $index] {
    if {$name ni $found} {
      miss "cell $name missing"
    }
  }
}
set unlisted 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $cells [$inst getName]]} {
    miss "instance [$inst getName] is not in the spare list"
    incr unlisted
  }
}
set found_count [tcl::mathop::+ 0 {*}[lmap index [dict keys $present] {llength [dict get $present $index]}]]
puts "spare cells: $found_count of [dict size $cells] in the design, $unlisted spare instances not listed"

# place, status and connections of each cell
set tolerance [expr {max(0.5, 0.0005 * $dbu)}]
set spare_flops 0
dict for {index cluster} $clusters {
  set domain [dict get $cluster domain]
  set low spare_${index}_lo
  set gate spare_${index}_icg
  set cluster_members [dict get $members $index]
  foreach name [dict get $present $index] {
    if {![dict exists $kind_of $name]} {
      continue
    }
    set kind [dict get $kind_of $name]
    set cell [dict get $cells $name]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $cell master]} {
      miss "$name is a $master, listed as [dict get $cell master]"
    }
    lassign [$inst getLocation] x y
    if {abs($x - [dict get $cell x] * $dbu) > $tolerance || abs($y - [dict get $cell y] * $dbu) > $tolerance} {
      miss [format "%s is at %.3f %.3f um, listed at %.3f %.3f um" $name [um $x] [um $y] \
        [dict get $cell x] [dict get $cell y]]
    }
    if {[$inst getOrient] ne [dict get $cell orient]} {
      miss "$name is placed [$inst getOrient], listed [dict get $cell orient]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      miss "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {$kind in $gate_kinds || [string match tie* $kind]} {
      if {![$inst isDoNotTouch]} {
        miss "$name is not dont_touch"
      }
    }

    if {$kind in $gate_kinds} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [net_label [$iterm getNet]] ne $low} {
          miss "[pin_name $iterm] is on [net_label [$iterm getNet]], not $low"
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
          if {$loads} {
            miss "[pin_name $iterm] drives [count_of $loads load] on [[$iterm getNet] getName]"
          }
        }
      }
      continue
    }

    switch -glob -- $kind {
      tie* {
        set pin [expr {$kind eq "tielo" ? "L" : "H"}]
        set tie [dict get $cell tie]
        set net [$block findNet $tie]
        if {$net eq "NULL"} {
          miss "net $tie missing"
          continue
        }
        if {[net_label [[$inst findITerm $pin] getNet]] ne $tie} {
          miss "$name/$pin is on [net_label [[$inst findITerm $pin] getNet]], not $tie"
        }
        set drivers [lmap iterm [$net getITerms] {
          expr {[$iterm isOutputSignal] ? [pin_name $iterm] : [continue]}
        }]
        lappend drivers {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        if {$drivers ne [list $name/$pin]} {
          miss "$tie is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not $name/$pin alone"
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ($kind eq "tiehi" || [[$iterm getInst] getName] ni $cluster_members)} {
            miss "$tie drives [pin_name $iterm]"
          }
        }
      }
      icg {
        if {[net_label [[$inst findITerm ENA] getNet]] ne $low} {
          miss "$name/ENA is on [net_label [[$inst findITerm ENA] getNet]], not $low"
        }
        if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
          miss "$name/SE is not driven from scan_en"
        }
        set clocks [pin_clocks $name/CLK]
        if {$clocks ne [list $domain]} {
          miss "$name/CLK is on [expr {[llength $clocks] ? "clocks $clocks" : "no clock"}], listed $domain"
        }
      }
      flop_* {
        incr spare_flops
        if {[net_label [[$inst findITerm D] getNet]] ne $low} {
          miss "$name/D is on [net_label [[$inst findITerm D] getNet]], not $low"
        }
        if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
          miss "$name/SE is not driven from scan_en"
        }
        if {[source_of [[$inst findITerm CLK] getNet]] ne [list pin $gate/GCLK]} {
          miss "$name/CLK is not driven by $gate/GCLK"
        }
        if {![dict exists $chained $name]} {
          miss "$name is on no scan chain"
        }
        set loads [loads_of [[$inst findITerm QN] getNet]]
        set scan_loads [lmap load $loads {
          expr {[lindex $load 0] eq "scan" && [lindex $load 1] ne $inst ? [lindex $load 1] : [continue]}
        }]
        if {[llength $scan_loads] != 1 || [llength $loads] != 1} {
          miss "$name/QN reaches [count_of [llength $scan_loads] {scan input}] of other cells and\
            [count_of [expr {[llength $loads] - [llength $scan_loads]}] {other load}] through buffers"
        }
      }
    }
  }
}
puts "spare flops: $spare_flops, [llength [lmap name [dict keys $chained] {
  expr {[string match spare_* $name] ? $name : [continue]}
}]] of them on the scan chains"

# clusters by region
set cluster_lines {}
foreach region $region_names {
  set counts {clk 0 aclk 0}
  dict for {index cluster} $clusters {
    if {[dict get $cluster region] eq $region && [llength [dict get $present $index]]} {
      dict incr counts [dict get $cluster domain]
    }
  }
  lappend cluster_lines [format "%s %d clk, %d aclk" $region [dict get $counts clk] [dict get $counts aclk]]
}
puts "clusters by region: [join $cluster_lines {; }]"

# the listed centre of a whole cluster is the centre of its cells' outline
dict for {index cluster} $clusters {
  lassign [list [dict get $cluster x] [dict get $cluster y]] x y
  set region [region_of $x $y]
  if {$region ne [dict get $cluster region]} {
    miss [format "cluster %d at %.3f %.3f um lies in %s, listed in %s" $index $x $y $region \
      [dict get $cluster region]]
  }
  if {[llength [dict get $present $index]] != [llength [dict get $members $index]]} {
    continue
  }
  set boxes [lmap name [dict get $members $index] {[$block findInst $name] getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set cx [um [expr {($x0 + $x1) / 2.0}]]
  set cy [um [expr {($y0 + $y1) / 2.0}]]
  if {abs($cx - $x) > 0.002 || abs($cy - $y) > 0.002} {
    miss [format "cluster %d is listed at %.3f %.3f um, its cells are centred at %.3f %.3f um" \
      $index $x $y $cx $cy]
  }
}

# registers
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [pin_clocks $name/CLK]
  if {[llength $clocks] != 1} {
    miss "register $name has [expr {[llength $clocks] ? "clocks $clocks" : "no clock"}]"
    continue
  }
  set box [$inst getBBox]
  lappend registers [list $name $clocks [um [$box xCenter]] [um [$box yCenter]]]
}
if {![llength $registers]} {
  fail "no registers in $design_file"
}

# coverage
# each register is measured to every cluster that has cells left, to find the nearest one of
# its own clock and the clusters within reach of its unit
set centres {}
dict for {index cluster} $clusters {
  if {[llength [dict get $present $index]]} {
    lappend centres [list $index [dict get $cluster x] [dict get $cluster y] [dict get $cluster domain]]
  }
}
set worst {}
set near {}
set unit_registers {}
set coverage_misses {}
foreach register $registers {
  lassign $register name domain rx ry
  set unit [string map {\\ {}} [lindex [split $name .] 0]]
  dict incr unit_registers $unit
  set best ""
  set best_index ""
  foreach centre $centres {
    lassign $centre index cx cy cluster_domain
    set d [expr {abs($rx - $cx) + abs($ry - $cy)}]
    if {$d <= $spare_reach} {
      dict set near $unit $index $cluster_domain
    }
    if {$cluster_domain eq $domain && ($best eq "" || $d < $best)} {
      set best $d
      set best_index $index
    }
  }
  set key "[region_of $rx $ry] $domain"
  if {![dict exists $worst $key]} {
    dict set worst $key [list 0 -1 ""]
  }
  lassign [dict get $worst $key] count far far_name
  incr count
  if {$best eq ""} {
    set best Inf
  }
  if {$best > $far} {
    set far $best
    set far_name $name
  }
  dict set worst $key [list $count $far $far_name]
  if {$best_index eq ""} {
    lappend coverage_misses "register $name ($domain) has no $domain cluster"
  } elseif {$best > $spare_reach} {
    lappend coverage_misses [format "register %s (%s) is %.2f um from the nearest %s cluster (%d)" $name \
      $domain $best $domain $best_index]
  }
}

puts ""
puts [format "coverage within %.1f um of a cluster of the register's own clock, by region:" $spare_reach]
puts [format "  %-11s %-5s %9s %9s  %s" region clock registers "worst um" register]
foreach region $region_names {
  foreach domain {clk aclk} {
    if {[dict exists $worst "$region $domain"]} {
      lassign [dict get $worst "$region $domain"] count far far_name
      puts [format "  %-11s %-5s %9d %9.2f  %s" $region $domain $count $far $far_name]
    }
  }
}

puts ""
puts [format "clusters within %.1f um of a unit's registers:" $spare_reach]
puts [format "  %-16s %9s %5s %5s %5s" unit registers clk aclk all]
foreach unit [lsort -dictionary [dict keys $unit_registers]] {
  set counts {clk 0 aclk 0}
  if {[dict exists $near $unit]} {
    dict for {index domain} [dict get $near $unit] {
      dict incr counts $domain
    }
  }
  set all [expr {[dict get $counts clk] + [dict get $counts aclk]}]
  puts [format "  %-16s %9d %5d %5d %5d" $unit [dict get $unit_registers $unit] \
    [dict get $counts clk] [dict get $counts aclk] $all]
}
set axi_clusters [expr {[dict exists $near u_axil_regs] ? [dict size [dict get $near u_axil_regs]] : 0}]
if {![dict exists $unit_registers u_axil_regs]} {
  miss "no u_axil_regs registers"
} elseif {$axi_clusters < $axi_clusters_min} {
  miss "$axi_clusters clusters within $spare_reach um of u_axil_regs registers, at least $axi_clusters_min wanted"
}

# verdict
puts ""
foreach text [lrange $misses 0 [expr {$printed_misses - 1}]] {
  puts "MISS $text"
}
if {[llength $misses] > $printed_misses} {
  puts "and [expr {[llength $misses] - $printed_misses}] more misses"
}
foreach text [lrange $coverage_misses 0 [expr {$printed_coverage_misses - 1}]] {
  puts "MISS $text"
}
if {[llength $coverage_misses] > $printed_coverage_misses} {
  puts "and [expr {[llength $coverage_misses] - $printed_coverage_misses}] more registers beyond $spare_reach um"
}
set count [expr {[llength $misses] + [llength $coverage_misses]}]
if {$count} {
  puts "SPARE CHECK FAIL: $count misses"
  exit 1
}
puts [format "SPARE CHECK PASS: %d clusters, %d registers within %.1f um of their own clock's clusters, %d clusters near u_axil_regs" \
  [llength $centres] [llength $registers] $spare_reach $axi_clusters]
exit 0
