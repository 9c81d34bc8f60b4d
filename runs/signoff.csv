name,figure,value
avs3_itx,bench_sec_latency_cycles,27
avs3_itx,bench_stall_cycles,1
avs3_itx,bench_tu4_cycles,14
avs3_itx,bench_tu64_cycles,5472
avs3_itx,cell_area_um2,9153.89
avs3_itx,core_area_um2,22373.6
avs3_itx,die_area_um2,23030.2
avs3_itx,excepted_endpoints,3026
avs3_itx,exceptions,17
avs3_itx,hold_slack_ns,0.007056
avs3_itx,max_delays_ns,9.941
avs3_itx,period_ns,0.941
avs3_itx,power_mw,40.1615
avs3_itx,setup_slack_ns,0.028956
avs3_itx,synth_cells,51476
avs3_itx,timed_endpoints,45718
avs3_itx,wire_length_um,298473
avs3_itx_1125,bench_sec_latency_cycles,27
avs3_itx_1125,bench_stall_cycles,1
avs3_itx_1125,bench_tu4_cycles,14
avs3_itx_1125,bench_tu64_cycles,5472
avs3_itx_1125,cell_area_um2,9260.14
avs3_itx_1125,core_area_um2,22373.6
avs3_itx_1125,die_area_um2,23030.2
avs3_itx_1125,excepted_endpoints,3036
avs3_itx_1125,exceptions,17
avs3_itx_1125,hold_slack_ns,0.008819
avs3_itx_1125,max_delays_ns,9.888
avs3_itx_1125,period_ns,0.888
avs3_itx_1125,power_mw,42.6029
avs3_itx_1125,setup_slack_ns,0.019302
avs3_itx_1125,synth_cells,52407
avs3_itx_1125,timed_endpoints,45730
avs3_itx_1125,wire_length_um,307126
avs3_itx_compact,bench_sec_latency_cycles,27
avs3_itx_compact,bench_stall_cycles,1
avs3_itx_compact,bench_tu4_cycles,14
avs3_itx_compact,bench_tu64_cycles,5472
avs3_itx_compact,cell_area_um2,9237.2
avs3_itx_compact,core_area_um2,18854.4
avs3_itx_compact,die_area_um2,19457.6
avs3_itx_compact,excepted_endpoints,3036
avs3_itx_compact,exceptions,17
avs3_itx_compact,hold_slack_ns,0.009417
avs3_itx_compact,max_delays_ns,9.941
avs3_itx_compact,period_ns,0.941
avs3_itx_compact,power_mw,40.3713
avs3_itx_compact,setup_slack_ns,0.019202
avs3_itx_compact,synth_cells,51406
avs3_itx_compact,timed_endpoints,45812
avs3_itx_compact,wire_length_um,300143
avs3_itx_compact_eco,bench_sec_latency_cycles,27
avs3_itx_compact_eco,bench_stall_cycles,1
avs3_itx_compact_eco,bench_tu4_cycles,14
avs3_itx_compact_eco,bench_tu64_cycles,5472
avs3_itx_compact_eco,cell_area_um2,9237.2
avs3_itx_compact_eco,core_area_um2,18854.4
avs3_itx_compact_eco,die_area_um2,19457.6
avs3_itx_compact_eco,excepted_endpoints,3038
avs3_itx_compact_eco,exceptions,17
avs3_itx_compact_eco,hold_slack_ns,0.009417
avs3_itx_compact_eco,max_delays_ns,9.941
avs3_itx_compact_eco,period_ns,0.941
avs3_itx_compact_eco,power_mw,40.3716
avs3_itx_compact_eco,setup_slack_ns,0.019202
avs3_itx_compact_eco,synth_cells,51523
avs3_itx_compact_eco,timed_endpoints,45814
avs3_itx_compact_eco,wire_length_um,300330
avs3_itx_eco,bench_sec_latency_cycles,27
avs3_itx_eco,bench_stall_cycles,1
avs3_itx_eco,bench_tu4_cycles,14
avs3_itx_eco,bench_tu64_cycles,5472
avs3_itx_eco,cell_area_um2,9155.53
avs3_itx_eco,core_area_um2,22373.6
avs3_itx_eco,die_area_um2,23030.2
avs3_itx_eco,excepted_endpoints,3036
avs3_itx_eco,exceptions,17
avs3_itx_eco,hold_slack_ns,0.007068
avs3_itx_eco,max_delays_ns,9.941
avs3_itx_eco,period_ns,0.941
avs3_itx_eco,power_mw,40.1641
avs3_itx_eco,setup_slack_ns,0.028956
avs3_itx_eco,synth_cells,51406
avs3_itx_eco,timed_endpoints,45730
avs3_itx_eco,wire_length_um,298594
avs3_itx_lp,bench_sec_latency_cycles,27
avs3_itx_lp,bench_stall_cycles,1
avs3_itx_lp,bench_tu4_cycles,14
avs3_itx_lp,bench_tu64_cycles,5472
avs3_itx_lp,cell_area_um2,9100.89
avs3_itx_lp,core_area_um2,22373.6
avs3_itx_lp,die_area_um2,23030.2
avs3_itx_lp,excepted_endpoints,3044
avs3_itx_lp,exceptions,17
avs3_itx_lp,hold_slack_ns,0.009381
avs3_itx_lp,max_delays_ns,9.941
avs3_itx_lp,period_ns,0.941
avs3_itx_lp,power_mw,40.2116
avs3_itx_lp,setup_slack_ns,0.013958
avs3_itx_lp,synth_cells,51660
avs3_itx_lp,timed_endpoints,45742
avs3_itx_lp,wire_length_um,296042
avs3_itx_sram8,bench_sec_latency_cycles,27
avs3_itx_sram8,bench_stall_cycles,1
avs3_itx_sram8,bench_tu4_cycles,14
avs3_itx_sram8,bench_tu64_cycles,5472
avs3_itx_sram8,cell_area_um2,9120.66
avs3_itx_sram8,core_area_um2,22373.6
avs3_itx_sram8,die_area_um2,23030.2
avs3_itx_sram8,excepted_endpoints,2548
avs3_itx_sram8,exceptions,17
avs3_itx_sram8,hold_slack_ns,0.009304
avs3_itx_sram8,max_delays_ns,9.941
avs3_itx_sram8,period_ns,0.941
avs3_itx_sram8,power_mw,35.7956
avs3_itx_sram8,setup_slack_ns,0.019602
avs3_itx_sram8,synth_cells,50684
avs3_itx_sram8,timed_endpoints,45288
avs3_itx_sram8,wire_length_um,315625
