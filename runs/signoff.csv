name,figure,value
coot_hzp,bench_config_wait_cycles,6
coot_hzp,bench_decode_lanes,16
coot_hzp,bench_idle_end_ns,2238
coot_hzp,bench_idle_start_ns,238
coot_hzp,bench_latency_cleared,14
coot_hzp,bench_latency_cleared_before_raw,14
coot_hzp,bench_latency_delta16,14
coot_hzp,bench_latency_delta8,14
coot_hzp,bench_latency_raw,14
coot_hzp,bench_latency_raw_after_cleared,14
coot_hzp,bench_quarter_end_ns,3775.5
coot_hzp,bench_quarter_start_ns,703.5
coot_hzp,bench_quarter_tile_cycles,16
coot_hzp,bench_readback_tile_cycles,4
coot_hzp,bench_tile_cycles,4
coot_hzp,bench_wide_tile_cycles,4
coot_hzp,bench_window_end_ns,3783.5
coot_hzp,bench_window_start_ns,711.5
coot_hzp,cell_area_um2,13648.7
coot_hzp,core_area_um2,25757
coot_hzp,die_area_um2,26469.7
coot_hzp,excepted_endpoints,1831
coot_hzp,exceptions,15
coot_hzp,hold_slack_ns,0.000369
coot_hzp,max_delays_ns,14
coot_hzp,period_ns,1
coot_hzp,power_mw,24.9287
coot_hzp,setup_slack_ns,0.020512
coot_hzp,synth_cells,90757
coot_hzp,tile_rate,64
coot_hzp,timed_endpoints,69689
coot_hzp,wire_length_um,536399
