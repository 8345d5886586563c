name,figure,value
srif,bench_busy_end_ns,262481
srif,bench_busy_start_ns,216438
srif,bench_idle_end_ns,215525
srif,bench_idle_start_ns,190526
srif,bench_retri_cycles,36834
srif,cell_area_um2,15889.6
srif,core_area_um2,44855.5
srif,die_area_um2,45780.7
srif,excepted_endpoints,36864
srif,exceptions,11
srif,hold_slack_ns,0.002343
srif,max_delays_ns,16.25
srif,period_ns,1.25
srif,power_mw,61.6711
srif,setup_slack_ns,0.049933
srif,synth_cells,98386
srif,timed_endpoints,93200
srif,wire_length_um,709079
srif_eco,bench_busy_end_ns,262481
srif_eco,bench_busy_start_ns,216438
srif_eco,bench_idle_end_ns,215525
srif_eco,bench_idle_start_ns,190526
srif_eco,bench_retri_cycles,36834
srif_eco,cell_area_um2,16089.5
srif_eco,core_area_um2,44855.5
srif_eco,die_area_um2,45780.7
srif_eco,excepted_endpoints,36864
srif_eco,exceptions,11
srif_eco,hold_slack_ns,0.014129
srif_eco,max_delays_ns,16.25
srif_eco,period_ns,1.25
srif_eco,power_mw,61.5203
srif_eco,setup_slack_ns,0.003679
srif_eco,synth_cells,98806
srif_eco,timed_endpoints,93204
srif_eco,wire_length_um,715798
srif_vt,bench_busy_end_ns,262481
srif_vt,bench_busy_start_ns,216438
srif_vt,bench_idle_end_ns,215525
srif_vt,bench_idle_start_ns,190526
srif_vt,bench_retri_cycles,36834
srif_vt,cell_area_um2,15889.6
srif_vt,core_area_um2,44855.5
srif_vt,die_area_um2,45780.7
srif_vt,excepted_endpoints,36864
srif_vt,exceptions,11
srif_vt,hold_slack_ns,0.004152
srif_vt,max_delays_ns,16.25
srif_vt,period_ns,1.25
srif_vt,power_mw,61.058
srif_vt,setup_slack_ns,0.008208
srif_vt,synth_cells,98386
srif_vt,timed_endpoints,93200
srif_vt,wire_length_um,709079
