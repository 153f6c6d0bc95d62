# Flow constraints, read in place: the functional mode, and once the clock
# tree is built the shift and capture paths too, so that hold repair covers
# every mode

source [file join [file dirname [info script]] kilim_func.sdc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {

  # test mode free

  # Leaving test_mode and scan_en free lets the timer see the scan paths and
  # the test clock muxes. Sign-off holds both in each of its modes.
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]

  # Sign-off holds both still in every mode, so no path starts at them. They
  # stay free only so that the timer sees both sides of every mux they
  # select.
  set_false_path -from [get_ports {test_mode scan_en}]

  # clock mux outputs

  # Each clock mux passes its functional clock or a group's gated test clock.
  # The two are created on the mux output only now, since the tree builder
  # stops on two generated clocks at one pin (CTS-0114). The first replaces
  # the clocks that reach the pin, and the second is added beside it.
  set in_mux [get_pins u_test_clock_ctrl.u_in_clk_mux.u_mux/X]
  create_generated_clock -name in_clk_func -source [get_ports in_clk] -master_clock in_clk -divide_by 1 -combinational $in_mux
  create_generated_clock -name in_clk_test -source [get_ports core_clk] -master_clock core_clk -divide_by 1 -combinational -add $in_mux

  set ring_mux [get_pins u_test_clock_ctrl.u_ring_clk_mux.u_mux/X]
  create_generated_clock -name ring_clk_func -source [get_ports ring_clk] -master_clock ring_clk -divide_by 1 -combinational $ring_mux
  create_generated_clock -name ring_clk_test -source [get_ports core_clk] -master_clock core_clk -divide_by 1 -combinational -add $ring_mux

  set mux_clocks [get_clocks {in_clk_func in_clk_test ring_clk_func ring_clk_test}]
  set_clock_uncertainty -setup 0.3 $mux_clocks
  set_clock_uncertainty -hold 0.05 $mux_clocks

  # A mux passes one of its two clocks at a time, so they never meet.
  set_clock_groups -logically_exclusive -group [get_clocks {in_clk in_clk_func}] -group [get_clocks in_clk_test]
  set_clock_groups -logically_exclusive -group [get_clocks {ring_clk ring_clk_func}] -group [get_clocks ring_clk_test]

  # crossings behind the muxes

  # The functional mux clocks stay asynchronous to core_clk, with the bounds
  # that the functional mode gives their masters.
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks in_clk_func] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks in_clk_func] -to [get_clocks core_clk]
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks in_clk_func]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks in_clk_func]
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks ring_clk_func] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks ring_clk_func] -to [get_clocks core_clk]
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk_func]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk_func]

  # in_data reaches core flops only as a scan input, which has the test
  # clock's budget below and not the input link's.
  set_false_path -from [get_clocks in_clk] -to [get_clocks core_clk]

  # Scan hops into and out of the muxed domains shift only on the test
  # clocks, so the functional mux clocks never time them.
  set scan_inputs [get_pins */SCD]
  set_false_path -from [get_clocks {in_clk_func ring_clk_func}] -through $scan_inputs
  set_false_path -from [get_clocks core_clk] -through $scan_inputs -to [get_clocks {in_clk_func ring_clk_func}]

  # test clock inputs

  # In test mode every input has a minimum of 0 ns at the test clock's pin,
  # which needs hold delay in front of flops on the full core tree.
  set test_inputs [get_ports {in_data[*] in_valid out_ready ring_din ring_latch}]
  set_input_delay -clock core_clk -min 0.0 -add_delay $test_inputs

  # The input link's pins and out_ready meet their test hold on the delayed
  # branch of their multiplexers, which the functional budgets never use, so
  # each budget keeps to its own branch.
  set functional_branches [get_pins {u_out_link.u_ready_mux/A0 g_in_data_hold*.u_hold.u_mux/A0 u_in_valid_hold.u_mux/A0}]
  set test_branches [get_pins {g_in_data_hold*.u_hold.u_mux/A1 u_in_valid_hold.u_mux/A1}]
  set_false_path -hold -from [get_clocks core_clk] -through $functional_branches
  set_false_path -from [get_clocks out_clk] -through [get_pins u_out_link.u_ready_mux/A1]
  set_false_path -from [get_clocks in_clk] -through $test_branches

  # out_clk is generated on its pad from the core_clk pin. With both corners
  # loaded, its latency mixes the two corners' delays, which makes out_data
  # look 2 ns short for setup and for hold. Those paths run from the pad
  # register straight into the pads, with nothing for repair to change, and
  # sign-off checks them one corner at a time, so the flow leaves them out.
  set_false_path -to [get_clocks out_clk]
}
