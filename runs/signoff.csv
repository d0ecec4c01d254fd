name,figure,value
drsd,bench_correlations_per_us,25.464
drsd,bench_cycles,202010
drsd,cell_area_um2,10669.8
drsd,core_area_um2,38392.3
drsd,die_area_um2,38392.3
drsd,excepted_endpoints,7338
drsd,exceptions,10
drsd,hold_slack_ns,0.005176
drsd,max_delays_ns,0.9
drsd,period_ns,0.90422
drsd,power_mw,40.0836
drsd,setup_slack_ns,0.045607
drsd,synth_cells,61026
drsd,timed_endpoints,59004
drsd,wire_length_um,457038
