name,figure,value
drsd,bench_correlations_per_us,25.464
drsd,bench_cycles,202010
drsd,cell_area_um2,10795.5
drsd,core_area_um2,37464.8
drsd,die_area_um2,37464.8
drsd,excepted_endpoints,7342
drsd,exceptions,10
drsd,hold_slack_ns,0.006443
drsd,max_delays_ns,0.9
drsd,period_ns,0.90422
drsd,power_mw,40.7403
drsd,setup_slack_ns,0.042477
drsd,synth_cells,61026
drsd,timed_endpoints,59004
drsd,wire_length_um,462043
