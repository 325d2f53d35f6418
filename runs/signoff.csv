name,figure,value
brp,bench_awv_latency_cycles,4
brp,bench_cycles,78018
brp,bench_estimate_valid_cycles,320
brp,bench_feedback_latency_cycles,10
brp,cell_area_um2,9376.81
brp,core_area_um2,25220.5
brp,die_area_um2,26649.3
brp,excepted_endpoints,1773
brp,exceptions,11
brp,hold_slack_ns,0.00619
brp,max_delays_ns,1.5
brp,period_ns,1
brp,power_mw,105.995
brp,setup_slack_ns,0.024563
brp,synth_cells,43958
brp,timed_endpoints,56049
brp,wire_length_um,277904
