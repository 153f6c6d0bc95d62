# kilim-HRE chip: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# 31,000 instances planned; twice that as a ceiling, since synthesis settings move the count by half
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% (24 mV) at 1.25 times each workload's power is 1.6% at the simulated power
ir_drop_pct = 1.6

# Signals route on Metal1 to Metal5. The chip's ports are the kit's bond
# pads on TopMetal2, and the routing check counts ports, so the signal layer
# limit is measured by the project's own check of the routed database.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks. The test clock enters on the core_clk pad at 50 MHz.

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["in_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# Forwarded and any other derived clocks take their master's period
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# Input link, against its forwarded clock in_clk
[[timing.port]]
name = ["in_data*", "in_valid"]
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"

# in_ready takes the output budget
[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

# Output link, against its forwarded clock out_clk
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

# out_ready takes the input budget
[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"

# Register ring, against ring_clk
[[timing.port]]
name = ["ring_din", "ring_latch", "ring_dout"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
against = "pin"

# Scan and every other pin in the test modes, against the test clock
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
against = "pin"

# Board load on every output
[[timing.port]]
name = ["*"]
load_ff = 10000

# Throughput: a random-noise tile at chain depth 1
[[goal]]
figure = "bench_noise_tile_cycles"
max = 2100

# Outline: a ceiling of 2,530 um square on the die. The core's 50% starting
# utilization, which sets the die, is held by the floorplan check.
[[goal]]
figure = "die_area_um2"
max = 6400900
