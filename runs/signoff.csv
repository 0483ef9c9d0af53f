name,figure,value
iecc_checker,bench_cycles_per_line,4
iecc_checker,bench_retire_latency,5
iecc_checker,cell_area_um2,1.19324e+06
iecc_checker,core_area_um2,2.95375e+06
iecc_checker,die_area_um2,3.10766e+06
iecc_checker,excepted_endpoints,10
iecc_checker,exceptions,10
iecc_checker,hold_slack_ns,0.027724
iecc_checker,max_delays_ns,7.52
iecc_checker,period_ns,7.52
iecc_checker,power_mw,79.1262
iecc_checker,setup_slack_ns,0.095994
iecc_checker,synth_cells,52119
iecc_checker,timed_endpoints,44867
iecc_checker,wire_length_um,4.33534e+06
