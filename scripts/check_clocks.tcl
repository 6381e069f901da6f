set balance_limit 30.0
set corners {slow SS fast FF}

set design_file $::env(DESIGN_FILE)

# the flow settings want a build folder, though this check writes nothing
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $design_file]
}
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "[file rootname $design_file].spef"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname [info script]] .. constraints srs_toa_func.sdc]}]
foreach file [list $design_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    puts "CLOCK BALANCE FAIL: cannot read $file"
    exit 1
  }
}

# design
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  if {[file extension $design_file] eq ".def"} {
    read_def $design_file
  } else {
    read_verilog $design_file
    link_design $design
  }
}
set block [ord::get_db_block]

# timing with the built tree
read_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

set problems {}

# the extracted view leaves out nets without loads (the unused carry outputs), so only
# drivers with a load count as missing, and a pin without a net may come back as NULL
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated} {
  lappend problems "$unannotated loaded nets have no parasitics in $spef_file"
}

# rising edges
set edges {}
with_output_to_variable clock_table {report_clock_properties}
foreach clock {clk aclk} {
  if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)\\s+\\S+" $clock_table -> rise]} {
    lappend problems "no waveform for $clock"
    set rise 0.0
  }
  dict set edges $clock $rise
}

# registers of each clock
# the macros are left out here and measured against their capture flops below
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}
set macros [lsort -dictionary $macros]

# a flop behind a clock gate whose enable is tied low, such as a spare, has no functional clock
proc held_shut {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set enable [[$iterm getInst] findITerm ENA]
    if {![$iterm isOutputSignal] || $enable eq "NULL" || [$enable getNet] eq "NULL"} {
      continue
    }
    foreach other [[$enable getNet] getITerms] {
      if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set clock_pins {}
set register_pins {}
set sram_clock_pins {}
set held 0
foreach clock {clk aclk} {
  dict set clock_pins $clock {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    regexp {^(.*)/[^/]+$} $name -> inst
    if {[held_shut $inst]} {
      incr held
    } elseif {$inst in $macros} {
      dict set sram_clock_pins $inst [list $name $clock]
    } else {
      dict set clock_pins $clock $name $inst
      dict set register_pins $inst $name
    }
  }
  set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
  if {$falling} {
    lappend problems "$falling registers capture on the falling edge of $clock"
  }
  if {![dict size [dict get $clock_pins $clock]]} {
    lappend problems "no registers on $clock"
  }
}

if {$held} {
  puts "$held flops behind clock gates with their enable tied low are left out"
}

# crossing registers
# scan_en is held low, so the scan pins (SI, SE) carry no data between the clocks
proc data_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SI SE}} {
      lappend pins $pin
    }
  }
  return $pins
}

proc partners {clock other} {
  global clock_pins register_pins
  set own [dict get $clock_pins $clock]
  set found {}
  foreach pin [get_fanin -to [data_pins $other] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $own $name]} {
      dict set found $name 1
    }
  }
  set outputs [all_registers -clock $other -edge_triggered -output_pins]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst pin_name]
        && $pin_name ni {SI SE} && [dict exists $register_pins $inst]
        && [dict exists $own [dict get $register_pins $inst]]} {
      dict set found [dict get $register_pins $inst] 1
    }
  }
  return [dict keys $found]
}

set crossing [dict create clk [partners clk aclk] aclk [partners aclk clk]]
foreach clock {clk aclk} {
  if {![llength [dict get $crossing $clock]]} {
    lappend problems "no $clock register exchanges data with the other clock"
  }
}

# sram capture flops
set capture {}
set launch {}
set data_inputs {}
foreach macro $macros {
  if {![dict exists $sram_clock_pins $macro]} {
    lappend problems "$macro has no clock pin on clk or aclk"
    continue
  }
  set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
  set flops {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst pin_name] && $pin_name ni {SI SE}
        && [dict exists $register_pins $inst]} {
      dict set flops [dict get $register_pins $inst] 1
    }
  }
  if {![dict size $flops]} {
    lappend problems "no capture flops found for $macro"
  }
  dict set capture $macro [dict keys $flops]

  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $macro/clk]
  dict set data_inputs $macro $inputs
  set flops {}
  foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[regexp {^(.*)/[^/]+$} $name -> inst] && [dict exists $register_pins $inst]} {
      dict set flops [dict get $register_pins $inst] 1
    }
  }
  if {![dict size $flops]} {
    lappend problems "no launch flops found for $macro"
  }
  dict set launch $macro [dict keys $flops]
}

