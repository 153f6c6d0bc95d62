name,figure,value
kilim,bench_depth8_tile_cycles,6326.5
kilim,bench_noise_tile_cycles,2056
kilim,bench_white_tile_cycles,566
kilim,cell_area_um2,914008
kilim,core_area_um2,2.98754e+06
kilim,die_area_um2,5.9536e+06
kilim,excepted_endpoints,3088
kilim,exceptions,23
kilim,hold_slack_ns,0.051017
kilim,max_delays_ns,15
kilim,period_ns,10
kilim,power_mw,139.292
kilim,setup_slack_ns,0.130154
kilim,synth_cells,47432
kilim,timed_endpoints,44874
kilim,wire_length_um,2.61416e+06
kilim-shift,bench_depth8_tile_cycles,6326.5
kilim-shift,bench_noise_tile_cycles,2056
kilim-shift,bench_white_tile_cycles,566
kilim-shift,cell_area_um2,914008
kilim-shift,core_area_um2,2.98754e+06
kilim-shift,die_area_um2,5.9536e+06
kilim-shift,excepted_endpoints,3088
kilim-shift,exceptions,23
kilim-shift,hold_slack_ns,0.051017
kilim-shift,max_delays_ns,15
kilim-shift,period_ns,10
kilim-shift,power_mw,28.422
kilim-shift,setup_slack_ns,0.130154
kilim-shift,synth_cells,47432
kilim-shift,timed_endpoints,44874
kilim-shift,wire_length_um,2.61416e+06
