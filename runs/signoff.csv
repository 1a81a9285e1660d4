name,figure,value
ciip_eval,bench_candidate_interval,64
ciip_eval,bench_candidate_latency,242
ciip_eval,bench_commit_latency,4
ciip_eval,bench_cu_turnaround,298
ciip_eval,bench_cycles,6622
ciip_eval,bench_lanes,4
ciip_eval,candidate_interval_ratio,1
ciip_eval,candidate_latency_excess,-8
ciip_eval,cell_area_um2,29921.7
ciip_eval,core_area_um2,80705.5
ciip_eval,die_area_um2,83327.6
ciip_eval,excepted_endpoints,5791
ciip_eval,exceptions,17
ciip_eval,hold_slack_ns,-0.020363
ciip_eval,max_delays_ns,10.943
ciip_eval,period_ns,0.943
ciip_eval,power_mw,148.579
ciip_eval,setup_slack_ns,-0.066272
ciip_eval,synth_cells,173401
ciip_eval,timed_endpoints,120092
ciip_eval,wire_length_um,1.3574e+06
