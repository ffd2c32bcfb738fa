name,figure,value
lpm_partition,bench_cycles,130834
lpm_partition,bench_inserts_per_mcycle,437.4
lpm_partition,bench_inserts_per_second,463844
lpm_partition,bench_lookups_per_kcycle,984.386
lpm_partition,bench_rebuild_cycles,52083
lpm_partition,cell_area_um2,3107.32
lpm_partition,core_area_um2,26948.5
lpm_partition,die_area_um2,28385.5
lpm_partition,excepted_endpoints,816
lpm_partition,exceptions,8
lpm_partition,hold_slack_ns,0.009002
lpm_partition,max_delays_ns,10.943
lpm_partition,period_ns,0.943
lpm_partition,power_mw,92.9099
lpm_partition,setup_slack_ns,0.054998
lpm_partition,synth_cells,13995
lpm_partition,timed_endpoints,14965
lpm_partition,wire_length_um,272830
