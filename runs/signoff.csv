name,figure,value
wallowa,bench_pixels_per_cycle,0.492
wallowa,bench_window_latency_cycles,11
wallowa,cell_area_um2,22583.4
wallowa,core_area_um2,546426
wallowa,die_area_um2,549731
wallowa,excepted_endpoints,0
wallowa,exceptions,1
wallowa,hold_slack_ns,-0.04681
wallowa,period_ns,0.678
wallowa,power_mw,834.278
wallowa,setup_slack_ns,-2.14892
wallowa,synth_cells,78880
wallowa,timed_endpoints,141946
wallowa,wire_length_um,5.22381e+06
warp_engine,bench_pixels_per_cycle,0.492
warp_engine,bench_window_latency_cycles,11
warp_engine,cell_area_um2,16189.6
warp_engine,core_area_um2,25133.1
warp_engine,die_area_um2,25866.1
warp_engine,excepted_endpoints,0
warp_engine,exceptions,1
warp_engine,hold_slack_ns,0.000215
warp_engine,period_ns,0.678
warp_engine,power_mw,65.8005
warp_engine,setup_slack_ns,0.004104
warp_engine,synth_cells,85089
warp_engine,timed_endpoints,108551
warp_engine,wire_length_um,432295
