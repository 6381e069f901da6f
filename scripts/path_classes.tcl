proc fail {message} {
  puts "PATH CLASSES FAIL: $message"
  exit 1
}

foreach name {DESIGN_FILE SDC PATH_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design_file $::env(DESIGN_FILE)
set sdc_file $::env(SDC)
set report_file $::env(PATH_REPORT)
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $report_file]
}
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

# settings
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 100}]
if {![string is digit -strict $path_count] || $path_count < 1} {
  fail "PATH_COUNT is '$path_count', not a positive count"
}

set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
} else {
  set parasitics [expr {$spef_file ne "" ? "spef" : "placement"}]
}
if {$parasitics ni {placement global_routing spef}} {
  fail "PARASITICS is '$parasitics', not placement, global_routing or spef"
}
if {($parasitics eq "spef") != ($spef_file ne "")} {
  fail "PARASITICS=spef and SPEF must be given together"
}

# The clock tree is taken as built from stage 4 (4_cts) on. A file whose name carries no stage
# number needs CLOCK_TREE=0 or 1, so that it is never timed with the wrong clocks.
if {[info exists ::env(CLOCK_TREE)]} {
  set clock_tree $::env(CLOCK_TREE)
  if {$clock_tree ni {0 1}} {
    fail "CLOCK_TREE is '$clock_tree', not 0 or 1"
  }
} elseif {[regexp {^([0-9]+)_} [file tail $design_file] -> stage]} {
  set clock_tree [expr {$stage >= 4}]
} else {
  fail "no stage number in [file tail $design_file], so CLOCK_TREE must be set"
}

foreach file [concat [list $design_file $sdc_file] [expr {$spef_file ne "" ? [list $spef_file] : {}}]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir [file dirname $report_file]

# design
switch -- [file extension $design_file] {
  .odb {
    read_db $design_file
  }
  .def {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $design_file
  }
  default {
    fail "$design_file is neither a database nor a DEF"
  }
}

# timing
read_libraries
set ::clock_tree_built $clock_tree
read_sdc $sdc_file
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
set_rc
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef_file
    }
  }
}

# class anchors
# The rules go by the register names of the netlist. Each group must be found, or a renamed
# register would send its paths to other without notice.
set anchors {
  macro     {}
  capture   {^u_buffer\.capture\[[0-9]+\]\$}
  stall     {^(u_buffer|u_cancel|u_detect|u_result|u_sequencer|g_lane\[[0-9]+\]\.u_lane)\.stall\$}
  broadcast {^u_cancel\.sample_[iq]\[[0-9]+\]\$}
  lane_from {^g_lane\[[0-9]+\]\.u_lane\.((in_[iq]|phasor_(re|im)|product_(ic|qd|id|qc)|round_[iq]|accumulator_[iq])\[[0-9]+\]|round_first)\$}
  lane_to   {^g_lane\[[0-9]+\]\.u_lane\.(product_(ic|qd|id|qc)|round_[iq]|accumulator_[iq]|dump)\[[0-9]+\]\$}
}
set anchor_counts [dict map {group pattern} $anchors {set pattern 0}]
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] eq $macro_master} {
    dict incr anchor_counts macro
    continue
  }
  dict for {group pattern} $anchors {
    if {$pattern ne "" && [regexp $pattern $name]} {
      dict incr anchor_counts $group
    }
  }
}
dict for {group count} $anchor_counts {
  if {!$count} {
    fail "no register of the $group group in the design"
  }
}

proc path_class {start_port start_name start_master end_port end_name end_master end_pin} {
  global anchors macro_master
  if {$start_port || $end_port} {
    return port
  }

  # A path into a scan input is a chain path, held off in function by scan_en, whatever
  # registers it joins.
  if {$end_pin eq "SI"} {
    return other
  }
  # The read capture register also counts, because its worst path starts at the read select
  # and hides the macro paths from a report of one path for each endpoint.
  if {$start_master eq $macro_master || [regexp [dict get $anchors capture] $end_name]} {
    return sram_read
  }
  if {$end_master eq $macro_master} {
    return sram_write
  }
  if {[regexp [dict get $anchors stall] $start_name] || [regexp [dict get $anchors stall] $end_name]} {
    return stall_enable
  }
  if {([regexp [dict get $anchors lane_from] $start_name] || [regexp [dict get $anchors broadcast] $start_name])
      && [regexp [dict get $anchors lane_to] $end_name]} {
    return lane_product
  }
  if {[string match u_cancel.* $start_name] || [string match u_cancel.* $end_name]} {
    return cancel
  }
  if {[string match u_detect.* $start_name] || [string match u_detect.* $end_name]} {
    return detect
  }
  return other
}

