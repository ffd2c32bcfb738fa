name,figure,value
lpm_partition,bench_cycles,130834
lpm_partition,bench_inserts_per_mcycle,437.4
lpm_partition,bench_inserts_per_second,463844
lpm_partition,bench_lookups_per_kcycle,984.386
lpm_partition,bench_rebuild_cycles,52083
lpm_partition,cell_area_um2,3042.54
lpm_partition,core_area_um2,26948.5
lpm_partition,die_area_um2,28385.5
lpm_partition,excepted_endpoints,816
lpm_partition,exceptions,8
lpm_partition,hold_slack_ns,0.005969
lpm_partition,max_delays_ns,10.943
lpm_partition,period_ns,0.943
lpm_partition,power_mw,92.7226
lpm_partition,setup_slack_ns,0.037129
lpm_partition,synth_cells,13995
lpm_partition,timed_endpoints,14965
lpm_partition,wire_length_um,273429
lpm_partition_b0,bench_cycles,130834
lpm_partition_b0,bench_inserts_per_mcycle,437.4
lpm_partition_b0,bench_inserts_per_second,463844
lpm_partition_b0,bench_lookups_per_kcycle,984.386
lpm_partition_b0,bench_rebuild_cycles,52083
lpm_partition_b0,cell_area_um2,3043.12
lpm_partition_b0,core_area_um2,26948.5
lpm_partition_b0,die_area_um2,28385.5
lpm_partition_b0,eco_share,0.000513755
lpm_partition_b0,excepted_endpoints,816
lpm_partition_b0,exceptions,8
lpm_partition_b0,hold_slack_ns,0.001391
lpm_partition_b0,max_delays_ns,10.943
lpm_partition_b0,period_ns,0.943
lpm_partition_b0,power_mw,92.7238
lpm_partition_b0,setup_slack_ns,0.037129
lpm_partition_b0,synth_cells,13995
lpm_partition_b0,timed_endpoints,14965
lpm_partition_b0,wire_length_um,273432
lpm_top,bench_cycles,130834
lpm_top,bench_inserts_per_mcycle,437.4
lpm_top,bench_inserts_per_second,463844
lpm_top,bench_lookups_per_kcycle,984.386
lpm_top,bench_rebuild_cycles,52083
lpm_top,cell_area_um2,8125.93
lpm_top,core_area_um2,262129
lpm_top,die_area_um2,266844
lpm_top,excepted_endpoints,5006
lpm_top,exceptions,20
lpm_top,hold_slack_ns,0.003725
lpm_top,max_delays_ns,10.943
lpm_top,period_ns,0.943
lpm_top,power_mw,430.208
lpm_top,setup_slack_ns,0.043071
lpm_top,synth_cells,33155
lpm_top,timed_endpoints,34441
lpm_top,wire_length_um,796693
lpm_top_b0,bench_cycles,130834
lpm_top_b0,bench_inserts_per_mcycle,437.4
lpm_top_b0,bench_inserts_per_second,463844
lpm_top_b0,bench_lookups_per_kcycle,984.386
lpm_top_b0,bench_rebuild_cycles,52083
lpm_top_b0,cell_area_um2,8132.64
lpm_top_b0,core_area_um2,262129
lpm_top_b0,die_area_um2,266844
lpm_top_b0,eco_share,0.0031182
lpm_top_b0,excepted_endpoints,5006
lpm_top_b0,exceptions,20
lpm_top_b0,hold_slack_ns,0.002915
lpm_top_b0,max_delays_ns,10.943
lpm_top_b0,period_ns,0.943
lpm_top_b0,power_mw,430.212
lpm_top_b0,setup_slack_ns,0.045549
lpm_top_b0,synth_cells,33155
lpm_top_b0,timed_endpoints,34441
lpm_top_b0,wire_length_um,796805
