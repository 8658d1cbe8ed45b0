name,figure,value
pct_evr,bench_cycles_per_history,3
pct_evr,cell_area_um2,816930
pct_evr,core_area_um2,4.55063e+06
pct_evr,die_area_um2,4.70615e+06
pct_evr,excepted_endpoints,1000
pct_evr,exceptions,62
pct_evr,hold_slack_ns,0.04695
pct_evr,max_delays_ns,86
pct_evr,period_ns,10
pct_evr,power_mw,41.7049
pct_evr,setup_slack_ns,0
pct_evr,synth_cells,38048
pct_evr,timed_endpoints,64499
pct_evr,wire_length_um,2.75502e+06
pct_evr_counter_clear,bench_cycles_per_history,3
pct_evr_counter_clear,cell_area_um2,819332
pct_evr_counter_clear,core_area_um2,4.55063e+06
pct_evr_counter_clear,die_area_um2,4.70615e+06
pct_evr_counter_clear,excepted_endpoints,2024
pct_evr_counter_clear,exceptions,62
pct_evr_counter_clear,hold_slack_ns,0.061146
pct_evr_counter_clear,max_delays_ns,86
pct_evr_counter_clear,period_ns,10
pct_evr_counter_clear,power_mw,41.785
pct_evr_counter_clear,setup_slack_ns,0
pct_evr_counter_clear,synth_cells,38127
pct_evr_counter_clear,timed_endpoints,64499
pct_evr_counter_clear,wire_length_um,2.89812e+06
pct_evr_lp,bench_cycles_per_history,3
pct_evr_lp,cell_area_um2,945656
pct_evr_lp,core_area_um2,4.55063e+06
pct_evr_lp,die_area_um2,4.70615e+06
pct_evr_lp,excepted_endpoints,2432
pct_evr_lp,exceptions,62
pct_evr_lp,hold_slack_ns,0.027567
pct_evr_lp,max_delays_ns,86
pct_evr_lp,period_ns,10
pct_evr_lp,power_mw,28.8532
pct_evr_lp,setup_slack_ns,0.256694
pct_evr_lp,synth_cells,37239
pct_evr_lp,timed_endpoints,80708
pct_evr_lp,wire_length_um,3.1702e+06
