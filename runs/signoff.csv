name,figure,value
acq_bank,bench_hypotheses,12288
acq_bank,bench_workload_end_ns,16852
acq_bank,bench_workload_start_ns,11076
acq_bank,cell_area_um2,6849.64
acq_bank,core_area_um2,20789.6
acq_bank,die_area_um2,21102.3
acq_bank,excepted_endpoints,4
acq_bank,exceptions,6
acq_bank,hold_slack_ns,0.006138
acq_bank,period_ns,0.678
acq_bank,power_mw,26.6826
acq_bank,setup_slack_ns,0.020765
acq_bank,synth_cells,36814
acq_bank,timed_endpoints,41134
acq_bank,wire_length_um,278271
acq_top,bench_hypotheses,12288
acq_top,bench_workload_end_ns,16852
acq_top,bench_workload_start_ns,11076
acq_top,cell_area_um2,8252.83
acq_top,core_area_um2,200439
acq_top,die_area_um2,201466
acq_top,excepted_endpoints,468
acq_top,exceptions,16
acq_top,hold_slack_ns,0.008197
acq_top,max_delays_ns,5.034
acq_top,period_ns,0.678
acq_top,power_mw,225.381
acq_top,setup_slack_ns,0.00811
acq_top,synth_cells,32854
acq_top,timed_endpoints,50916
acq_top,wire_length_um,681403
acq_top-eco,bench_hypotheses,12288
acq_top-eco,bench_workload_end_ns,16854
acq_top-eco,bench_workload_start_ns,11076
acq_top-eco,cell_area_um2,8330.62
acq_top-eco,core_area_um2,200439
acq_top-eco,die_area_um2,201466
acq_top-eco,excepted_endpoints,468
acq_top-eco,exceptions,16
acq_top-eco,hold_slack_ns,0.003783
acq_top-eco,max_delays_ns,5.034
acq_top-eco,period_ns,0.678
acq_top-eco,power_mw,225.77
acq_top-eco,setup_slack_ns,0.008542
acq_top-eco,synth_cells,33260
acq_top-eco,timed_endpoints,51452
acq_top-eco,wire_length_um,687260
