name,figure,value
feq_tile,cell_area_um2,1231.06
feq_tile,core_area_um2,1813.9
feq_tile,die_area_um2,1908.78
feq_tile,excepted_endpoints,2450
feq_tile,exceptions,3
feq_tile,hold_slack_ns,0.009657
feq_tile,max_delays_ns,0.35
feq_tile,period_ns,1
feq_tile,power_mw,4.06004
feq_tile,setup_slack_ns,0.066125
feq_tile,synth_cells,7034
feq_tile,timed_endpoints,6185
feq_tile,wire_length_um,40818.1
feq_tile-1125,cell_area_um2,1240.55
feq_tile-1125,core_area_um2,1813.9
feq_tile-1125,die_area_um2,1908.78
feq_tile-1125,excepted_endpoints,2450
feq_tile-1125,exceptions,3
feq_tile-1125,hold_slack_ns,0.008795
feq_tile-1125,max_delays_ns,0.35
feq_tile-1125,period_ns,0.888
feq_tile-1125,power_mw,4.68128
feq_tile-1125,setup_slack_ns,0.024806
feq_tile-1125,synth_cells,7180
feq_tile-1125,timed_endpoints,6185
feq_tile-1125,wire_length_um,41177.6
feq_top,bench_freeze_after_block_held_off,3
feq_top,bench_freeze_held_off,7
feq_top,bench_read_cycles,7
feq_top,bench_samples_per_cycle,16
feq_top,bench_status_reads_held_off,13
feq_top,cell_area_um2,5100.39
feq_top,core_area_um2,54779.7
feq_top,die_area_um2,55800.1
feq_top,excepted_endpoints,11118
feq_top,exceptions,23
feq_top,hold_slack_ns,0.00869
feq_top,max_delays_ns,1.55
feq_top,period_ns,1
feq_top,power_mw,87.4715
feq_top,setup_slack_ns,0.02527
feq_top,synth_cells,13225
feq_top,timed_endpoints,37335
feq_top,wire_length_um,663367
feq_top-1125,bench_freeze_after_block_held_off,3
feq_top-1125,bench_freeze_held_off,2
feq_top-1125,bench_read_cycles,6
feq_top-1125,bench_samples_per_cycle,16
feq_top-1125,bench_status_reads_held_off,13
feq_top-1125,cell_area_um2,5126.14
feq_top-1125,core_area_um2,54779.7
feq_top-1125,die_area_um2,55800.1
feq_top-1125,excepted_endpoints,11124
feq_top-1125,exceptions,23
feq_top-1125,hold_slack_ns,0.007946
feq_top-1125,max_delays_ns,1.418
feq_top-1125,period_ns,0.888
feq_top-1125,power_mw,101.815
feq_top-1125,setup_slack_ns,0.036271
feq_top-1125,synth_cells,13728
feq_top-1125,timed_endpoints,37350
feq_top-1125,wire_length_um,738684
feq_top-access,bench_freeze_after_block_held_off,3
feq_top-access,bench_freeze_held_off,7
feq_top-access,bench_read_cycles,7
feq_top-access,bench_samples_per_cycle,16
feq_top-access,bench_status_reads_held_off,13
feq_top-access,cell_area_um2,5103.77
feq_top-access,core_area_um2,54779.7
feq_top-access,die_area_um2,55800.1
feq_top-access,excepted_endpoints,11124
feq_top-access,exceptions,23
feq_top-access,hold_slack_ns,0.008686
feq_top-access,max_delays_ns,1.55
feq_top-access,period_ns,1
feq_top-access,power_mw,87.4761
feq_top-access,setup_slack_ns,0.025269
feq_top-access,synth_cells,13331
feq_top-access,timed_endpoints,37350
feq_top-access,wire_length_um,663658
feq_top-access-1125,bench_freeze_after_block_held_off,3
feq_top-access-1125,bench_freeze_held_off,3
feq_top-access-1125,bench_read_cycles,6
feq_top-access-1125,bench_samples_per_cycle,16
feq_top-access-1125,bench_status_reads_held_off,13
feq_top-access-1125,cell_area_um2,5126.14
feq_top-access-1125,core_area_um2,54779.7
feq_top-access-1125,die_area_um2,55800.1
feq_top-access-1125,excepted_endpoints,11124
feq_top-access-1125,exceptions,23
feq_top-access-1125,hold_slack_ns,0.007946
feq_top-access-1125,max_delays_ns,1.418
feq_top-access-1125,period_ns,0.888
feq_top-access-1125,power_mw,101.785
feq_top-access-1125,setup_slack_ns,0.036272
feq_top-access-1125,synth_cells,13568
feq_top-access-1125,timed_endpoints,37350
feq_top-access-1125,wire_length_um,739060
feq_top-armed,bench_freeze_after_block_held_off,3
feq_top-armed,bench_freeze_held_off,3
feq_top-armed,bench_read_cycles,6
feq_top-armed,bench_samples_per_cycle,16
feq_top-armed,bench_status_reads_held_off,13
feq_top-armed,cell_area_um2,5126.14
feq_top-armed,core_area_um2,54779.7
feq_top-armed,die_area_um2,55800.1
feq_top-armed,excepted_endpoints,11124
feq_top-armed,exceptions,23
feq_top-armed,hold_slack_ns,0.007946
feq_top-armed,max_delays_ns,1.418
feq_top-armed,period_ns,0.888
feq_top-armed,power_mw,101.784
feq_top-armed,setup_slack_ns,0.036271
feq_top-armed,synth_cells,13616
feq_top-armed,timed_endpoints,37350
feq_top-armed,wire_length_um,738796
feq_top-guard,bench_freeze_after_block_held_off,3
feq_top-guard,bench_freeze_held_off,7
feq_top-guard,bench_read_cycles,7
feq_top-guard,bench_samples_per_cycle,16
feq_top-guard,bench_status_reads_held_off,13
feq_top-guard,cell_area_um2,5103.31
feq_top-guard,core_area_um2,54779.7
feq_top-guard,die_area_um2,55800.1
feq_top-guard,excepted_endpoints,11124
feq_top-guard,exceptions,23
feq_top-guard,hold_slack_ns,0.00869
feq_top-guard,max_delays_ns,1.55
feq_top-guard,period_ns,1
feq_top-guard,power_mw,87.476
feq_top-guard,setup_slack_ns,0.025269
feq_top-guard,synth_cells,13336
feq_top-guard,timed_endpoints,37350
feq_top-guard,wire_length_um,663629
