name,figure,value
kilim,bench_depth8_tile_cycles,6326.5
kilim,bench_noise_tile_cycles,2056
kilim,bench_power_from_ns,89985
kilim,bench_power_to_ns,151665
kilim,bench_white_tile_cycles,566
kilim,cell_area_um2,907982
kilim,core_area_um2,2.98754e+06
kilim,die_area_um2,5.9536e+06
kilim,excepted_endpoints,3070
kilim,exceptions,23
kilim,hold_slack_ns,0.056046
kilim,max_delays_ns,15
kilim,period_ns,10
kilim,power_mw,151.141
kilim,setup_slack_ns,0.111186
kilim,synth_cells,48276
kilim,timed_endpoints,44601
kilim,wire_length_um,2.70842e+06
kilim-shift,bench_depth8_tile_cycles,6326.5
kilim-shift,bench_noise_tile_cycles,2056
kilim-shift,bench_power_from_ns,72160
kilim-shift,bench_power_to_ns,216160
kilim-shift,bench_white_tile_cycles,566
kilim-shift,cell_area_um2,907982
kilim-shift,core_area_um2,2.98754e+06
kilim-shift,die_area_um2,5.9536e+06
kilim-shift,excepted_endpoints,3070
kilim-shift,exceptions,23
kilim-shift,hold_slack_ns,0.056046
kilim-shift,max_delays_ns,15
kilim-shift,period_ns,10
kilim-shift,power_mw,51.5793
kilim-shift,setup_slack_ns,0.111186
kilim-shift,synth_cells,48276
kilim-shift,timed_endpoints,44601
kilim-shift,wire_length_um,2.70842e+06
