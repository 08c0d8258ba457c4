name,figure,value
cluster,bench_results_per_kcycle,1000
cluster,bench_workload_end_ns,1599
cluster,bench_workload_start_ns,690
cluster,cell_area_um2,4225.43
cluster,core_area_um2,75406.4
cluster,die_area_um2,76267.2
cluster,excepted_endpoints,89466
cluster,exceptions,52
cluster,hold_slack_ns,0.005754
cluster,max_delays_ns,18.509
cluster,period_ns,0.909
cluster,power_mw,115.459
cluster,setup_slack_ns,0.022482
cluster,synth_cells,14974
cluster,timed_endpoints,102536
cluster,wire_length_um,343494
tile,bench_results_per_kcycle,1000
tile,bench_workload_end_ns,1599
tile,bench_workload_start_ns,690
tile,cell_area_um2,3490.83
tile,core_area_um2,5380.19
tile,die_area_um2,5542.09
tile,excepted_endpoints,2510
tile,exceptions,7
tile,hold_slack_ns,0.009609
tile,max_delays_ns,3.6
tile,period_ns,0.909
tile,power_mw,11.0598
tile,setup_slack_ns,0.00253
tile,synth_cells,19387
tile,timed_endpoints,10376
tile,wire_length_um,135777
