name,figure,value
chenab_itx,bench_array_cycles_16x16,256
chenab_itx,bench_array_stall_cycles,0
chenab_itx,bench_lanes,8
chenab_itx,cell_area_um2,6360.54
chenab_itx,core_area_um2,16010.9
chenab_itx,die_area_um2,16577.9
chenab_itx,excepted_endpoints,836
chenab_itx,exceptions,6
chenab_itx,hold_slack_ns,0.008466
chenab_itx,lane_cycles_16x16,2048
chenab_itx,max_delays_ns,13.443
chenab_itx,period_ns,0.943
chenab_itx,power_mw,50.804
chenab_itx,setup_slack_ns,0.023421
chenab_itx,synth_cells,40980
chenab_itx,timed_endpoints,27441
chenab_itx,wire_length_um,287141
chenab_itx-eco1,bench_array_cycles_16x16,256
chenab_itx-eco1,bench_array_stall_cycles,0
chenab_itx-eco1,bench_lanes,8
chenab_itx-eco1,cell_area_um2,6394.34
chenab_itx-eco1,core_area_um2,16010.9
chenab_itx-eco1,die_area_um2,16577.9
chenab_itx-eco1,excepted_endpoints,940
chenab_itx-eco1,exceptions,6
chenab_itx-eco1,hold_slack_ns,0.008517
chenab_itx-eco1,lane_cycles_16x16,2048
chenab_itx-eco1,max_delays_ns,13.443
chenab_itx-eco1,period_ns,0.943
chenab_itx-eco1,power_mw,50.8355
chenab_itx-eco1,setup_slack_ns,0.023582
chenab_itx-eco1,synth_cells,40977
chenab_itx-eco1,timed_endpoints,27573
chenab_itx-eco1,wire_length_um,290752
chenab_itx_g12,bench_array_cycles_16x16,256
chenab_itx_g12,bench_array_stall_cycles,0
chenab_itx_g12,bench_lanes,8
chenab_itx_g12,cell_area_um2,6168.83
chenab_itx_g12,cell_power_mw,18.2547
chenab_itx_g12,core_area_um2,16010.9
chenab_itx_g12,die_area_um2,16577.9
chenab_itx_g12,excepted_endpoints,944
chenab_itx_g12,exceptions,6
chenab_itx_g12,hold_slack_ns,0.013466
chenab_itx_g12,lane_cycles_16x16,2048
chenab_itx_g12,max_delays_ns,13.333
chenab_itx_g12,period_ns,0.833
chenab_itx_g12,power_mw,51.4839
chenab_itx_g12,setup_slack_ns,0.025692
chenab_itx_g12,synth_cells,36865
chenab_itx_g12,timed_endpoints,27899
chenab_itx_g12,wire_length_um,291286
chenab_itx_g12-drill,bench_array_cycles_16x16,256
chenab_itx_g12-drill,bench_array_stall_cycles,0
chenab_itx_g12-drill,bench_lanes,8
chenab_itx_g12-drill,cell_area_um2,6517.13
chenab_itx_g12-drill,core_area_um2,16010.9
chenab_itx_g12-drill,die_area_um2,16577.9
chenab_itx_g12-drill,excepted_endpoints,940
chenab_itx_g12-drill,exceptions,6
chenab_itx_g12-drill,hold_slack_ns,0.012305
chenab_itx_g12-drill,lane_cycles_16x16,2048
chenab_itx_g12-drill,max_delays_ns,13.333
chenab_itx_g12-drill,period_ns,0.833
chenab_itx_g12-drill,power_mw,57.9491
chenab_itx_g12-drill,setup_slack_ns,0.022928
chenab_itx_g12-drill,synth_cells,41507
chenab_itx_g12-drill,timed_endpoints,27765
chenab_itx_g12-drill,wire_length_um,292762
chenab_itx_g12-eco2,bench_array_cycles_16x16,256
chenab_itx_g12-eco2,bench_array_stall_cycles,0
chenab_itx_g12-eco2,bench_lanes,8
chenab_itx_g12-eco2,cell_area_um2,6517.13
chenab_itx_g12-eco2,core_area_um2,16010.9
chenab_itx_g12-eco2,die_area_um2,16577.9
chenab_itx_g12-eco2,excepted_endpoints,944
chenab_itx_g12-eco2,exceptions,6
chenab_itx_g12-eco2,hold_slack_ns,0.012292
chenab_itx_g12-eco2,lane_cycles_16x16,2048
chenab_itx_g12-eco2,max_delays_ns,13.333
chenab_itx_g12-eco2,period_ns,0.833
chenab_itx_g12-eco2,power_mw,57.9492
chenab_itx_g12-eco2,setup_slack_ns,0.022929
chenab_itx_g12-eco2,synth_cells,41594
chenab_itx_g12-eco2,timed_endpoints,27771
chenab_itx_g12-eco2,wire_length_um,292847
chenab_itx_g12-rehearsal,bench_array_cycles_16x16,256
chenab_itx_g12-rehearsal,bench_array_stall_cycles,0
chenab_itx_g12-rehearsal,bench_lanes,8
chenab_itx_g12-rehearsal,cell_area_um2,6517.13
chenab_itx_g12-rehearsal,core_area_um2,16010.9
chenab_itx_g12-rehearsal,die_area_um2,16577.9
chenab_itx_g12-rehearsal,excepted_endpoints,940
chenab_itx_g12-rehearsal,exceptions,6
chenab_itx_g12-rehearsal,hold_slack_ns,0.012305
chenab_itx_g12-rehearsal,lane_cycles_16x16,2048
chenab_itx_g12-rehearsal,max_delays_ns,13.333
chenab_itx_g12-rehearsal,period_ns,0.833
chenab_itx_g12-rehearsal,power_mw,57.9491
chenab_itx_g12-rehearsal,setup_slack_ns,0.022928
chenab_itx_g12-rehearsal,synth_cells,41507
chenab_itx_g12-rehearsal,timed_endpoints,27765
chenab_itx_g12-rehearsal,wire_length_um,292762
chenab_itx_g12_compact,bench_array_cycles_16x16,256
chenab_itx_g12_compact,bench_array_stall_cycles,0
chenab_itx_g12_compact,bench_lanes,8
chenab_itx_g12_compact,cell_area_um2,6171.98
chenab_itx_g12_compact,cell_power_mw,18.2735
chenab_itx_g12_compact,core_area_um2,14247.3
chenab_itx_g12_compact,die_area_um2,14782.5
chenab_itx_g12_compact,excepted_endpoints,944
chenab_itx_g12_compact,exceptions,6
chenab_itx_g12_compact,hold_slack_ns,0.011504
chenab_itx_g12_compact,lane_cycles_16x16,2048
chenab_itx_g12_compact,max_delays_ns,13.333
chenab_itx_g12_compact,period_ns,0.833
chenab_itx_g12_compact,power_mw,51.5029
chenab_itx_g12_compact,setup_slack_ns,0.016877
chenab_itx_g12_compact,synth_cells,36865
chenab_itx_g12_compact,timed_endpoints,27899
chenab_itx_g12_compact,wire_length_um,298243
chenab_itx_g12_m256,bench_array_cycles_16x16,256
chenab_itx_g12_m256,bench_array_stall_cycles,0
chenab_itx_g12_m256,bench_lanes,8
chenab_itx_g12_m256,cell_area_um2,6182.43
chenab_itx_g12_m256,cell_power_mw,18.3354
chenab_itx_g12_m256,core_area_um2,14247.3
chenab_itx_g12_m256,die_area_um2,14782.5
chenab_itx_g12_m256,excepted_endpoints,944
chenab_itx_g12_m256,exceptions,6
chenab_itx_g12_m256,hold_slack_ns,0.013225
chenab_itx_g12_m256,lane_cycles_16x16,2048
chenab_itx_g12_m256,max_delays_ns,13.333
chenab_itx_g12_m256,period_ns,0.833
chenab_itx_g12_m256,power_mw,51.5067
chenab_itx_g12_m256,setup_slack_ns,0.031056
chenab_itx_g12_m256,synth_cells,37157
chenab_itx_g12_m256,timed_endpoints,27423
chenab_itx_g12_m256,wire_length_um,274536
