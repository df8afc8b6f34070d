name,figure,value
sntl,bench_cuts_bound_cycles_per_request,5
sntl,bench_cuts_cycles_per_fragment,2.254
sntl,bench_cuts_cycles_per_request,5
sntl,bench_cycles_per_fragment,2
sntl,bench_cycles_per_request,4
sntl,bench_engines_bound_cycles_per_fragment,1.5
sntl,bench_engines_cycles_per_fragment,1.431
sntl,bench_engines_cycles_per_request,5.726
sntl,bench_max_fragments_in_flight,1024
sntl,bench_max_requests_in_flight,252
sntl,bench_window_end_ns,37404.9
sntl,bench_window_start_ns,8916.6
sntl,cell_area_um2,32703
sntl,core_area_um2,87333.5
sntl,die_area_um2,89976.1
sntl,excepted_endpoints,1062
sntl,exceptions,10
sntl,hold_slack_ns,-0.010406
sntl,max_delays_ns,1.111
sntl,period_ns,1.111
sntl,power_mw,153.963
sntl,setup_slack_ns,0.002645
sntl,synth_cells,180188
sntl,timed_endpoints,122268
sntl,wire_length_um,2.08812e+06
