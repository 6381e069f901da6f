source [file join [file dirname [info script]] common.tcl]

open_stage 4_cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# global route
# an overflow stops the stage here, since detailed routing only starts from a clean global route
global_route -congestion_report_file $build/reports/5_route_congestion.rpt

# repair against the routed estimate
estimate_parasitics -global_routing
global_route -start_incremental
repair_nets
repair_timing -setup -repair_tns 100
repair_hold 10
repair_output_hold 10 -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_route_congestion_repair.rpt

# fill and decap
# every row is filled before detailed routing, because decap cells placed among finished
# wires can break spacing to them
filler_placement [concat $decap_masters $fill_masters]
global_connect
check_placement

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

estimate_parasitics -global_routing
report_stage 5_route

save_stage 5_route
