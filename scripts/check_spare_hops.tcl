set corners {slow SS fast FF}

proc fail {message} {
  puts "SPARE HOPS FAIL: $message"
  exit 1
}

foreach name {DESIGN_FILE SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design_file $::env(DESIGN_FILE)
set sdc_file $::env(SDC)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "[file rootname $design_file].spef"}]
foreach file [list $design_file $sdc_file $spef_file] {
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
if {[file extension $design_file] ne ".odb"} {
  fail "$design_file is not a database"
}
read_libraries
read_db $design_file
set block [ord::get_db_block]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef_file} message]} {
  fail "cannot read $spef_file: $message"
}

# hops
# every scan input of a spare flop, and every scan input that a spare flop's output reaches
# through buffers
source [file join [file dirname [info script]] spare_scan.tcl]

set endpoints {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} {
    continue
  }
  incr flops
  dict set endpoints "[$inst getName]/SI" into
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    fail "[$inst getName] has no output net"
  }
  foreach pin [lmap iterm [spare_scan_loads $output] {string cat "[[$iterm getInst] getName]/SI"}] {
    if {![dict exists $endpoints $pin]} {
      dict set endpoints $pin from
    }
  }
}
if {!$flops} {
  fail "no spare flop in $design_file"
}

# slack of each hop at both corners
set misses {}
puts [format "%-6s %-5s %-5s %6s %12s  %s" corner check hops timed "worst (ps)" endpoint]
foreach {corner label} $corners {
  foreach {check kind} {max setup min hold} {
    foreach side {into from} {
      set count 0
      set timed 0
      set worst ""
      set worst_pin ""
      dict for {pin hop} $endpoints {
        if {$hop ne $side} {
          continue
        }
        incr count
        set paths [find_timing_paths -path_delay $check -scenes $corner -to [get_pins $pin]]
        if {![llength $paths]} {
          lappend misses "$pin is not timed for $kind at $label"
          continue
        }
        incr timed
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < 0} {
          lappend misses [format "%s misses %s at %s by %.1f ps" $pin $kind $label [expr {-$slack}]]
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_pin $pin
        }
      }
      puts [format "%-6s %-5s %-5s %6d %12s  %s" $label $kind $side $timed \
        [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $worst_pin]
      if {$timed != $count} {
        lappend misses "[expr {$count - $timed}] of $count hops $side spare flops untimed for $kind at $label"
      }
    }
  }
}

foreach miss [lrange [lsort -unique $misses] 0 19] {
  puts "MISS $miss"
}
if {[llength $misses]} {
  puts "SPARE HOPS FAIL: [llength [lsort -unique $misses]] misses"
  exit 1
}
puts "SPARE HOPS PASS: [dict size $endpoints] scan inputs into and from $flops spare flops timed and met at SS and FF"
exit 0
