source [file join [file dirname [info script]] common.tcl]

# FINAL_INPUT names the stage that is finished
open_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_eco"}] 1
global_connect
check_placement

# the database and DEF are written before extraction, which drops the router's patches
save_stage 6_final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# each corner reads the parasitics by name, because a single read left the fast
# corner's hold several ps off in OpenROAD
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_stage 6_final
report_clock_skew -scenes slow > $build/reports/6_final_skew.rpt

# supply
foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -corner slow
}
