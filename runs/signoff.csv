name,figure,value
ide_tx,bench_first_ciphertext_cycles,31
ide_tx,bench_idle_end_ns,4415.5
ide_tx,bench_idle_start_ns,1415.5
ide_tx,bench_tx_busy_3dw_pct,100
ide_tx,bench_tx_busy_pct,100
ide_tx,bench_workload_end_ns,5329.5
ide_tx,bench_workload_start_ns,1385.5
ide_tx,cell_area_um2,12957
ide_tx,core_area_um2,37892.1
ide_tx,die_area_um2,39628.9
ide_tx,excepted_endpoints,1662
ide_tx,exceptions,17
ide_tx,hold_slack_ns,0.00561
ide_tx,max_delays_ns,1
ide_tx,period_ns,1
ide_tx,power_mw,92.4639
ide_tx,setup_slack_ns,0.027988
ide_tx,synth_cells,98607
ide_tx,timed_endpoints,34943
ide_tx,wire_length_um,692207
ide_tx_eco,bench_first_ciphertext_cycles,31
ide_tx_eco,bench_idle_end_ns,4415.5
ide_tx_eco,bench_idle_start_ns,1415.5
ide_tx_eco,bench_tx_busy_3dw_pct,100
ide_tx_eco,bench_tx_busy_pct,100
ide_tx_eco,bench_workload_end_ns,5329.5
ide_tx_eco,bench_workload_start_ns,1385.5
ide_tx_eco,cell_area_um2,13068.6
ide_tx_eco,core_area_um2,37892.1
ide_tx_eco,die_area_um2,39628.9
ide_tx_eco,excepted_endpoints,1662
ide_tx_eco,exceptions,17
ide_tx_eco,hold_slack_ns,0.00812
ide_tx_eco,max_delays_ns,1
ide_tx_eco,period_ns,1
ide_tx_eco,power_mw,93.1152
ide_tx_eco,setup_slack_ns,0.026774
ide_tx_eco,synth_cells,98573
ide_tx_eco,timed_endpoints,34943
ide_tx_eco,wire_length_um,688927
