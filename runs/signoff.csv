name,figure,value
ime_channel,bench_cycles,6914
ime_channel,bench_gbps,102.502
ime_channel,bench_gbps_random,65.587
ime_channel,bench_read_beat_latency_cycles,8
ime_channel,bench_reset_sweep_performed,13
ime_channel,bench_reset_sweep_steps,47
ime_channel,bench_reset_to_command_cycles,278
ime_channel,bench_workload_end_ns,8075.62
ime_channel,bench_workload_start_ns,5575.62
ime_channel,bench_write_read_latency_cycles,80
ime_channel,cell_area_um2,6116.12
ime_channel,core_area_um2,17472.7
ime_channel,die_area_um2,18816.4
ime_channel,excepted_endpoints,0
ime_channel,exceptions,4
ime_channel,hold_slack_ns,0.008384
ime_channel,period_ns,1.25
ime_channel,power_mw,30.8176
ime_channel,setup_slack_ns,0.082164
ime_channel,synth_cells,28706
ime_channel,timed_endpoints,34194
ime_channel,wire_length_um,290601
oxlip_ime,bench_cycles,6914
oxlip_ime,bench_gbps,102.502
oxlip_ime,bench_gbps_random,65.587
oxlip_ime,bench_read_beat_latency_cycles,8
oxlip_ime,bench_reset_sweep_performed,13
oxlip_ime,bench_reset_sweep_steps,47
oxlip_ime,bench_reset_to_command_cycles,278
oxlip_ime,bench_workload_end_ns,8075.62
oxlip_ime,bench_workload_start_ns,5575.62
oxlip_ime,bench_write_read_latency_cycles,80
oxlip_ime,cell_area_um2,14325.6
oxlip_ime,core_area_um2,301444
oxlip_ime,die_area_um2,303988
oxlip_ime,excepted_endpoints,5064
oxlip_ime,exceptions,16
oxlip_ime,hold_slack_ns,0.008188
oxlip_ime,max_delays_ns,1.25
oxlip_ime,period_ns,1.25
oxlip_ime,power_mw,261.915
oxlip_ime,setup_slack_ns,0.016414
oxlip_ime,synth_cells,44834
oxlip_ime,timed_endpoints,74704
oxlip_ime,wire_length_um,1.3796e+06
