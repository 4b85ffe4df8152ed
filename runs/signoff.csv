name,figure,value
segre_rmu,bench_bound_module_cycles,519
segre_rmu,bench_dense_end_ns,149863
segre_rmu,bench_dense_start_ns,21837
segre_rmu,bench_event_cycles,1511
segre_rmu,bench_idle_end_ns,21830
segre_rmu,bench_idle_start_ns,830
segre_rmu,bench_module_cycles_max,364
segre_rmu,cell_area_um2,1.59878e+06
segre_rmu,core_area_um2,5.29345e+06
segre_rmu,die_area_um2,5.39667e+06
segre_rmu,excepted_endpoints,1244
segre_rmu,exceptions,12
segre_rmu,hold_slack_ns,0.002061
segre_rmu,max_delays_ns,8.5
segre_rmu,period_ns,8.51
segre_rmu,power_mw,48.2717
segre_rmu,setup_slack_ns,0.220949
segre_rmu,synth_cells,56323
segre_rmu,timed_endpoints,69888
segre_rmu,wire_length_um,5.64379e+06
