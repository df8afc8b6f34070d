name,figure,value
sntl,bench_cuts_bound_cycles_per_request,5
sntl,bench_cuts_cycles_per_fragment,2.251
sntl,bench_cuts_cycles_per_request,5.013
sntl,bench_cycles_per_fragment,1.999
sntl,bench_cycles_per_request,3.998
sntl,bench_max_fragments_in_flight,1024
sntl,bench_max_requests_in_flight,252
sntl,bench_window_end_ns,6909.4
sntl,bench_window_start_ns,4917.8
sntl,cell_area_um2,32269.9
sntl,core_area_um2,87333.5
sntl,die_area_um2,89976.1
sntl,excepted_endpoints,1072
sntl,exceptions,10
sntl,hold_slack_ns,0.001032
sntl,max_delays_ns,1.111
sntl,period_ns,1.111
sntl,power_mw,127.856
sntl,setup_slack_ns,-0.019818
sntl,synth_cells,179266
sntl,timed_endpoints,121736
sntl,wire_length_um,2.05687e+06