proc worst_slack {check corner args} {
  set paths [find_timing_paths -path_delay $check -scenes $corner {*}$args]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}

# arrival midway between early and late, from the clock edge
proc insertion_delay {pin corner clock} {
  global edges problems
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    lappend problems "no rising $clock arrival at $pin at $corner"
    return ""
  }
  return [expr {($early + $late) / 2.0 - [dict get $edges $clock]}]
}

# late rising transition at a pin, in ps
proc rise_transition {pin corner} {
  global problems
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend problems "no rising transition at $pin at $corner"
    return ""
  }
  return $late
}

# max_transition of a pin in a Liberty file, in ps, from the pin's own group or else from the
# library default, with where it was found
proc liberty_limit {path pin} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  set scale 1000.0
  if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit] && $unit eq "ps"} {
    set scale 1.0
  }
  if {[regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text start]} {
    set depth 1
    set own ""
    set first [expr {[string first "\{" $text [lindex $start 1]] + 1}]
    for {set index $first} {$depth && $index < [string length $text]} {incr index} {
      set char [string index $text $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
      } elseif {$depth == 1} {
        append own $char
      }
    }
    if {[regexp {(^|[\s;])max_transition\s*:\s*([0-9.eE+-]+)} $own -> - value]} {
      return [list [expr {$value * $scale}] "max_transition of $pin"]
    }
  }
  if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
    return [list [expr {$value * $scale}] "default_max_transition, none on $pin"]
  }
  return {}
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set balance {}
set transitions {}
set leads {}
foreach {corner label} $corners {
  puts "\n$corner corner ($label), insertion delay in ps"

  # per clock
  set delays {}
  set means {clk 0.0 aclk 0.0}
  puts [format "%-6s %9s %8s %8s %8s %8s" clock registers min max mean skew]
  foreach clock {clk aclk} {
    set values {}
    foreach pin [dict keys [dict get $clock_pins $clock]] {
      set delay [insertion_delay $pin $corner $clock]
      if {$delay ne ""} {
        dict set delays $pin $delay
        lappend values $delay
      }
    }
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set means $clock [mean $values]
    puts [format "%-6s %9d %8.1f %8.1f %8.1f %8.1f" $clock [llength $values] $low $high [mean $values] [expr {$high - $low}]]
  }

  # aclk against clk
  puts "crossing registers, found by fan-in and fan-out query"
  foreach clock {clk aclk} {
    set values {}
    foreach pin [dict get $crossing $clock] {
      if {[dict exists $delays $pin]} {
        lappend values [dict get $delays $pin]
      }
    }
    dict set crossing_means $clock [mean $values]
    puts [format "  %-6s %5d registers, mean %8.1f" $clock [llength $values] [mean $values]]
  }
  set difference [expr {[dict get $crossing_means aclk] - [dict get $crossing_means clk]}]
  dict set balance $label $difference
  puts [format "  aclk - clk %+.1f at the crossing registers, %+.1f over all registers" \
    $difference [expr {[dict get $means aclk] - [dict get $means clk]}]]

  # sram clock pins
  # against the flops that capture the read data and those that launch address, data and
  # enables, with the worst slack of the read path and at the macro inputs
  set check [expr {$label eq "SS" ? "max" : "min"}]
  puts [format "%-48s %7s %8s %8s %8s %8s %8s" sram clock capture launch \
    "read $check" "input $check" "rise tr"]
  foreach macro $macros {
    if {![dict exists $sram_clock_pins $macro]} {
      continue
    }
    lassign [dict get $sram_clock_pins $macro] pin clock
    set arrival [insertion_delay $pin $corner $clock]
    if {$arrival eq ""} {
      continue
    }
    set means {}
    foreach group {capture launch} {
      set values {}
      foreach flop [dict get [set $group] $macro] {
        if {[dict exists $delays $flop]} {
          lappend values [dict get $delays $flop]
        }
      }
      lappend means [expr {[mean $values] - $arrival}]
    }
    set read [worst_slack $check $corner -from [get_pins $pin]]
    set input [worst_slack $check $corner -to [get_pins [dict get $data_inputs $macro]]]
    set transition [rise_transition $pin $corner]
    if {$transition ne ""} {
      dict set transitions $label $macro $transition
    }
    dict set leads $label $macro [lindex $means 1]
    puts [format "%-48s %7.1f %+8.1f %+8.1f %8s %8s %8s" $macro $arrival {*}$means \
      [expr {$read eq "none" ? $read : [format %.1f $read]}] [expr {$input eq "none" ? $input : [format %.1f $input]}] \
      [expr {$transition eq "" ? "none" : [format %.1f $transition]}]]
  }
  puts "(capture and launch: mean flop insertion delay less the macro's, so a positive figure means the macro leads)"
  puts "(rise tr: late rising transition at the macro's clock pin)"
}

