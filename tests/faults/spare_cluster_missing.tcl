# deliberate fault for the sign-off's fault check: every cell of one east spare cluster with a cluster of its own clock on each side is removed, and the scan chain is joined round its flops
source [file join [file dirname [info script]] fault_design.tcl]
set dbu [$block getDbUnitsPerMicron]
set pitch 15.0

# clusters by the centres of their cells
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend members $index $inst
  }
}
set macro_east 0
foreach macro [macro_instances] {
  set macro_east [expr {max($macro_east, [[$macro getBBox] xMax])}]
}
set east_edge [expr {double($macro_east) / $dbu + $macro_halo}]

set clusters {}
dict for {index insts} $members {
  set xs [lmap inst $insts {[$inst getBBox] xCenter}]
  set ys [lmap inst $insts {[$inst getBBox] yCenter}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set gate [$block findInst spare_${index}_icg]
  if {$x < $east_edge || $gate eq "NULL"} {
    continue
  }
  set clock [get_full_name [get_property [get_pins [$gate getName]/CLK] clocks]]
  dict set clusters $index [list $x $y $clock]
}

# the first cluster with a neighbour of its own clock about one pitch away on all four sides,
# so that its registers stay covered and only the missing cluster is found
proc neighbour {index dx dy} {
  lassign [dict get $::clusters $index] x y clock
  set tolerance [expr {$::pitch / 3}]
  dict for {other place} $::clusters {
    lassign $place ox oy other_clock
    if {$other != $index && $other_clock eq $clock
        && abs($ox - $x - $dx * $::pitch) < $tolerance && abs($oy - $y - $dy * $::pitch) < $tolerance} {
      return $other
    }
  }
  return ""
}

set removed ""
foreach index [lsort -integer [dict keys $clusters]] {
  set around [lmap step {{1 0} {-1 0} {0 1} {0 -1}} {neighbour $index {*}$step}]
  if {"" ni $around} {
    set removed $index
    break
  }
}
if {$removed eq ""} {
  error "$design_file has no east spare cluster with a neighbour of its clock on every side"
}

# the loads of each flop's scan output move to its scan input, so the chain skips it
set flops [lmap inst [dict get $members $removed] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach flop $flops {
  set input [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "[$flop getName] is not on a scan chain"
  }
  [$flop findITerm SI] disconnect
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $flop} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
}

# cells and the cluster's own nets
set nets {}
foreach inst [dict get $members $removed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_${removed}_* [$net getName]]} {
      dict set nets [$net getName] $net
      $net setDoNotTouch 0
    }
  }
}
foreach inst [dict get $members $removed] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
dict for {name net} $nets {
  odb::dbNet_destroy $net
}
lassign [dict get $clusters $removed] x y clock
puts [format "removed spare cluster %d (%s) at %.2f %.2f um: %d cells, %d nets, the chain joined round %d flops" \
  $removed $clock $x $y [llength [dict get $members $removed]] [dict size $nets] [llength $flops]]

write_fault_design
