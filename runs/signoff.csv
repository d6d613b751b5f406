name,figure,value
sse,bench_estimate_cycles,1536
sse,bench_mbist_cycles,2612
sse,cell_area_um2,1.3633e+06
sse,core_area_um2,3.66131e+06
sse,die_area_um2,3.74643e+06
sse,excepted_endpoints,9362
sse,exceptions,45
sse,hold_slack_ns,0.064545
sse,max_delays_ns,117.273
sse,period_ns,7.2727
sse,power_mw,83.6962
sse,setup_slack_ns,0.145288
sse,synth_cells,69750
sse,timed_endpoints,131583
sse,wire_length_um,4.53336e+06
