name,figure,value
sse,bench_estimate_cycles,1536
sse,bench_mbist_cycles,2612
sse,cell_area_um2,1.34249e+06
sse,core_area_um2,3.66131e+06
sse,die_area_um2,3.74643e+06
sse,excepted_endpoints,9674
sse,exceptions,45
sse,hold_slack_ns,0.055337
sse,max_delays_ns,117.273
sse,period_ns,7.2727
sse,power_mw,80.7855
sse,setup_slack_ns,0.236191
sse,synth_cells,68283
sse,timed_endpoints,132424
sse,wire_length_um,4.08011e+06
sse-150,bench_estimate_cycles,1536
sse-150,bench_mbist_cycles,2745
sse-150,cell_area_um2,1.40276e+06
sse-150,core_area_um2,3.66131e+06
sse-150,die_area_um2,3.74643e+06
sse-150,excepted_endpoints,10022
sse-150,exceptions,45
sse-150,hold_slack_ns,0.070963
sse-150,max_delays_ns,116.667
sse-150,period_ns,6.6666
sse-150,power_mw,92.8499
sse-150,setup_slack_ns,0.137174
sse-150,synth_cells,69514
sse-150,timed_endpoints,134086
sse-150,wire_length_um,4.23398e+06
