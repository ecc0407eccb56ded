name,figure,value
wallowa,bench_pixels_per_cycle,0.492
wallowa,bench_window_latency_cycles,11
wallowa,cell_area_um2,22897
wallowa,core_area_um2,5.4643e+05
wallowa,die_area_um2,5.4973e+05
wallowa,excepted_endpoints,0
wallowa,exceptions,1
wallowa,hold_slack_ns,0.001427
wallowa,period_ns,0.678
wallowa,power_mw,833.19
wallowa,setup_slack_ns,-0.03833
wallowa,synth_cells,79347
wallowa,timed_endpoints,1.4209e+05
wallowa,wire_length_um,5.0821e+06
warp_engine,bench_pixels_per_cycle,0.492
warp_engine,bench_window_latency_cycles,11
warp_engine,cell_area_um2,16205
warp_engine,core_area_um2,25133
warp_engine,die_area_um2,25866
warp_engine,excepted_endpoints,0
warp_engine,exceptions,1
warp_engine,hold_slack_ns,0.000739
warp_engine,period_ns,0.678
warp_engine,power_mw,66.026
warp_engine,setup_slack_ns,0.003249
warp_engine,synth_cells,85089
warp_engine,timed_endpoints,1.0855e+05
warp_engine,wire_length_um,4.3213e+05
