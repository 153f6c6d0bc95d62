# Functional mode

# core clock and its forwarded copy
create_clock -name core_clk -period 10.0 [get_ports core_clk]

# out_clk leaves on its own pad straight from the core_clk pad, ahead of the
# core tree, so the output link's budgets count from its edge at the port.
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]

# link and ring clocks
create_clock -name in_clk -period 10.0 [get_ports in_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# mode pins

# The clock muxes, reset bypasses, scan-out muxes and the out_ready hold
# branch all take their functional inputs.
set_case_analysis 0 [get_ports test_mode]

# scan_en acts only through an AND with test_mode, so holding it low here
# changes no timed path and leaves no free input.
set_case_analysis 0 [get_ports scan_en]

# reset

# rst_n is asserted with no clock running and released through each domain's
# synchronizer, so it gets no clock budget and no hold check. Its spread is
# bounded so that the ring's shift register, which is reset straight from the
# pin, leaves reset well inside the 20 ns before the first ring_clk edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# input link, against in_clk at its pin
set link_inputs [get_ports {in_data[*] in_valid}]
set_input_delay -clock in_clk -max 4.5 $link_inputs
set_input_delay -clock in_clk -min 0.0 $link_inputs
set_output_delay -clock in_clk -max 4.0 [get_ports in_ready]
set_output_delay -clock in_clk -min 0.0 [get_ports in_ready]

# output link, against out_clk at its pin
set link_outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 4.0 $link_outputs
set_output_delay -clock out_clk -min 0.0 $link_outputs
set_input_delay -clock out_clk -max 4.5 [get_ports out_ready]
set_input_delay -clock out_clk -min 0.0 [get_ports out_ready]

# register ring, against ring_clk at its pin
set ring_inputs [get_ports {ring_din ring_latch}]
set_input_delay -clock ring_clk -max 40.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# status pins

# The board samples these levels through its own synchronizers, so they get
# a bound instead of a clock budget: one core period from the core_clk pin.
set_max_delay 10.0 -to [get_ports {status_busy status_error status_tile_in status_tile_out}]

# input FIFO crossings

# in_clk is asynchronous to core_clk. The write pointer reaches the core in
# Gray code through a two-stage synchronizer, and a FIFO word is read only
# once that pointer covers it. Half a core period bounds the pointer's bit
# skew and keeps every word settled before its pointer arrives. The in_clk
# side's release of the shared FIFO reset takes the same bound.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks core_clk]

# The read pointer goes back to in_clk the same way, in Gray code through a
# two-stage synchronizer, with the same bound on its bit skew. So does the
# core side's release of the shared FIFO reset.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks in_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks in_clk]

# register ring crossings

# ring_clk is asynchronous to core_clk. The latch request toggles through a
# two-stage synchronizer, and the holding register stays still until the
# acknowledge returns, so the core copies settled bits. Half a core period
# bounds the request and the settings alike.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge toggles back through a two-stage synchronizer, and the
# status snapshot stays still from the acknowledge until the next latch.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan inputs

# The first flop of chain k takes its scan data from in_data[k] through the
# pin's hold branch. Scan enable is 0 here, so that pin captures nothing,
# but the path is still a crossing from in_clk and keeps a bound with no
# hold check: one in_clk period from the pin, which the input delay, the pad
# and the wire to a flop placed by its shift group fit, where the FIFO's
# half period does not. The bound is set through the hold branches rather
# than from the pins, so that in_data stays a synchronous input of the input
# register. Scan data pins exist only once the flow has swapped in the scan
# flops.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins] > 0} {
  set hold_outputs [get_pins {g_in_data_hold*.u_hold.u_mux/X}]
  set_max_delay 10.0 -ignore_clock_latency -through $hold_outputs -to $scan_data_pins
  set_false_path -hold -through $hold_outputs -to $scan_data_pins
}