# sram clock pin transition at SS
# The limit is reported and not judged here, because the sign-off's electrical check covers it.
puts ""
if {[dict exists $transitions SS]} {
  set worst_macro ""
  dict for {macro transition} [dict get $transitions SS] {
    if {$worst_macro eq "" || $transition > [dict get $transitions SS $worst_macro]} {
      set worst_macro $macro
    }
  }
  set macro_liberty [lsearch -inline [corner_libraries SS] */$macro_master.lib]
  set limit [liberty_limit $macro_liberty clk]
  if {[llength $limit]} {
    set limit_text [format "limit %.0f ps in the macro view, its %s" {*}$limit]
  } else {
    set limit_text "no max_transition for clk found in [file tail $macro_liberty]"
  }
  puts [format "sram clock pins: worst rise transition %.1f ps at SS, %s (%s)" \
    [dict get $transitions SS $worst_macro] $worst_macro $limit_text]
} else {
  lappend problems "no sram clock pin transition at SS"
}

# sram lead at FF
# SRAM_LEAD_MIN bounds the lead of every macro clock pin over the flops that launch into its
# inputs, since hold at those inputs binds at the fast corner. SRAM_LEAD_MAX bounds it from
# above, since any more lead only takes setup from the macro inputs.
set lead_min [expr {[info exists ::env(SRAM_LEAD_MIN)] ? $::env(SRAM_LEAD_MIN) : ""}]
set lead_max [expr {[info exists ::env(SRAM_LEAD_MAX)] ? $::env(SRAM_LEAD_MAX) : ""}]
set lead_failures {}
if {![dict exists $leads FF]} {
  lappend problems "no sram lead at FF"
} else {
  set least [tcl::mathfunc::min {*}[dict values [dict get $leads FF]]]
  set most [tcl::mathfunc::max {*}[dict values [dict get $leads FF]]]
  puts [format "sram lead at FF: %.1f to %.1f ps%s" $least $most \
    [expr {$lead_min eq "" ? ", not bounded" : [format ", least allowed %.1f ps" $lead_min]}][expr {$lead_max eq "" ? "" : [format ", most %.1f ps" $lead_max]}]]
  if {$lead_min ne ""} {
    dict for {macro lead} [dict get $leads FF] {
      if {$lead < $lead_min} {
        lappend lead_failures [format "%s leads by %.1f ps" $macro $lead]
      }
    }
  }
  if {$lead_max ne ""} {
    dict for {macro lead} [dict get $leads FF] {
      if {$lead > $lead_max} {
        lappend lead_failures [format "%s leads by %.1f ps, over %.1f ps" $macro $lead $lead_max]
      }
    }
  }
}

# verdict
set summary [join [lmap {label difference} $balance {format "%+.1f ps at %s" $difference $label}] ", "]
if {[llength $problems]} {
  foreach problem [lsort -unique $problems] {
    puts "not measured: $problem"
  }
  puts "CLOCK BALANCE FAIL: [llength [lsort -unique $problems]] measurements missing"
  exit 1
}
if {[llength $lead_failures]} {
  puts "CLOCK BALANCE FAIL: sram lead out of bounds at FF: [join $lead_failures {, }]"
  exit 1
}
set worst [tcl::mathfunc::max {*}[lmap difference [dict values $balance] {expr {abs($difference)}}]]
if {$worst > $balance_limit} {
  puts [format "CLOCK BALANCE FAIL: aclk - clk %s, limit %.0f ps" $summary $balance_limit]
  exit 1
}
puts [format "CLOCK BALANCE PASS: aclk - clk %s, limit %.0f ps" $summary $balance_limit]
exit 0
