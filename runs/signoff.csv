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
