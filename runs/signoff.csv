name,figure,value
drsd,bench_correlations_per_us,25.422
drsd,bench_cycles,202010
drsd,cell_area_um2,9855.47
drsd,core_area_um2,37464.8
drsd,die_area_um2,37464.8
drsd,excepted_endpoints,7180
drsd,exceptions,10
drsd,hold_slack_ns,0.007678
drsd,max_delays_ns,0.9
drsd,period_ns,0.90422
drsd,power_mw,33.4226
drsd,setup_slack_ns,0.045377
drsd,synth_cells,51072
drsd,timed_endpoints,60346
drsd,wire_length_um,447732
drsd_final,bench_correlations_per_us,25.422
drsd_final,bench_cycles,202895
drsd_final,cell_area_um2,10725.5
drsd_final,core_area_um2,37464.8
drsd_final,die_area_um2,37464.8
drsd_final,excepted_endpoints,8508
drsd_final,exceptions,10
drsd_final,hold_slack_ns,0.007902
drsd_final,max_delays_ns,0.9
drsd_final,period_ns,0.90422
drsd_final,power_mw,34.477
drsd_final,setup_slack_ns,0.038853
drsd_final,synth_cells,54999
drsd_final,timed_endpoints,65092
drsd_final,wire_length_um,484605
drsd_final_m1,bench_correlations_per_us,25.464
drsd_final_m1,bench_cycles,202375
drsd_final_m1,cell_area_um2,11707.9
drsd_final_m1,core_area_um2,37464.8
drsd_final_m1,die_area_um2,37464.8
drsd_final_m1,excepted_endpoints,8674
drsd_final_m1,exceptions,10
drsd_final_m1,hold_slack_ns,0.007353
drsd_final_m1,max_delays_ns,0.9
drsd_final_m1,period_ns,0.90422
drsd_final_m1,power_mw,41.2169
drsd_final_m1,setup_slack_ns,0.085547
drsd_final_m1,synth_cells,65730
drsd_final_m1,timed_endpoints,63596
drsd_final_m1,wire_length_um,503801
