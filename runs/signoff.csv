name,figure,value
srif,bench_busy_end_ns,262481
srif,bench_busy_start_ns,216438
srif,bench_idle_end_ns,215525
srif,bench_idle_start_ns,190526
srif,bench_retri_cycles,36834
srif,cell_area_um2,16012.8
srif,core_area_um2,45368.3
srif,die_area_um2,46299.1
srif,excepted_endpoints,36638
srif,exceptions,11
srif,hold_slack_ns,-0.001528
srif,max_delays_ns,16.25
srif,period_ns,1.25
srif,power_mw,62.037
srif,setup_slack_ns,0.081587
srif,synth_cells,98931
srif,timed_endpoints,92861
srif,wire_length_um,716991
