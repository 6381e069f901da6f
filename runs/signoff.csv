name,figure,value
srs_toa,bench_group_cycles,116490
srs_toa,bench_group_latency,59068
srs_toa,bench_queued_latency,59054
srs_toa,bench_stall_directed_long_added_cycles,6319
srs_toa,bench_stall_directed_long_stalled_cycles,6319
srs_toa,bench_stall_directed_short_added_cycles,4215
srs_toa,bench_stall_directed_short_stalled_cycles,4215
srs_toa,bench_stall_long_added_cycles,56
srs_toa,bench_stall_long_stalled_cycles,56
srs_toa,bench_stall_short_added_cycles,218
srs_toa,bench_stall_short_stalled_cycles,218
srs_toa,bench_ue_cycles,6550
srs_toa,cell_area_um2,8365.61
srs_toa,core_area_um2,23138.5
srs_toa,die_area_um2,24776.1
srs_toa,excepted_endpoints,508
srs_toa,exceptions,10
srs_toa,hold_slack_ns,0.007125
srs_toa,max_delays_ns,13
srs_toa,period_ns,1
srs_toa,power_mw,55.546
srs_toa,setup_slack_ns,0.03996
srs_toa,synth_cells,54480
srs_toa,timed_endpoints,33162
srs_toa,wire_length_um,306253
srs_toa_bus_error,bench_group_cycles,116490
srs_toa_bus_error,bench_group_latency,59068
srs_toa_bus_error,bench_queued_latency,59054
srs_toa_bus_error,bench_stall_directed_long_added_cycles,6319
srs_toa_bus_error,bench_stall_directed_long_stalled_cycles,6319
srs_toa_bus_error,bench_stall_directed_short_added_cycles,4215
srs_toa_bus_error,bench_stall_directed_short_stalled_cycles,4215
srs_toa_bus_error,bench_stall_long_added_cycles,56
srs_toa_bus_error,bench_stall_long_stalled_cycles,56
srs_toa_bus_error,bench_stall_short_added_cycles,218
srs_toa_bus_error,bench_stall_short_stalled_cycles,218
srs_toa_bus_error,bench_ue_cycles,6550
srs_toa_bus_error,cell_area_um2,8367.68
srs_toa_bus_error,core_area_um2,23138.5
srs_toa_bus_error,die_area_um2,24776.1
srs_toa_bus_error,excepted_endpoints,516
srs_toa_bus_error,exceptions,10
srs_toa_bus_error,hold_slack_ns,0.00699
srs_toa_bus_error,max_delays_ns,13
srs_toa_bus_error,period_ns,1
srs_toa_bus_error,power_mw,55.5461
srs_toa_bus_error,setup_slack_ns,0.03996
srs_toa_bus_error,synth_cells,54385
srs_toa_bus_error,timed_endpoints,33166
srs_toa_bus_error,wire_length_um,306495
srs_toa_recovery,bench_group_cycles,116490
srs_toa_recovery,bench_group_latency,59068
srs_toa_recovery,bench_queued_latency,59054
srs_toa_recovery,bench_stall_directed_long_added_cycles,6319
srs_toa_recovery,bench_stall_directed_long_stalled_cycles,6319
srs_toa_recovery,bench_stall_directed_short_added_cycles,4215
srs_toa_recovery,bench_stall_directed_short_stalled_cycles,4215
srs_toa_recovery,bench_stall_long_added_cycles,56
srs_toa_recovery,bench_stall_long_stalled_cycles,56
srs_toa_recovery,bench_stall_short_added_cycles,218
srs_toa_recovery,bench_stall_short_stalled_cycles,218
srs_toa_recovery,bench_ue_cycles,6550
srs_toa_recovery,cell_area_um2,8159.29
srs_toa_recovery,core_area_um2,23138.5
srs_toa_recovery,die_area_um2,24776.1
srs_toa_recovery,excepted_endpoints,516
srs_toa_recovery,exceptions,10
srs_toa_recovery,hold_slack_ns,0.006909
srs_toa_recovery,max_delays_ns,13
srs_toa_recovery,period_ns,1
srs_toa_recovery,power_mw,55.4331
srs_toa_recovery,setup_slack_ns,0.028893
srs_toa_recovery,synth_cells,54529
srs_toa_recovery,timed_endpoints,33166
srs_toa_recovery,wire_length_um,315532
srs_toa_spares,bench_group_cycles,116490
srs_toa_spares,bench_group_latency,59068
srs_toa_spares,bench_queued_latency,59054
srs_toa_spares,bench_stall_directed_long_added_cycles,6319
srs_toa_spares,bench_stall_directed_long_stalled_cycles,6319
srs_toa_spares,bench_stall_directed_short_added_cycles,4215
srs_toa_spares,bench_stall_directed_short_stalled_cycles,4215
srs_toa_spares,bench_stall_long_added_cycles,56
srs_toa_spares,bench_stall_long_stalled_cycles,56
srs_toa_spares,bench_stall_short_added_cycles,218
srs_toa_spares,bench_stall_short_stalled_cycles,218
srs_toa_spares,bench_ue_cycles,6550
srs_toa_spares,cell_area_um2,8377.97
srs_toa_spares,core_area_um2,23138.5
srs_toa_spares,die_area_um2,24776.1
srs_toa_spares,excepted_endpoints,516
srs_toa_spares,exceptions,10
srs_toa_spares,hold_slack_ns,0.00649
srs_toa_spares,max_delays_ns,12.724
srs_toa_spares,period_ns,0.908
srs_toa_spares,power_mw,37.7484
srs_toa_spares,setup_slack_ns,0.02932
srs_toa_spares,synth_cells,54391
srs_toa_spares,timed_endpoints,33156
srs_toa_spares,wire_length_um,324643
srs_toa_speed_grade,bench_group_cycles,116490
srs_toa_speed_grade,bench_group_latency,59068
srs_toa_speed_grade,bench_queued_latency,59054
srs_toa_speed_grade,bench_stall_directed_long_added_cycles,6319
srs_toa_speed_grade,bench_stall_directed_long_stalled_cycles,6319
srs_toa_speed_grade,bench_stall_directed_short_added_cycles,4215
srs_toa_speed_grade,bench_stall_directed_short_stalled_cycles,4215
srs_toa_speed_grade,bench_stall_long_added_cycles,56
srs_toa_speed_grade,bench_stall_long_stalled_cycles,56
srs_toa_speed_grade,bench_stall_short_added_cycles,218
srs_toa_speed_grade,bench_stall_short_stalled_cycles,218
srs_toa_speed_grade,bench_ue_cycles,6550
srs_toa_speed_grade,cell_area_um2,8174.31
srs_toa_speed_grade,core_area_um2,23138.5
srs_toa_speed_grade,die_area_um2,24776.1
srs_toa_speed_grade,excepted_endpoints,516
srs_toa_speed_grade,exceptions,10
srs_toa_speed_grade,hold_slack_ns,0.007834
srs_toa_speed_grade,max_delays_ns,12.724
srs_toa_speed_grade,period_ns,0.908
srs_toa_speed_grade,power_mw,37.2843
srs_toa_speed_grade,setup_slack_ns,0.031189
srs_toa_speed_grade,synth_cells,54391
srs_toa_speed_grade,timed_endpoints,33182
srs_toa_speed_grade,wire_length_um,313055
srs_toa_sram_gating,bench_group_cycles,116490
srs_toa_sram_gating,bench_group_latency,59068
srs_toa_sram_gating,bench_queued_latency,59054
srs_toa_sram_gating,bench_stall_directed_long_added_cycles,6319
srs_toa_sram_gating,bench_stall_directed_long_stalled_cycles,6319
srs_toa_sram_gating,bench_stall_directed_short_added_cycles,4215
srs_toa_sram_gating,bench_stall_directed_short_stalled_cycles,4215
srs_toa_sram_gating,bench_stall_long_added_cycles,56
srs_toa_sram_gating,bench_stall_long_stalled_cycles,56
srs_toa_sram_gating,bench_stall_short_added_cycles,218
srs_toa_sram_gating,bench_stall_short_stalled_cycles,218
srs_toa_sram_gating,bench_ue_cycles,6550
srs_toa_sram_gating,cell_area_um2,8053.99
srs_toa_sram_gating,core_area_um2,23138.5
srs_toa_sram_gating,die_area_um2,24776.1
srs_toa_sram_gating,excepted_endpoints,516
srs_toa_sram_gating,exceptions,10
srs_toa_sram_gating,hold_slack_ns,0.006234
srs_toa_sram_gating,max_delays_ns,13
srs_toa_sram_gating,period_ns,1
srs_toa_sram_gating,power_mw,35.4144
srs_toa_sram_gating,setup_slack_ns,0.029152
srs_toa_sram_gating,synth_cells,53410
srs_toa_sram_gating,timed_endpoints,33182
srs_toa_sram_gating,wire_length_um,312376
