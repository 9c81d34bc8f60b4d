name,figure,value
avs3_itx,bench_sec_latency_cycles,27
avs3_itx,bench_stall_cycles,1
avs3_itx,bench_tu4_cycles,14
avs3_itx,bench_tu64_cycles,5472
avs3_itx,cell_area_um2,9483.2
avs3_itx,core_area_um2,22373.6
avs3_itx,die_area_um2,23030.2
avs3_itx,excepted_endpoints,3092
avs3_itx,exceptions,17
avs3_itx,hold_slack_ns,0.011346
avs3_itx,max_delays_ns,9.941
avs3_itx,period_ns,0.941
avs3_itx,power_mw,41.3676
avs3_itx,setup_slack_ns,0.030702
avs3_itx,synth_cells,52945
avs3_itx,timed_endpoints,46428
avs3_itx,wire_length_um,316138
avs3_itx_1125,bench_sec_latency_cycles,27
avs3_itx_1125,bench_stall_cycles,1
avs3_itx_1125,bench_tu4_cycles,14
avs3_itx_1125,bench_tu64_cycles,5472
avs3_itx_1125,cell_area_um2,9550.5
avs3_itx_1125,core_area_um2,22373.6
avs3_itx_1125,die_area_um2,23030.2
avs3_itx_1125,excepted_endpoints,3102
avs3_itx_1125,exceptions,17
avs3_itx_1125,hold_slack_ns,0.010459
avs3_itx_1125,max_delays_ns,9.888
avs3_itx_1125,period_ns,0.888
avs3_itx_1125,power_mw,43.5573
avs3_itx_1125,setup_slack_ns,0.018526
avs3_itx_1125,synth_cells,53579
avs3_itx_1125,timed_endpoints,46440
avs3_itx_1125,wire_length_um,320544
avs3_itx_compact,bench_sec_latency_cycles,27
avs3_itx_compact,bench_stall_cycles,1
avs3_itx_compact,bench_tu4_cycles,14
avs3_itx_compact,bench_tu64_cycles,5472
avs3_itx_compact,cell_area_um2,9553.08
avs3_itx_compact,core_area_um2,18854.4
avs3_itx_compact,die_area_um2,19457.6
avs3_itx_compact,excepted_endpoints,3102
avs3_itx_compact,exceptions,17
avs3_itx_compact,hold_slack_ns,0.010358
avs3_itx_compact,max_delays_ns,9.941
avs3_itx_compact,period_ns,0.941
avs3_itx_compact,power_mw,41.6186
avs3_itx_compact,setup_slack_ns,0.021819
avs3_itx_compact,synth_cells,52937
avs3_itx_compact,timed_endpoints,46522
avs3_itx_compact,wire_length_um,306101
avs3_itx_compact_eco,bench_sec_latency_cycles,27
avs3_itx_compact_eco,bench_stall_cycles,1
avs3_itx_compact_eco,bench_tu4_cycles,14
avs3_itx_compact_eco,bench_tu64_cycles,5472
avs3_itx_compact_eco,cell_area_um2,9591.19
avs3_itx_compact_eco,core_area_um2,18854.4
avs3_itx_compact_eco,die_area_um2,19457.6
avs3_itx_compact_eco,excepted_endpoints,3104
avs3_itx_compact_eco,exceptions,17
avs3_itx_compact_eco,hold_slack_ns,0.011132
avs3_itx_compact_eco,max_delays_ns,9.941
avs3_itx_compact_eco,period_ns,0.941
avs3_itx_compact_eco,power_mw,41.5713
avs3_itx_compact_eco,setup_slack_ns,0.018005
avs3_itx_compact_eco,synth_cells,53017
avs3_itx_compact_eco,timed_endpoints,46532
avs3_itx_compact_eco,wire_length_um,315118
avs3_itx_eco,bench_sec_latency_cycles,27
avs3_itx_eco,bench_stall_cycles,1
avs3_itx_eco,bench_tu4_cycles,14
avs3_itx_eco,bench_tu64_cycles,5472
avs3_itx_eco,cell_area_um2,9474.62
avs3_itx_eco,core_area_um2,22373.6
avs3_itx_eco,die_area_um2,23030.2
avs3_itx_eco,excepted_endpoints,3102
avs3_itx_eco,exceptions,17
avs3_itx_eco,hold_slack_ns,0.010067
avs3_itx_eco,max_delays_ns,9.941
avs3_itx_eco,period_ns,0.941
avs3_itx_eco,power_mw,41.4932
avs3_itx_eco,setup_slack_ns,0.022398
avs3_itx_eco,synth_cells,52937
avs3_itx_eco,timed_endpoints,46440
avs3_itx_eco,wire_length_um,313915
avs3_itx_lp,bench_sec_latency_cycles,27
avs3_itx_lp,bench_stall_cycles,1
avs3_itx_lp,bench_tu4_cycles,14
avs3_itx_lp,bench_tu64_cycles,5472
avs3_itx_lp,cell_area_um2,9444.24
avs3_itx_lp,core_area_um2,22373.6
avs3_itx_lp,die_area_um2,23030.2
avs3_itx_lp,excepted_endpoints,3110
avs3_itx_lp,exceptions,17
avs3_itx_lp,hold_slack_ns,0.010177
avs3_itx_lp,max_delays_ns,9.941
avs3_itx_lp,period_ns,0.941
avs3_itx_lp,power_mw,40.2675
avs3_itx_lp,setup_slack_ns,0.013151
avs3_itx_lp,synth_cells,53018
avs3_itx_lp,timed_endpoints,46452
avs3_itx_lp,wire_length_um,313206
avs3_itx_sram8,bench_sec_latency_cycles,27
avs3_itx_sram8,bench_stall_cycles,1
avs3_itx_sram8,bench_tu4_cycles,14
avs3_itx_sram8,bench_tu64_cycles,5472
avs3_itx_sram8,cell_area_um2,9365.91
avs3_itx_sram8,core_area_um2,22373.6
avs3_itx_sram8,die_area_um2,23030.2
avs3_itx_sram8,excepted_endpoints,2614
avs3_itx_sram8,exceptions,17
avs3_itx_sram8,hold_slack_ns,0.011448
avs3_itx_sram8,max_delays_ns,9.941
avs3_itx_sram8,period_ns,0.941
avs3_itx_sram8,power_mw,37.0923
avs3_itx_sram8,setup_slack_ns,0.035222
avs3_itx_sram8,synth_cells,52391
avs3_itx_sram8,timed_endpoints,45992
avs3_itx_sram8,wire_length_um,328761
