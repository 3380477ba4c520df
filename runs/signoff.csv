name,figure,value
flit_engine,bench_replay_held_flits,10
flit_engine,bench_replay_latency_cycles,55.42
flit_engine,bench_replay_probe_latency_cycles,27.7
flit_engine,bench_replay_settled_latency_cycles,28.28
flit_engine,bench_x16_cycles_per_flit,2
flit_engine,bench_x16_latency_cycles,28.89
flit_engine,bench_x4_cycles_per_flit,8.05
flit_engine,bench_x8_cycles_per_flit,3.99
flit_engine,cell_area_um2,8554.57
flit_engine,core_area_um2,15428.3
flit_engine,die_area_um2,15995.7
flit_engine,excepted_endpoints,0
flit_engine,exceptions,2
flit_engine,hold_slack_ns,0.008494
flit_engine,period_ns,1
flit_engine,power_mw,30.5669
flit_engine,setup_slack_ns,0.001735
flit_engine,synth_cells,45645
flit_engine,timed_endpoints,37182
flit_engine,wire_length_um,659761
rx_buffer,bench_replay_held_flits,10
rx_buffer,bench_replay_latency_cycles,55.42
rx_buffer,bench_replay_probe_latency_cycles,27.7
rx_buffer,bench_replay_settled_latency_cycles,28.28
rx_buffer,bench_x16_cycles_per_flit,2
rx_buffer,bench_x16_latency_cycles,28.89
rx_buffer,bench_x4_cycles_per_flit,8.05
rx_buffer,bench_x8_cycles_per_flit,3.99
rx_buffer,cell_area_um2,10607.3
rx_buffer,core_area_um2,28586.1
rx_buffer,die_area_um2,29326.2
rx_buffer,excepted_endpoints,1880
rx_buffer,exceptions,6
rx_buffer,hold_slack_ns,-0.104008
rx_buffer,max_delays_ns,0.909
rx_buffer,period_ns,1
rx_buffer,power_mw,285.182
rx_buffer,setup_slack_ns,-0.385387
rx_buffer,synth_cells,66236
rx_buffer,timed_endpoints,50579
rx_buffer,wire_length_um,1.05758e+06
