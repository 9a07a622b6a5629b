name,figure,value
corr,bench_corr_cycles_per_period,200
corr,bench_corr_latency_cycles,36
corr,cell_area_um2,586599
corr,core_area_um2,1.93979e+06
corr,die_area_um2,2.0012e+06
corr,excepted_endpoints,0
corr,exceptions,3
corr,hold_slack_ns,0.206228
corr,period_ns,7.5117
corr,power_mw,73.1259
corr,setup_slack_ns,0.949931
corr,synth_cells,39360
corr,timed_endpoints,39818
corr,wire_length_um,1.93481e+06
rangiroa,bench_bist_cycles,10267
rangiroa,bench_sample_period_cycles,213.01
rangiroa,bench_workload_from_ns,78144
rangiroa,bench_workload_to_ns,849737
rangiroa,cell_area_um2,704490
rangiroa,core_area_um2,5.56243e+06
rangiroa,die_area_um2,9.4715e+06
rangiroa,excepted_endpoints,976
rangiroa,exceptions,15
rangiroa,hold_slack_ns,0.101192
rangiroa,max_delays_ns,48.0234
rangiroa,period_ns,7.5117
rangiroa,power_mw,125.811
rangiroa,setup_slack_ns,0.238537
rangiroa,synth_cells,23762
rangiroa,timed_endpoints,76593
rangiroa,wire_length_um,2.51589e+06
