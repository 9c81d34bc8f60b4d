name,figure,value
avs3_itx,bench_sec_latency_cycles,27
avs3_itx,bench_stall_cycles,1
avs3_itx,bench_tu4_cycles,14
avs3_itx,bench_tu64_cycles,5472
avs3_itx,cell_area_um2,9512.47
avs3_itx,core_area_um2,22373.6
avs3_itx,die_area_um2,23030.2
avs3_itx,excepted_endpoints,3062
avs3_itx,exceptions,17
avs3_itx,hold_slack_ns,0.011301
avs3_itx,max_delays_ns,9.941
avs3_itx,period_ns,0.941
avs3_itx,power_mw,41.253
avs3_itx,setup_slack_ns,0.024601
avs3_itx,synth_cells,53012
avs3_itx,timed_endpoints,46098
avs3_itx,wire_length_um,319135
avs3_itx_1125,bench_sec_latency_cycles,27
avs3_itx_1125,bench_stall_cycles,1
avs3_itx_1125,bench_tu4_cycles,14
avs3_itx_1125,bench_tu64_cycles,5472
avs3_itx_1125,cell_area_um2,9534.4
avs3_itx_1125,core_area_um2,22373.6
avs3_itx_1125,die_area_um2,23030.2
avs3_itx_1125,excepted_endpoints,3072
avs3_itx_1125,exceptions,17
avs3_itx_1125,hold_slack_ns,0.011235
avs3_itx_1125,max_delays_ns,9.888
avs3_itx_1125,period_ns,0.888
avs3_itx_1125,power_mw,43.3162
avs3_itx_1125,setup_slack_ns,0.018449
avs3_itx_1125,synth_cells,54503
avs3_itx_1125,timed_endpoints,46110
avs3_itx_1125,wire_length_um,317082
avs3_itx_compact,bench_sec_latency_cycles,27
avs3_itx_compact,bench_stall_cycles,1
avs3_itx_compact,bench_tu4_cycles,14
avs3_itx_compact,bench_tu64_cycles,5472
avs3_itx_compact,cell_area_um2,9521.8
avs3_itx_compact,core_area_um2,18854.4
avs3_itx_compact,die_area_um2,19457.6
avs3_itx_compact,excepted_endpoints,3072
avs3_itx_compact,exceptions,17
avs3_itx_compact,hold_slack_ns,0.010655
avs3_itx_compact,max_delays_ns,9.941
avs3_itx_compact,period_ns,0.941
avs3_itx_compact,power_mw,41.1901
avs3_itx_compact,setup_slack_ns,0.027743
avs3_itx_compact,synth_cells,52589
avs3_itx_compact,timed_endpoints,46192
avs3_itx_compact,wire_length_um,305008
avs3_itx_compact_eco,bench_sec_latency_cycles,27
avs3_itx_compact_eco,bench_stall_cycles,1
avs3_itx_compact_eco,bench_tu4_cycles,14
avs3_itx_compact_eco,bench_tu64_cycles,5472
avs3_itx_compact_eco,cell_area_um2,9513.44
avs3_itx_compact_eco,core_area_um2,18854.4
avs3_itx_compact_eco,die_area_um2,19457.6
avs3_itx_compact_eco,excepted_endpoints,3074
avs3_itx_compact_eco,exceptions,17
avs3_itx_compact_eco,hold_slack_ns,0.010398
avs3_itx_compact_eco,max_delays_ns,9.941
avs3_itx_compact_eco,period_ns,0.941
avs3_itx_compact_eco,power_mw,41.3423
avs3_itx_compact_eco,setup_slack_ns,0.028836
avs3_itx_compact_eco,synth_cells,52614
avs3_itx_compact_eco,timed_endpoints,46196
avs3_itx_compact_eco,wire_length_um,309641
avs3_itx_eco,bench_sec_latency_cycles,27
avs3_itx_eco,bench_stall_cycles,1
avs3_itx_eco,bench_tu4_cycles,14
avs3_itx_eco,bench_tu64_cycles,5472
avs3_itx_eco,cell_area_um2,9436.83
avs3_itx_eco,core_area_um2,22373.6
avs3_itx_eco,die_area_um2,23030.2
avs3_itx_eco,excepted_endpoints,3072
avs3_itx_eco,exceptions,17
avs3_itx_eco,hold_slack_ns,0.010874
avs3_itx_eco,max_delays_ns,9.941
avs3_itx_eco,period_ns,0.941
avs3_itx_eco,power_mw,41.2031
avs3_itx_eco,setup_slack_ns,0.020086
avs3_itx_eco,synth_cells,52589
avs3_itx_eco,timed_endpoints,46110
avs3_itx_eco,wire_length_um,310397
avs3_itx_lp,bench_sec_latency_cycles,27
avs3_itx_lp,bench_stall_cycles,1
avs3_itx_lp,bench_tu4_cycles,14
avs3_itx_lp,bench_tu64_cycles,5472
avs3_itx_lp,cell_area_um2,9342.14
avs3_itx_lp,core_area_um2,22373.6
avs3_itx_lp,die_area_um2,23030.2
avs3_itx_lp,excepted_endpoints,3080
avs3_itx_lp,exceptions,17
avs3_itx_lp,hold_slack_ns,0.011378
avs3_itx_lp,max_delays_ns,9.941
avs3_itx_lp,period_ns,0.941
avs3_itx_lp,power_mw,41.116
avs3_itx_lp,setup_slack_ns,0.013903
avs3_itx_lp,synth_cells,52753
avs3_itx_lp,timed_endpoints,46122
avs3_itx_lp,wire_length_um,308485
avs3_itx_sram8,bench_sec_latency_cycles,27
avs3_itx_sram8,bench_stall_cycles,1
avs3_itx_sram8,bench_tu4_cycles,14
avs3_itx_sram8,bench_tu64_cycles,5472
avs3_itx_sram8,cell_area_um2,9260.49
avs3_itx_sram8,core_area_um2,22373.6
avs3_itx_sram8,die_area_um2,23030.2
avs3_itx_sram8,excepted_endpoints,2584
avs3_itx_sram8,exceptions,17
avs3_itx_sram8,hold_slack_ns,0.010965
avs3_itx_sram8,max_delays_ns,9.941
avs3_itx_sram8,period_ns,0.941
avs3_itx_sram8,power_mw,36.6068
avs3_itx_sram8,setup_slack_ns,0.021136
avs3_itx_sram8,synth_cells,51857
avs3_itx_sram8,timed_endpoints,45662
avs3_itx_sram8,wire_length_um,323631
