name,figure,value
kilim,bench_depth8_tile_cycles,6326.5
kilim,bench_noise_tile_cycles,2056
kilim,bench_white_tile_cycles,566
kilim,cell_area_um2,875207
kilim,core_area_um2,3.30851e+06
kilim,die_area_um2,6.4009e+06
kilim,excepted_endpoints,2488
kilim,exceptions,23
kilim,hold_slack_ns,0.005754
kilim,max_delays_ns,15
kilim,period_ns,10
kilim,power_mw,136.982
kilim,setup_slack_ns,-0.317587
kilim,synth_cells,47636
kilim,timed_endpoints,44000
kilim,wire_length_um,2.40445e+06
