# deliberate fault for the sign-off's fault check: one input of a spare gate is moved from its tie net to the data net of the nearest register
source [file join [file dirname [info script]] fault_design.tcl]

set gate [$block findInst spare_0_nand2_0]
if {$gate eq "NULL"} {
  error "$design_file has no spare_0_nand2_0"
}
set input [$gate findITerm A]
set tie [$input getNet]
if {$tie eq "NULL" || [$tie getName] ne "spare_0_lo"} {
  error "spare_0_nand2_0/A is not on spare_0_lo"
}

# the data net of the nearest register outside the spares, which has a driver of its own
set register [nearest_register [$gate getBBox]]
if {$register eq ""} {
  error "$design_file has no register data net near spare_0_nand2_0"
}
set target [[$register findITerm D] getNet]

# the gate and the tie net keep their dont_touch once the pin is moved
$gate setDoNotTouch 0
$tie setDoNotTouch 0
$input disconnect
$input connect $target
$gate setDoNotTouch 1
$tie setDoNotTouch 1
puts "moved spare_0_nand2_0/A from spare_0_lo to [$target getName]"

write_fault_design
