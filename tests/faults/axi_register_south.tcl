# deliberate fault for the sign-off's fault check: one AXI address register is moved 40 um south, out of reach of every aclk spare cluster
source [file join [file dirname [info script]] fault_design.tcl]
set dbu [$block getDbUnitsPerMicron]
set shift 40.0
set reach 20.0

proc pin_clock {pin} {
  return [join [lmap clock [get_property [get_pins $pin] clocks] {get_full_name $clock}]]
}

# aclk clusters by the centres of their cells
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend members $index $inst
  }
}
set centres {}
dict for {index insts} $members {
  set gate [$block findInst spare_${index}_icg]
  if {$gate eq "NULL" || [pin_clock [$gate getName]/CLK] ne "aclk"} {
    continue
  }
  set xs [lmap inst $insts {[$inst getBBox] xCenter}]
  set ys [lmap inst $insts {[$inst getBBox] yCenter}]
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}
if {![llength $centres]} {
  error "$design_file has no aclk spare cluster"
}

# the address register that lands farthest from the aclk clusters, still inside the core
set core [$block getCoreArea]
set moved ""
set moved_distance ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {![regexp {^u_axil_regs\.(read|write)_addr} $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [pin_clock $name/CLK] ne "aclk"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - round($shift * $dbu) < [$core yMin]} {
    continue
  }
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu - $shift}]
  set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
    expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
  }]]
  if {$moved_distance eq "" || $nearest > $moved_distance} {
    set moved $inst
    set moved_distance $nearest
  }
}
if {$moved eq "" || $moved_distance <= $reach} {
  error "no AXI address register lands beyond $reach um of the aclk clusters $shift um south"
}

lassign [$moved getLocation] x y
$moved setLocation $x [expr {$y - round($shift * $dbu)}]
puts [format "moved %s from %.3f to %.3f um, %.2f um from the nearest aclk cluster" [$moved getName] \
  [expr {double($y) / $dbu}] [expr {double($y) / $dbu - $shift}] $moved_distance]

write_fault_design
