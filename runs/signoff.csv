name,figure,value
brp,bench_awv_latency_cycles,4
brp,bench_cycles,78018
brp,bench_estimate_valid_cycles,320
brp,bench_feedback_latency_cycles,10
brp,cell_area_um2,9402.02
brp,core_area_um2,25220.5
brp,die_area_um2,26649.3
brp,excepted_endpoints,1752
brp,exceptions,10
brp,hold_slack_ns,0.008014
brp,max_delays_ns,1.5
brp,period_ns,1
brp,power_mw,106.005
brp,setup_slack_ns,0.030404
brp,synth_cells,44099
brp,timed_endpoints,56104
brp,wire_length_um,280861
