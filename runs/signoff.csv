name,figure,value
shanxi_rlm,bench_release_latency_cycles,4
shanxi_rlm,bench_snapshot_cycles,527789
shanxi_rlm,cell_area_um2,6613.37
shanxi_rlm,core_area_um2,35149.5
shanxi_rlm,die_area_um2,36013.8
shanxi_rlm,excepted_endpoints,6896
shanxi_rlm,exceptions,22
shanxi_rlm,hold_slack_ns,0.00365
shanxi_rlm,max_delays_ns,0.85
shanxi_rlm,period_ns,0.941
shanxi_rlm,power_mw,114.494
shanxi_rlm,setup_slack_ns,0.085689
shanxi_rlm,synth_cells,38638
shanxi_rlm,timed_endpoints,40565
shanxi_rlm,wire_length_um,366536
shanxi_rlm_eco,bench_release_latency_cycles,4
shanxi_rlm_eco,bench_snapshot_cycles,527789
shanxi_rlm_eco,cell_area_um2,6686.33
shanxi_rlm_eco,core_area_um2,35149.5
shanxi_rlm_eco,die_area_um2,36013.8
shanxi_rlm_eco,excepted_endpoints,6910
shanxi_rlm_eco,exceptions,22
shanxi_rlm_eco,hold_slack_ns,0.002742
shanxi_rlm_eco,max_delays_ns,0.85
shanxi_rlm_eco,period_ns,0.941
shanxi_rlm_eco,power_mw,114.7
shanxi_rlm_eco,setup_slack_ns,0.05868
shanxi_rlm_eco,synth_cells,39672
shanxi_rlm_eco,timed_endpoints,41045
shanxi_rlm_eco,wire_length_um,371012
shanxi_rlm_g1250,bench_release_latency_cycles,4
shanxi_rlm_g1250,bench_snapshot_cycles,528312
shanxi_rlm_g1250,cell_area_um2,6741.37
shanxi_rlm_g1250,core_area_um2,35149.5
shanxi_rlm_g1250,die_area_um2,36013.8
shanxi_rlm_g1250,excepted_endpoints,6914
shanxi_rlm_g1250,exceptions,22
shanxi_rlm_g1250,hold_slack_ns,0.004942
shanxi_rlm_g1250,max_delays_ns,0.85
shanxi_rlm_g1250,period_ns,0.8
shanxi_rlm_g1250,power_mw,133.239
shanxi_rlm_g1250,setup_slack_ns,0.057473
shanxi_rlm_g1250,synth_cells,40094
shanxi_rlm_g1250,timed_endpoints,41047
shanxi_rlm_g1250,wire_length_um,369801
shanxi_rlm_g1250_lane_stop,bench_release_latency_cycles,4
shanxi_rlm_g1250_lane_stop,bench_snapshot_cycles,528312
shanxi_rlm_g1250_lane_stop,cell_area_um2,6780.43
shanxi_rlm_g1250_lane_stop,core_area_um2,35149.5
shanxi_rlm_g1250_lane_stop,die_area_um2,36013.8
shanxi_rlm_g1250_lane_stop,excepted_endpoints,6950
shanxi_rlm_g1250_lane_stop,exceptions,22
shanxi_rlm_g1250_lane_stop,hold_slack_ns,0.005019
shanxi_rlm_g1250_lane_stop,max_delays_ns,0.85
shanxi_rlm_g1250_lane_stop,period_ns,0.8
shanxi_rlm_g1250_lane_stop,power_mw,133.406
shanxi_rlm_g1250_lane_stop,setup_slack_ns,0.05769
shanxi_rlm_g1250_lane_stop,synth_cells,40389
shanxi_rlm_g1250_lane_stop,timed_endpoints,41235
shanxi_rlm_g1250_lane_stop,wire_length_um,375966
shanxi_rlm_g1250_respin,bench_release_latency_cycles,4
shanxi_rlm_g1250_respin,bench_snapshot_cycles,528312
shanxi_rlm_g1250_respin,cell_area_um2,6927.69
shanxi_rlm_g1250_respin,core_area_um2,35149.5
shanxi_rlm_g1250_respin,die_area_um2,36013.8
shanxi_rlm_g1250_respin,excepted_endpoints,6882
shanxi_rlm_g1250_respin,exceptions,22
shanxi_rlm_g1250_respin,hold_slack_ns,0.00602
shanxi_rlm_g1250_respin,max_delays_ns,0.85
shanxi_rlm_g1250_respin,period_ns,0.8
shanxi_rlm_g1250_respin,power_mw,133.279
shanxi_rlm_g1250_respin,setup_slack_ns,0.058818
shanxi_rlm_g1250_respin,synth_cells,40526
shanxi_rlm_g1250_respin,timed_endpoints,41237
shanxi_rlm_g1250_respin,wire_length_um,367638
shanxi_rlm_lane_stop,bench_release_latency_cycles,4
shanxi_rlm_lane_stop,bench_snapshot_cycles,527789
shanxi_rlm_lane_stop,cell_area_um2,6722.3
shanxi_rlm_lane_stop,core_area_um2,35149.5
shanxi_rlm_lane_stop,die_area_um2,36013.8
shanxi_rlm_lane_stop,excepted_endpoints,6946
shanxi_rlm_lane_stop,exceptions,22
shanxi_rlm_lane_stop,hold_slack_ns,0.002736
shanxi_rlm_lane_stop,max_delays_ns,0.85
shanxi_rlm_lane_stop,period_ns,0.941
shanxi_rlm_lane_stop,power_mw,114.83
shanxi_rlm_lane_stop,setup_slack_ns,0.058735
shanxi_rlm_lane_stop,synth_cells,40314
shanxi_rlm_lane_stop,timed_endpoints,41233
shanxi_rlm_lane_stop,wire_length_um,376186
shanxi_rlm_respin,bench_release_latency_cycles,4
shanxi_rlm_respin,bench_snapshot_cycles,527789
shanxi_rlm_respin,cell_area_um2,6890.71
shanxi_rlm_respin,core_area_um2,35149.5
shanxi_rlm_respin,die_area_um2,36013.8
shanxi_rlm_respin,excepted_endpoints,6882
shanxi_rlm_respin,exceptions,22
shanxi_rlm_respin,hold_slack_ns,0.005218
shanxi_rlm_respin,max_delays_ns,0.85
shanxi_rlm_respin,period_ns,0.941
shanxi_rlm_respin,power_mw,114.667
shanxi_rlm_respin,setup_slack_ns,0.044225
shanxi_rlm_respin,synth_cells,40259
shanxi_rlm_respin,timed_endpoints,41237
shanxi_rlm_respin,wire_length_um,372678
