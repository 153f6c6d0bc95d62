# Settings shared by the physical stages and the floorplan check

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# floorplan
set core_utilization 0.50
set pad_ring_depth 320.0
set pad_width 80.0
# The kit's rules show no marker with pads abutting, supply pads included
# (run record "Pad gap"), so the die for the pads takes no gap.
set pad_gap_min 0.0
set core_ring_space 35.0
set keep_out_fraction 0.2
set remove_abc_buffers 1

# placement grid of the core cells
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# placement
set place_density 0.60
set gpl_timing_driven 1
set gpl_routability_driven 1
set dont_buffer_ports 1
