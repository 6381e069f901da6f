# core clock
# clk_period (ps) is the one figure of this file that a speed grade sets, in a file that then
# sources this one. Every figure below that follows from a period is derived from it.
if {![info exists clk_period]} {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi clock
# aclk is divided from clk outside the block, so both start at 0 and are timed together. Its edges may sit
# up to 40 ps either side of the clk edge at the pins, which is modelled as source latency with no credit.
create_clock -name aclk -period [expr {2 * $clk_period}] [get_ports aclk]
set_clock_latency -source -early -40 [get_clocks aclk]
set_clock_latency -source -late 40 [get_clocks aclk]
set_clock_uncertainty -setup 30 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan_en is held low in functional operation, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival aclk]

# sample input, west
set_input_delay {*}$core_edge -max 450 [get_ports -filter "direction == input" smp_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" smp_*]
set_output_delay {*}$core_edge -max 450 [get_ports -filter "direction == output" smp_*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" smp_*]

# results, east
set_input_delay {*}$core_edge -max 400 [get_ports -filter "direction == input" res_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" res_*]
set_output_delay {*}$core_edge -max 400 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" res_*]

# axi4-lite and irq, north
set_input_delay {*}$axi_edge -max 1000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_edge -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_edge -max 1000 [get_ports -filter "direction == output" {s_axi_* irq}]
set_output_delay {*}$axi_edge -min 0 [get_ports -filter "direction == output" {s_axi_* irq}]

# scan chains, south
# The chain ends are ordinary functional flops in this mode. They get 500 ps each way, the least that
# the sign-off configuration allows for a port without a budget of the limits: half the period at
# 1.0 GHz, and 55% of it at 1.1 GHz. It does not follow the period.
set_input_delay {*}$core_edge -max 500 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 500 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# resets
# Time through the clear pins of the reset synchronizers, which is where each reset is asserted.
set ::sta_preset_clear_arcs_enabled 1

# rst_n is asynchronous and released through its synchronizer. Its assertion has to reach the smp_ready
# and res_valid gates within one clk cycle, so no transfer completes at the next edge. The testbench
# fails any ready or valid output of the core domain that is high while rst_n is low.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous pin has no hold or removal relation to a clock, and reset_sync takes its release
# through two flops.
set_false_path -hold -from [get_ports rst_n]

# aresetn is the same for the AXI domain, bounded by one aclk cycle to the ready and valid gates of the
# slave. The testbench fails any AXI ready or valid output or irq that is high while aresetn is low.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports aresetn]
# An asynchronous pin has no hold or removal relation to a clock, and reset_sync takes its release
# through two flops.
set_false_path -hold -from [get_ports aresetn]