# worst paths
# Each path group gives its own worst paths, so the groups are merged and cut to the count.
set ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    fail "path to [get_full_name [get_property $path endpoint]] has slack '$slack'"
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![dict exists $ends $endpoint] || $slack < [lindex [dict get $ends $endpoint] 0]} {
    dict set ends $endpoint [list $slack $path]
  }
}
if {![dict size $ends]} {
  fail "no constrained setup path at the slow corner"
}
set ranked [lrange [lsort -real -index 0 [lsort -index 1 [lmap {endpoint entry} $ends {
  list [lindex $entry 0] $endpoint [lindex $entry 1]
}]]] 0 [expr {$path_count - 1}]]

# path figures
set classes {port sram_read sram_write stall_enable lane_product cancel detect other}
set rows {}
foreach entry $ranked {
  lassign $entry slack endpoint path
  set points [get_property $path points]
  if {[llength $points] < 2} {
    fail "path to $endpoint has [llength $points] points"
  }

  set ends_of_path {}
  set end_pin ""
  foreach side {startpoint endpoint} {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} {
      lappend ends_of_path 1 [get_full_name $pin] {}
      continue
    }
    set cell [get_cells -of_objects $pin]
    lappend ends_of_path 0 [get_full_name $cell] [get_property $cell ref_name]
    if {$side eq "endpoint"} {
      set end_pin [get_property $pin lib_pin_name]
    }
  }
  lassign $ends_of_path start_port start_cell start_master end_port end_cell end_master
  set class [path_class {*}$ends_of_path $end_pin]

  # the points begin at the launching pin, so the launch arc itself is not among the steps
  set largest 0.0
  set largest_kind none

  set depth {}
  set previous_cell ""
  set previous_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
    if {$cell ni [list "" $start_cell $end_cell]} {
      dict set depth $cell 1
    }
    if {$previous_arrival ne "" && $arrival - $previous_arrival > $largest} {
      set largest [expr {$arrival - $previous_arrival}]
      set largest_kind [expr {$cell ne "" && $cell eq $previous_cell ? "cell" : "net"}]
    }
    set previous_cell $cell
    set previous_arrival $arrival
  }

  lappend rows [list $slack $class [get_full_name [get_property $path startpoint]] $endpoint \
    [dict size $depth] $largest $largest_kind]
}

# class table
foreach class $classes {
  dict set slacks $class {}
}
foreach row $rows {
  dict lappend slacks [lindex $row 1] [lindex $row 0]
}
set lines {}
lappend lines "design $design_file, constraints $sdc_file, parasitics $parasitics,\
  [expr {$clock_tree ? "propagated" : "ideal"}] clocks"
lappend lines "worst [llength $rows] setup paths at the slow corner, one for each endpoint"
lappend lines ""
lappend lines [format "%-14s %6s %11s %11s" class paths "worst (ps)" "mean (ps)"]
foreach class $classes {
  set values [dict get $slacks $class]
  if {[llength $values]} {
    lappend lines [format "%-14s %6d %11.1f %11.1f" $class [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  } else {
    lappend lines [format "%-14s %6d %11s %11s" $class 0 - -]
  }
}
set table [join $lines \n]

# path lines
set start_width [tcl::mathfunc::max 10 {*}[lmap row $rows {string length [lindex $row 2]}]]
set end_width [tcl::mathfunc::max 8 {*}[lmap row $rows {string length [lindex $row 3]}]]
set row_format "%4s %10s  %-12s  %-${start_width}s  %-${end_width}s %6s %13s"
lappend lines "" [format $row_format rank "slack (ps)" class startpoint endpoint depth "largest (ps)"]
set rank 0
set others {}
foreach row $rows {
  lassign $row slack class start end depth largest kind
  incr rank
  lappend lines [format $row_format $rank [format %.1f $slack] $class $start $end $depth \
    "[format %.1f $largest] $kind"]
  if {$class eq "other"} {
    lappend others [format "other %4d %8.1f ps  %s -> %s" $rank $slack $start $end]
  }
}
set verdict [format "PATH CLASSES: %d paths, worst %.1f ps" [llength $rows] [lindex $rows 0 0]]
lappend lines "" $verdict

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel

puts $table
if {[llength $others]} {
  puts [join $others \n]
}
puts $verdict
exit 0
