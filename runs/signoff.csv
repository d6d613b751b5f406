name,figure,value
sse,bench_estimate_cycles,1536
sse,bench_mbist_cycles,2612
sse,cell_area_um2,1.34542e+06
sse,core_area_um2,3.66131e+06
sse,die_area_um2,3.74643e+06
sse,excepted_endpoints,9338
sse,exceptions,45
sse,hold_slack_ns,0.05775
sse,max_delays_ns,117.273
sse,period_ns,7.2727
sse,power_mw,108.992
sse,setup_slack_ns,0.251303
sse,synth_cells,70024
sse,timed_endpoints,131773
sse,wire_length_um,4.08995e+06
