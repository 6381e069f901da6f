# Unconstrained endpoints of a final database with spare cells, in one mode of the sign-off.
#
# The sign-off's timer takes every spare clock gate as shut in both modes, so the scan inputs that
# spare flops feed are untimed there. This check holds the spare gates shut in the same way, lists
# the unconstrained endpoints of the mode with the layout tool's timer and fails unless that list
# is exactly the scan inputs of functional registers that a spare flop's output reaches through
# buffers, derived from the database as the spare check derives it, and the scan inputs of the
# spare flops themselves, which this timer lists as well. SPARE_FED, when set, is the number of
# functional scan inputs that must be found. Any other unconstrained endpoint, and any line of the
# timer's report that is not understood, fails the check.
#
# Inputs: DESIGN_FILE (a database), SDC (the constraints of the mode), MODE (its name, for the
# report), SPARE_FED (optional).

proc fail {message} {
  puts "UNCONSTRAINED FAIL: $message"
  exit 1
}

foreach name {DESIGN_FILE SDC MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design_file $::env(DESIGN_FILE)
set sdc_file $::env(SDC)
set mode $::env(MODE)
foreach file [list $design_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[file extension $design_file] ne ".odb"} {
  fail "$design_file is not a database"
}
set expected_count ""
if {[info exists ::env(SPARE_FED)] && $::env(SPARE_FED) ne ""} {
  set expected_count $::env(SPARE_FED)
  if {![string is integer -strict $expected_count]} {
    fail "SPARE_FED is not a number: $expected_count"
  }
}

# the flow settings want a build folder; the timer's report is written there
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $design_file]
}
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

read_libraries
read_db $design_file
set block [ord::get_db_block]
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# the spare clock gates, held shut
set gates 0
foreach inst [$block getInsts] {
  if {![string match spare_*_icg [$inst getName]]} {
    continue
  }
  if {[$inst findITerm GCLK] eq "NULL"} {
    fail "[$inst getName] has no GCLK pin"
  }
  set_case_analysis 0 [get_pins "[$inst getName]/GCLK"]
  incr gates
}
if {!$gates} {
  fail "no spare clock gate in $design_file"
}

# the database escapes the brackets of bus names, which the timer's report does not
proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# the scan inputs outside the spares that a spare flop's output reaches through buffers, and the
# scan inputs of the spare flops
source [file join [file dirname [info script]] spare_scan.tcl]

set spare_fed {}
set spare_inputs {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} {
    continue
  }
  incr flops
  dict set spare_inputs "[sta_name $inst]/SI" 1
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    fail "[$inst getName] has no output net"
  }
  foreach pin [lmap iterm [spare_scan_loads $output] {string cat "[sta_name [$iterm getInst]]/SI"}] {
    if {![string match spare_* $pin]} {
      dict set spare_fed $pin 1
    }
  }
}
if {!$flops} {
  fail "no spare flop in $design_file"
}

# the timer's list of unconstrained endpoints: a count line, then one endpoint a line
set report [file join $::env(BUILD) unconstrained_$mode.rpt]
file delete $report
check_setup -unconstrained_endpoints -verbose > $report
if {![file readable $report]} {
  fail "the timer wrote no report to $report"
}
set stream [open $report]
set lines [split [string trimright [read $stream]] "\n"]
close $stream
set reported ""
set listed {}
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    if {$reported ne ""} {
      fail "two count lines in $report"
    }
    set reported $count
  } elseif {$reported ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {![llength [get_pins -quiet $name]] && ![llength [get_ports -quiet $name]]} {
      fail "$report names $name, which is neither a pin nor a port"
    }
    lappend listed $name
  } else {
    fail "cannot parse this line of $report: $line"
  }
}
if {$reported eq ""} {
  set reported 0
}
if {[llength $listed] != $reported} {
  fail "$report counts $reported unconstrained endpoints but lists [llength $listed]"
}

# comparison
set misses {}
set functional 0
foreach name $listed {
  if {[dict exists $spare_fed $name]} {
    incr functional
  } elseif {![dict exists $spare_inputs $name]} {
    lappend misses "$name is unconstrained in $mode and is not a scan input that a spare flop feeds"
  }
}
foreach {set label} [list $spare_fed "a scan input that a spare flop feeds" $spare_inputs "the scan input of a spare flop"] {
  dict for {name unused} $set {
    if {[lsearch -exact $listed $name] < 0} {
      lappend misses "$name, $label, is constrained in $mode with the spare gates shut"
    }
  }
}
if {$expected_count ne "" && [dict size $spare_fed] != $expected_count} {
  lappend misses "spare flops feed [dict size $spare_fed] scan inputs of functional registers, not $expected_count"
}
foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  fail "[llength $misses] misses in $mode, with $reported endpoints unconstrained"
}
puts "UNCONSTRAINED PASS: $reported endpoints unconstrained in $mode with the $gates spare gates shut:\
  the $functional scan inputs of functional registers that spare flops feed and the scan inputs of\
  the $flops spare flops"
