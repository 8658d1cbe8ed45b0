name,figure,value
pct_evr,bench_cycles_per_history,3
pct_evr,cell_area_um2,879521
pct_evr,core_area_um2,4.55063e+06
pct_evr,die_area_um2,4.71142e+06
pct_evr,excepted_endpoints,986
pct_evr,exceptions,52
pct_evr,hold_slack_ns,-0.140962
pct_evr,max_delays_ns,86
pct_evr,period_ns,10
pct_evr,power_mw,48.5755
pct_evr,setup_slack_ns,-2.35955
pct_evr,synth_cells,37946
pct_evr,timed_endpoints,62795
pct_evr,wire_length_um,3.01544e+06
