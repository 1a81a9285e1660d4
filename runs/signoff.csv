name,figure,value
ciip_eval,bench_candidate_interval,64
ciip_eval,bench_candidate_latency,242
ciip_eval,bench_commit_latency,4
ciip_eval,bench_cu_turnaround,298
ciip_eval,bench_cycles,6622
ciip_eval,bench_lanes,4
ciip_eval,candidate_interval_ratio,1
ciip_eval,candidate_latency_excess,-8
ciip_eval,cell_area_um2,29666.3
ciip_eval,core_area_um2,80705.5
ciip_eval,die_area_um2,84214.1
ciip_eval,excepted_endpoints,5791
ciip_eval,exceptions,17
ciip_eval,hold_slack_ns,-0.003897
ciip_eval,max_delays_ns,10.943
ciip_eval,outline_ratio_error_um,0
ciip_eval,period_ns,0.943
ciip_eval,power_mw,143.128
ciip_eval,setup_slack_ns,0.001736
ciip_eval,synth_cells,173029
ciip_eval,timed_endpoints,120114
ciip_eval,wire_length_um,1.33527e+06
