# deliberate fault for the sign-off's fault check: the data input of the functional register nearest to
# spare_0_flop_0 is moved onto that spare flop's output, as a wrong metal fix would leave it, so the
# register input is untimed in both modes while the spare clock gates are shut
source [file join [file dirname [info script]] fault_design.tcl]

set spare [$block findInst spare_0_flop_0]
if {$spare eq "NULL"} {
  error "$design_file has no spare_0_flop_0"
}
set output [[$spare findITerm QN] getNet]
if {$output eq "NULL"} {
  error "spare_0_flop_0 has no output net"
}

# the nearest register outside the spares whose data input is on a net with a driver of its own
set target [nearest_register [$spare getBBox]]
if {$target eq ""} {
  error "$design_file has no register near spare_0_flop_0"
}

set input [$target findITerm D]
set was [[$input getNet] getName]
set keep [$output isDoNotTouch]
$output setDoNotTouch 0
$input disconnect
$input connect $output
$output setDoNotTouch $keep
puts "moved [$target getName]/D from $was to [$output getName]"

write_fault_design
