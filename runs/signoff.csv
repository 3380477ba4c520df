name,figure,value
flit_engine,bench_replay_held_flits,10
flit_engine,bench_replay_latency_cycles,55.42
flit_engine,bench_replay_probe_latency_cycles,27.7
flit_engine,bench_replay_settled_latency_cycles,28.28
flit_engine,bench_x16_cycles_per_flit,2
flit_engine,bench_x16_latency_cycles,28.89
flit_engine,bench_x4_cycles_per_flit,8.05
flit_engine,bench_x8_cycles_per_flit,3.99
flit_engine,cell_area_um2,8429.84
flit_engine,core_area_um2,15428.3
flit_engine,die_area_um2,15995.7
flit_engine,excepted_endpoints,0
flit_engine,exceptions,2
flit_engine,hold_slack_ns,0.008639
flit_engine,period_ns,1
flit_engine,power_mw,29.1065
flit_engine,setup_slack_ns,-0.002843
flit_engine,synth_cells,45472
flit_engine,timed_endpoints,37206
flit_engine,wire_length_um,593610
