# Synthesis leaves the smallest inverter on a wide net wherever its own estimate meets the
# clock, and setup repair only works on endpoints that miss, so such inverters stay on the
# paths near the worst slack. size_weak_drivers sizes them on a timed design and returns the
# cells that it changed, which the caller legalizes.

proc worst_through {check corner pin} {
  set paths [find_timing_paths -path_delay $check -scenes $corner -through $pin]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

# an inverter is judged by the worst of the paths through it and through the driver of its
# input, whose other loads see the larger input pin
proc driver_slack {inst} {
  set slack [worst_through max slow [get_pins [$inst getName]/Y]]
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slack [expr {min($slack, [worst_through max slow $pin])}]
    }
  }
  return $slack
}

proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Sizing one inverter can move the worst path of an endpoint onto another, so the search is
# repeated, up to four times, until a pass sizes nothing.
proc size_weak_drivers {window least_fanout hold_margin {passes 4}} {
  set block [ord::get_db_block]
  set sized {}
  set tried {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }

    # candidates on the worst path of each endpoint in the window
    set candidates {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max [expr {$worst + $window}]] {
      set slack [get_property $path slack]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [dict exists $tried [$inst getName]]
            || ![regexp {^INVx1_ASAP7_75t_S?L$} [[$inst getMaster] getName]]
            || [fanout [[$inst findITerm Y] getNet]] < $least_fanout} {
          continue
        }
        set name [$inst getName]
        if {![dict exists $candidates $name] || $slack < [dict get $candidates $name]} {
          dict set candidates $name $slack
        }
      }
    }

    # each inverter takes the size of its own flavour that gains it most and keeps hold
    set count 0
    foreach {name slack} [lsort -stride 2 -index 1 -real $candidates] {
      dict set tried $name 1
      set inst [$block findInst $name]
      set original [[$inst getMaster] getName]
      regexp {_ASAP7_75t_(S?L)$} $original -> vt
      set best $original
      set original_slack [driver_slack $inst]
      set best_slack $original_slack
      set hold_floor [expr {min($hold_margin, [worst_through min fast [get_pins $name/Y]])}]
      foreach size {2 3 4} {
        replace_cell $name INVx${size}_ASAP7_75t_$vt
        set trial [driver_slack $inst]
        if {$trial > $best_slack + 1 && [worst_through min fast [get_pins $name/Y]] >= $hold_floor} {
          set best INVx${size}_ASAP7_75t_$vt
          set best_slack $trial
        }
      }
      replace_cell $name $best
      if {$best ne $original} {
        lappend sized $inst
        incr count
      }
      puts [format "driver %s: fanout %d, %s to %s, slack %.1f to %.1f ps" $name \
        [fanout [[$inst findITerm Y] getNet]] $original $best $original_slack $best_slack]
    }
    puts [format "drivers, pass %d: %d inverters of fanout %d or more within %.0f ps of the worst slack %.1f ps, %d sized" \
      $pass [dict size $candidates] $least_fanout $window $worst $count]
    if {!$count} {
      break
    }
  }
  return $sized
}
