source [file join [file dirname [info script]] views_common.tcl]

set corners {SS TT FF}
set reports $views/reports
file mkdir $reports

# a wrapper with the block's own ports, from the head of its netlist
set file [open $views/$design.v]
set head {}
while {[gets $file line] >= 0 && [string trim $line] ne ""} {
  lappend head $line
}
close $file
if {![regexp "^module $design \\((.*)\\);" [join $head " "] -> port_list]} {
  error "no module header for $design in $views/$design.v"
}
set ports [lmap port [split $port_list ,] {string trim $port}]
set wrapper [list "module ${design}_check ([join $ports {, }]);"]
lappend wrapper {*}[lrange $head [expr {[lsearch -regexp $head {\);\s*$}] + 1}] end]
lappend wrapper " $design u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);" endmodule
set file [open $views/${design}_check.v w]
puts $file [join $wrapper \n]
close $file

# models read back, one corner and mode each
# A func model keeps the corner alone in its name, and each model is a scene of its own.
set modes [expr {[info exists ::env(MODEL_MODES)] ? $::env(MODEL_MODES) : "func"}]
proc scene {mode corner} {
  return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    lappend scenes [scene $mode $corner]
  }
}
define_corners {*}$scenes
foreach scene $scenes {
  read_liberty -corner $scene $views/${design}_$scene.lib
}
read_verilog $views/${design}_check.v
link_design ${design}_check
file delete $views/${design}_check.v
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name aclk -period 2000 [get_ports aclk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk [all_outputs]

# clock-to-output of every output at each corner
set arrivals {}
foreach mode $modes {
  foreach corner $corners {
    foreach check {max min} {
      foreach path [find_timing_paths -path_delay $check -to [all_outputs] -scenes [scene $mode $corner] \
          -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property $path startpoint_clock] eq ""} {
          continue
        }
        dict set arrivals $mode [get_full_name [get_property $path endpoint]] $corner $check \
          [get_property $path arrival]
      }
    }
  }
}

# each output is fastest in the fast model and slowest in the slow one
set lines [list "$design timing models read back: clock-to-output from the clock at the block's pin" ""]
lappend lines [format "%-6s %-6s %-5s %8s %10s %10s" mode corner check outputs "least ps" "most ps"]
set failures {}
set ratios {}
foreach mode $modes {
  if {![dict exists $arrivals $mode]} {
    lappend failures "no output has a clock-to-output arc in the $mode models"
    continue
  }
  set by_port [dict get $arrivals $mode]
  foreach corner $corners {
    foreach check {max min} {
      set values {}
      dict for {port by_corner} $by_port {
        if {![dict exists $by_corner $corner $check]} {
          lappend failures "$port has no $check arrival at $corner in the $mode model"
          continue
        }
        lappend values [dict get $by_corner $corner $check]
      }
      set values [lsort -real $values]
      lappend lines [format "%-6s %-6s %-5s %8d %10.2f %10.2f" $mode $corner $check [llength $values] \
        [lindex $values 0] [lindex $values end]]
    }
  }
  set highest 0.0
  dict for {port by_corner} $by_port {
    foreach check {max min} {
      if {![dict exists $by_corner SS $check] || ![dict exists $by_corner TT $check] \
          || ![dict exists $by_corner FF $check]} {
        continue
      }
      set slow [dict get $by_corner SS $check]
      set typical [dict get $by_corner TT $check]
      set fast [dict get $by_corner FF $check]
      if {!($fast < $typical && $typical < $slow)} {
        lappend failures [format "%s %s %s: FF %.2f, TT %.2f, SS %.2f ps" $mode $port $check $fast $typical $slow]
      }
      set highest [expr {max($highest, $fast / $slow)}]
    }
  }
  lappend ratios [format "highest ratio of fast to slow clock-to-output, %s: %.3f" $mode $highest]
}
lappend lines "" {*}$ratios

# minimum period of each clock pin, from the text of each model
foreach mode $modes {
  set periods {}
  foreach corner $corners {
    set file [open $views/${design}_[scene $mode $corner].lib]
    set pin ""
    set wanted 0
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
        set pin $name
      } elseif {[regexp {timing_type : minimum_period;} $line]} {
        set wanted 1
      } elseif {$wanted && [regexp {values\("([0-9.eE+-]+)"\)} $line -> value]} {
        dict set periods $pin $corner $value
        set wanted 0
      }
    }
    close $file
  }
  if {![dict size $periods]} {
    lappend failures "no clock pin has a minimum period in the $mode models"
  }
  dict for {pin by_corner} $periods {
    if {[dict size $by_corner] != [llength $corners]} {
      lappend failures "$pin has a minimum period at [dict keys $by_corner] only in the $mode models"
      continue
    }
    lassign [lmap corner {FF TT SS} {dict get $by_corner $corner}] fast typical slow
    lappend lines [format "minimum period of %s, %s: FF %.2f, TT %.2f, SS %.2f ps" $pin $mode $fast $typical $slow]
    if {!($fast < $typical && $typical < $slow)} {
      lappend failures "minimum period of $pin in the $mode models is not least at FF and most at SS"
    }
  }
}
foreach failure $failures {
  lappend lines "MODELS FAIL: $failure"
}
if {![llength $failures]} {
  lappend lines "MODELS PASS: every clock-to-output and minimum period is least at FF and most at SS ([join $modes {, }])"
}
set file [open $reports/models.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
