# deliberate fault for the sign-off's fault check: one input of a spare gate is moved from its tie net to the data net of the nearest register
source [file join [file dirname [info script]] .. .. flow common.tcl]

set design_file $::env(DESIGN_FILE)
set_thread_count $threads
read_libraries
read_db $design_file
read_sdc $::env(SDC)
set block [ord::get_db_block]

set gate [$block findInst spare_0_nand2_0]
if {$gate eq "NULL"} {
  error "$design_file has no spare_0_nand2_0"
}
set input [$gate findITerm A]
set tie [$input getNet]
if {$tie eq "NULL" || [$tie getName] ne "spare_0_lo"} {
  error "spare_0_nand2_0/A is not on spare_0_lo"
}

# the nearest register outside the spares, whose data net has a driver of its own
set box [$gate getBBox]
set target ""
set target_distance ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set other [$inst getBBox]
  set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
  if {$target_distance eq "" || $distance < $target_distance} {
    set target $net
    set target_distance $distance
  }
}
if {$target eq ""} {
  error "$design_file has no register data net near spare_0_nand2_0"
}

# the gate and the tie net keep their dont_touch once the pin is moved
$gate setDoNotTouch 0
$tie setDoNotTouch 0
$input disconnect
$input connect $target
$gate setDoNotTouch 1
$tie setDoNotTouch 1
puts "moved spare_0_nand2_0/A from spare_0_lo to [$target getName]"

set root [file rootname $design_file]
write_db $design_file
write_def $root.def
write_verilog $root.v
