source [file join [file dirname [info script]] views_common.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view $views/${design}_${mode}_$corner.sdc

# The parasitics are read ahead of the constraints, as in sign-off, so that the port budgets
# find their reference register from the routed clock arrivals.
open_layout $corner
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $view.raw

set file [open $view.raw]
set text [read $file]
close $file
file delete $view.raw
regsub -all {\\\n\s*} [string trimright $text] { } text
set lines [split $text \n]

# the writer's stamp gives way to the header below
if {[string match #* [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}

# source latency of each clock
set source_latency {}
foreach line $lines {
  if {![string match set_clock_latency* $line]} {
    continue
  }
  if {![regexp {^set_clock_latency -source( -early| -late)? (\S+) \[get_clocks \{([^\}]+)\}\]$} $line \
      -> edge value clock]} {
    error "unexpected clock latency: $line"
  }
  foreach side {early late} {
    if {$edge eq "" || $edge eq " -$side"} {
      dict set source_latency $clock $side $value
    }
  }
}

# port budgets as fixed delays
# Each budget counts from the arrival of its clock at a reference register, which only the
# layout gives. That arrival, less the source latency that the timer adds back, is folded into
# each delay, so the file holds delays from the clock edge at the pin and needs neither the
# layout nor the procedure that picked the register. As in sign-off, a -max delay takes the late
# arrival and a -min delay the early one, for outputs as for inputs.
set body {}
set references {}
set output_shift {}
foreach line $lines {
  if {[regexp {^source\s} $line]} {
    error "the resolved constraints still source a file: $line"
  }
  if {![string match *-reference_pin* $line]} {
    lappend body $line
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) (-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{([^\}]+)\}\])$} \
      $line -> command budget clock check add reference ports port]} {
    error "unexpected port delay: $line"
  }
  set late_source 0.0
  set early_source 0.0
  if {[dict exists $source_latency $clock late]} {
    set late_source [dict get $source_latency $clock late]
  }
  if {[dict exists $source_latency $clock early]} {
    set early_source [dict get $source_latency $clock early]
  }
  set pin [get_pins $reference]
  set late [expr {[get_property $pin arrival_max_rise] - $late_source}]
  set early [expr {[get_property $pin arrival_min_rise] - $early_source}]
  dict set references $clock [list $reference $late $early]
  set network [expr {$check eq "max" ? $late : $early}]
  if {$command eq "set_input_delay"} {
    set delay [expr {$budget + $network}]
  } else {
    set delay [expr {$budget - $network}]
    if {$check eq "max"} {
      dict set output_shift $port $network
    }
  }
  lappend body [format {%s %.4f -clock [get_clocks {%s}] -%s %s%s} $command $delay $clock $check $add $ports]
}

# reset bounds to outputs
# A bound that ignores clock latency takes an output delay as written, and the output delays
# now hold the clock arrival, so each reset bound is restated for the outputs that it reaches,
# less that arrival.
set lines $body
set body {}
foreach line $lines {
  lappend body $line
  if {![string match "set_max_delay *-ignore_clock_latency*" $line]} {
    continue
  }
  if {[regexp { -(to|through|rise_\w+|fall_\w+) } $line]
      || ![regexp {^set_max_delay -ignore_clock_latency -from (\[.+\]) (\S+)$} $line -> from bound]} {
    error "unexpected bound: $line"
  }
  set by_shift {}
  foreach path [find_timing_paths -path_delay max -from [subst $from] -to [all_outputs] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $path endpoint]]
    if {[dict exists $output_shift $port]} {
      dict lappend by_shift [dict get $output_shift $port] $port
    }
  }
  foreach shift [lsort -real [dict keys $by_shift]] {
    lappend body [format {set_max_delay %.4f -ignore_clock_latency -from %s -to [get_ports {%s}]} \
      [expr {$bound - $shift}] $from [join [lsort -dictionary [dict get $by_shift $shift]]]]
  }
}

set header [list "# $design $mode mode at $corner, written by make views from the finished layout"]
lappend header "# Port delays count from the clock edge at the block's pin. An input delay is its budget plus the"
lappend header "# arrival of its clock at the register nearest the mean arrival, and an output delay its budget"
lappend header "# less that arrival, the late one for -max and the early one for -min (source latency excluded):"
foreach clock [lsort [dict keys $references]] {
  lassign [dict get $references $clock] reference late early
  lappend header [format "#   %s at %s, late %.2f ps, early %.2f ps" $clock $reference $late $early]
}
set file [open $view w]
puts $file [join [concat $header $body] \n]
close $file
