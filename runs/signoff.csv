name,figure,value
ailanthus_dir,bench_idle_latency_cycles,11
ailanthus_dir,bench_lookups_per_cycle,2
ailanthus_dir,bench_random_lookups_per_cycle,0.447
ailanthus_dir,bench_sweep_cycles_per_set,6.79
ailanthus_dir,cell_area_um2,7584.66
ailanthus_dir,core_area_um2,183016
ailanthus_dir,die_area_um2,184960
ailanthus_dir,excepted_endpoints,256
ailanthus_dir,exceptions,16
ailanthus_dir,hold_slack_ns,0.003847
ailanthus_dir,max_delays_ns,10.8333
ailanthus_dir,period_ns,0.8333
ailanthus_dir,power_mw,381.476
ailanthus_dir,setup_slack_ns,0.038639
ailanthus_dir,synth_cells,30727
ailanthus_dir,timed_endpoints,46990
ailanthus_dir,wire_length_um,624717
ailanthus_dir_eco,bench_idle_latency_cycles,11
ailanthus_dir_eco,bench_lookups_per_cycle,2
ailanthus_dir_eco,bench_random_lookups_per_cycle,0.447
ailanthus_dir_eco,bench_sweep_cycles_per_set,6.79
ailanthus_dir_eco,cell_area_um2,7584.66
ailanthus_dir_eco,core_area_um2,183016
ailanthus_dir_eco,die_area_um2,184960
ailanthus_dir_eco,eco_cells,0
ailanthus_dir_eco,excepted_endpoints,256
ailanthus_dir_eco,exceptions,16
ailanthus_dir_eco,hold_slack_ns,0.003847
ailanthus_dir_eco,max_delays_ns,10.8333
ailanthus_dir_eco,period_ns,0.8333
ailanthus_dir_eco,power_mw,381.517
ailanthus_dir_eco,setup_slack_ns,0.038639
ailanthus_dir_eco,synth_cells,30727
ailanthus_dir_eco,timed_endpoints,46990
ailanthus_dir_eco,wire_length_um,624717
dir_bank,bench_idle_latency_cycles,11
dir_bank,bench_lookups_per_cycle,2
dir_bank,bench_random_lookups_per_cycle,0.447
dir_bank,bench_sweep_cycles_per_set,6.79
dir_bank,cell_area_um2,3561.15
dir_bank,core_area_um2,23342.5
dir_bank,die_area_um2,23685.7
dir_bank,excepted_endpoints,0
dir_bank,exceptions,2
dir_bank,hold_slack_ns,0.009799
dir_bank,period_ns,0.8333
dir_bank,power_mw,87.194
dir_bank,setup_slack_ns,0.05643
dir_bank,synth_cells,18052
dir_bank,timed_endpoints,19432
dir_bank,wire_length_um,308995
dir_bank_eco,bench_idle_latency_cycles,11
dir_bank_eco,bench_lookups_per_cycle,2
dir_bank_eco,bench_random_lookups_per_cycle,0.447
dir_bank_eco,bench_sweep_cycles_per_set,6.79
dir_bank_eco,cell_area_um2,3563.59
dir_bank_eco,core_area_um2,23342.5
dir_bank_eco,die_area_um2,23685.7
dir_bank_eco,eco_cells,147
dir_bank_eco,excepted_endpoints,0
dir_bank_eco,exceptions,2
dir_bank_eco,hold_slack_ns,0.009799
dir_bank_eco,period_ns,0.8333
dir_bank_eco,power_mw,87.2044
dir_bank_eco,setup_slack_ns,0.054453
dir_bank_eco,synth_cells,17959
dir_bank_eco,timed_endpoints,19432
dir_bank_eco,wire_length_um,319839
txn_tracker,bench_idle_latency_cycles,11
txn_tracker,bench_lookups_per_cycle,2
txn_tracker,bench_random_lookups_per_cycle,0.447
txn_tracker,bench_sweep_cycles_per_set,6.79
txn_tracker,cell_area_um2,13004.9
txn_tracker,core_area_um2,18107.1
txn_tracker,die_area_um2,18439.1
txn_tracker,excepted_endpoints,0
txn_tracker,exceptions,2
txn_tracker,hold_slack_ns,0.001041
txn_tracker,period_ns,0.8333
txn_tracker,power_mw,22.6857
txn_tracker,setup_slack_ns,0.040744
txn_tracker,synth_cells,75364
txn_tracker,timed_endpoints,57010
txn_tracker,wire_length_um,848454
