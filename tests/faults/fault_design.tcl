# shared by the fault scripts: each opens the database named by DESIGN_FILE with the constraints named
# by SDC, damages it, and writes it back in place with its DEF and netlist, so it must be given a copy
source [file join [file dirname [info script]] .. .. flow common.tcl]

set design_file $::env(DESIGN_FILE)
set_thread_count $threads
read_libraries
read_db $design_file
read_sdc $::env(SDC)
set block [ord::get_db_block]

proc write_fault_design {} {
  global design_file
  set root [file rootname $design_file]
  write_db $design_file
  write_def $root.def
  write_verilog $root.v
}

# the register outside the spares nearest to a box whose data input is on a signal net that may be
# edited; its instance, or "" if there is none
proc nearest_register {box} {
  global block
  set target ""
  set target_distance ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set other [$inst getBBox]
    set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
    if {$target_distance eq "" || $distance < $target_distance} {
      set target $inst
      set target_distance $distance
    }
  }
  return $target
}
