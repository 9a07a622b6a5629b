name,figure,value
corr,bench_corr_cycles_per_period,200
corr,bench_corr_latency_cycles,36
corr,cell_area_um2,593661
corr,core_area_um2,1.93979e+06
corr,die_area_um2,2.0012e+06
corr,excepted_endpoints,0
corr,exceptions,3
corr,hold_slack_ns,0.183188
corr,period_ns,7.5117
corr,power_mw,87.6726
corr,setup_slack_ns,0.289125
corr,synth_cells,39225
corr,timed_endpoints,39578
corr,wire_length_um,1.89184e+06
