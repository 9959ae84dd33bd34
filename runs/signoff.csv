name,figure,value
ime_channel,bench_cycles,5874
ime_channel,bench_line_gbps,12.774
ime_channel,bench_line_rate,1
ime_channel,bench_read_command_cycles,16
ime_channel,bench_read_hit_bound_cycles,20
ime_channel,bench_read_hit_cycles,19
ime_channel,bench_reset_to_request_cycles,262
ime_channel,bench_workload_end_ns,4165.62
ime_channel,bench_workload_start_ns,1665.62
ime_channel,cell_area_um2,5724.34
ime_channel,core_area_um2,17472.7
ime_channel,die_area_um2,18816.4
ime_channel,excepted_endpoints,0
ime_channel,exceptions,4
ime_channel,hold_slack_ns,0.010271
ime_channel,period_ns,1.25
ime_channel,power_mw,36.1124
ime_channel,setup_slack_ns,0.070477
ime_channel,synth_cells,29546
ime_channel,timed_endpoints,35346
ime_channel,wire_length_um,294917
oxlip_ime,bench_cycles,5686
oxlip_ime,bench_gbps,102.502
oxlip_ime,bench_gbps_random,77.517
oxlip_ime,bench_gbps_read,102.4
oxlip_ime,bench_gbps_write,102.4
oxlip_ime,bench_long_reset_answer_ring_cycles,20
oxlip_ime,bench_read_beat_latency_cycles,8
oxlip_ime,bench_reset_sweep_steps,33
oxlip_ime,bench_reset_to_command_cycles,278
oxlip_ime,bench_workload_end_ns,6540.62
oxlip_ime,bench_workload_start_ns,4040.62
oxlip_ime,bench_write_read_latency_cycles,87
oxlip_ime,cell_area_um2,16224.2
oxlip_ime,core_area_um2,301444
oxlip_ime,die_area_um2,303988
oxlip_ime,excepted_endpoints,5084
oxlip_ime,exceptions,16
oxlip_ime,hold_slack_ns,0.006858
oxlip_ime,max_delays_ns,1.25
oxlip_ime,period_ns,1.25
oxlip_ime,power_mw,307.083
oxlip_ime,setup_slack_ns,0.008317
oxlip_ime,synth_cells,61161
oxlip_ime,timed_endpoints,99928
oxlip_ime,wire_length_um,1.60733e+06
