source [file join [file dirname [info script]] views_common.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set constraints ${design}_${mode}_$corner.sdc
set reports $views/reports
file mkdir $reports

open_layout $corner
read_sdc $views/$constraints

# summary by path group and by kind of endpoint
set groups [concat [lmap clock [all_clocks] {get_full_name $clock}] {asynchronous {path delay} {gated clock}}]
set lines [list "$design $mode mode at $corner, final netlist with its parasitics, constraints $constraints" ""]
lappend lines [format "%-5s %-12s %9s %10s %12s  %s" check group endpoints "worst ps" "tns ps" "worst path"]
set kinds {}
foreach check {max min} {
  set counted 0
  foreach group $groups {
    set paths [find_timing_paths -path_delay $check -path_group [list $group] \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} {
      continue
    }
    incr counted [llength $paths]
    set worst ""
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set endpoint [get_property $path endpoint]
      set route "[get_full_name [get_property $path startpoint]] to [get_full_name $endpoint]"
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $route]
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
      if {$group eq "asynchronous"} {
        set kind [expr {$check eq "max" ? "recovery" : "removal"}]
      } elseif {$group eq "gated clock"} {
        set kind gating_$check
      } elseif {[get_property $endpoint is_port]} {
        set kind [expr {$check eq "max" ? "output_setup" : "output_hold"}]
      } else {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
      }
      if {![dict exists $kinds $kind] || $slack < [lindex [dict get $kinds $kind] 0]} {
        dict set kinds $kind [list $slack $route]
      }
    }
    lappend lines [format "%-5s %-12s %9d %10.2f %12.2f  %s" [expr {$check eq "max" ? "setup" : "hold"}] \
      $group [llength $paths] [lindex $worst 0] $total [lindex $worst 1]]
  }

  # an unknown group name selects every path, so the groups must add up to the whole
  set all [llength [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1]]
  if {$counted != $all} {
    error "$check paths: $counted in the groups of the summary, $all in all"
  }
}
lappend lines "" [format "%-13s %10s  %s" kind "worst ps" "worst path"]
foreach kind {setup output_setup recovery gating_max hold output_hold removal gating_min} {
  if {[dict exists $kinds $kind]} {
    lassign [dict get $kinds $kind] slack route
    lappend lines [format "%-13s %10.2f  %s" $kind $slack $route]
  }
}
set file [open $reports/${mode}_${corner}_summary.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# worst paths
set fields {slew capacitance fanout}
set paths $reports/${mode}_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 2 > $paths
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 2 >> $paths
report_checks -to [all_outputs] -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 2 >> $paths
report_checks -to [all_outputs] -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 2 >> $paths
