name,figure,value
ailanthus_dir,bench_idle_latency_cycles,11
ailanthus_dir,bench_lookups_per_cycle,2
ailanthus_dir,bench_random_lookups_per_cycle,0.46
ailanthus_dir,bench_sweep_cycles_per_set,6.79
ailanthus_dir,cell_area_um2,10372.6
ailanthus_dir,core_area_um2,183016
ailanthus_dir,die_area_um2,184960
ailanthus_dir,excepted_endpoints,256
ailanthus_dir,exceptions,16
ailanthus_dir,hold_slack_ns,0.00965
ailanthus_dir,max_delays_ns,10.8333
ailanthus_dir,period_ns,0.8333
ailanthus_dir,power_mw,332.478
ailanthus_dir,setup_slack_ns,0.027855
ailanthus_dir,synth_cells,40916
ailanthus_dir,timed_endpoints,57198
ailanthus_dir,wire_length_um,766749
ailanthus_dir_eco,bench_idle_latency_cycles,11
ailanthus_dir_eco,bench_lookups_per_cycle,2
ailanthus_dir_eco,bench_random_lookups_per_cycle,0.46
ailanthus_dir_eco,bench_sweep_cycles_per_set,6.79
ailanthus_dir_eco,cell_area_um2,10372.6
ailanthus_dir_eco,core_area_um2,183016
ailanthus_dir_eco,die_area_um2,184960
ailanthus_dir_eco,eco_cells,0
ailanthus_dir_eco,excepted_endpoints,256
ailanthus_dir_eco,exceptions,16
ailanthus_dir_eco,hold_slack_ns,0.00965
ailanthus_dir_eco,max_delays_ns,10.8333
ailanthus_dir_eco,period_ns,0.8333
ailanthus_dir_eco,power_mw,332.54
ailanthus_dir_eco,setup_slack_ns,0.027855
ailanthus_dir_eco,synth_cells,40916
ailanthus_dir_eco,timed_endpoints,57198
ailanthus_dir_eco,wire_length_um,766749
dir_bank,bench_idle_latency_cycles,11
dir_bank,bench_lookups_per_cycle,2
dir_bank,bench_random_lookups_per_cycle,0.46
dir_bank,bench_sweep_cycles_per_set,6.79
dir_bank,cell_area_um2,3681.95
dir_bank,core_area_um2,23342.5
dir_bank,die_area_um2,23685.7
dir_bank,excepted_endpoints,0
dir_bank,exceptions,2
dir_bank,hold_slack_ns,0.008704
dir_bank,period_ns,0.8333
dir_bank,power_mw,74.6347
dir_bank,setup_slack_ns,0.050495
dir_bank,synth_cells,18884
dir_bank,timed_endpoints,17307
dir_bank,wire_length_um,309729
dir_bank_eco,bench_idle_latency_cycles,11
dir_bank_eco,bench_lookups_per_cycle,2
dir_bank_eco,bench_random_lookups_per_cycle,0.46
dir_bank_eco,bench_sweep_cycles_per_set,6.79
dir_bank_eco,cell_area_um2,3684.26
dir_bank_eco,core_area_um2,23342.5
dir_bank_eco,die_area_um2,23685.7
dir_bank_eco,eco_cells,143
dir_bank_eco,excepted_endpoints,0
dir_bank_eco,exceptions,2
dir_bank_eco,hold_slack_ns,0.008458
dir_bank_eco,period_ns,0.8333
dir_bank_eco,power_mw,74.6501
dir_bank_eco,setup_slack_ns,0.038102
dir_bank_eco,synth_cells,18899
dir_bank_eco,timed_endpoints,17307
dir_bank_eco,wire_length_um,322139
txn_tracker,bench_idle_latency_cycles,11
txn_tracker,bench_lookups_per_cycle,2
txn_tracker,bench_random_lookups_per_cycle,0.46
txn_tracker,bench_sweep_cycles_per_set,6.79
txn_tracker,cell_area_um2,12908.9
txn_tracker,core_area_um2,17934.3
txn_tracker,die_area_um2,18263.9
txn_tracker,excepted_endpoints,0
txn_tracker,exceptions,2
txn_tracker,hold_slack_ns,0.008507
txn_tracker,period_ns,0.8333
txn_tracker,power_mw,22.4827
txn_tracker,setup_slack_ns,0.031379
txn_tracker,synth_cells,74301
txn_tracker,timed_endpoints,57018
txn_tracker,wire_length_um,803523
