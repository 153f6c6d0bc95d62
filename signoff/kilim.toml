# kilim-HRE chip, flat with its pad ring

include = "signoff/kilim.limits.toml"
design = "design.json"

[files]
synth = "build/kilim/1_synth.v"
odb = "build/kilim/final.odb"
gds = "build/kilim/final.gds"

# Pads are timed by the kit's I/O Liberty at each corner. The memories find
# their own views by role, so their fast view at -55 C serves the fast corner.

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/kilim_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kilim_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kilim_capture.sdc"]

# Memories, simulated by our own models, which fail on a same-word access
# from both ports where the kit's model returns the old word

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/sram_2p_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v", "tb/models/sram_1p_model.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v", "tb/models/sram_2p_model.v"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "tb/models/sram_2p_model.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/models/sram_2p_model.v"]

# The output pads drive the 10 pF board load, above their Liberty limit and
# inside their delay tables.
[[timing.macro_pin]]
name = ["u_pad_in_ready/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_ring_dout/pad", "u_pad_status_*/pad"]
reason = "the board load of 10 pF lies above the pads' own capacitance limit"

# The output link's registers hang about 1 ns below their group's tree, so
# that out_ready, which arrives 4.5 ns after out_clk at its pin, reaches the
# pad register's load select in time.
[[timing.offset]]
name = ["u_out_link.*"]
reason = "the output link's registers are clocked about 1 ns after the core tree's mean for out_ready's input budget, and out_data's output budget has the time to spare"

# The input link's port registers hang one buffer below the in_clk
# multiplexer, the rest of the domain two, because in_ready's output budget
# leaves one buffer level for the tree.
[[timing.offset]]
name = ["u_in_link.held*", "u_in_link.in_ready*"]
reason = "the input register and the in_ready flop are clocked about 0.4 ns ahead of the in_clk domain's mean, since in_ready's output budget leaves one buffer level for their tree"

# Crossings

# The ring's shift register leaves reset straight from the pin, because
# ring_clk runs only during accesses and a synchronized release would lose
# the first bits. The first ring_clk edge follows rst_n by at least 20 ns.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reg_ring.shift_reg"]
modes = ["func"]
reason = "the ring's shift register is released straight from the pin, 20 ns ahead of the first ring_clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses every reset synchronizer, and the tester moves rst_n only while the test clock is stopped"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held at one level for the whole of each mode"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "held at one level for the whole of each mode, and gated by test_mode outside the test modes"

# Synthesis shares the top bit of each FIFO pointer between its binary and
# Gray registers and keeps either name, so the pointers are named by pattern
# and held to their synchronizers by "to".
[[crossing]]
scheme = "synchroniser"
from = ["u_in_link.write_*"]
to = ["u_in_link.g_write_sync*"]
reason = "input FIFO write pointer in Gray code, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_link.read_*"]
to = ["u_in_link.g_read_sync*"]
reason = "input FIFO read pointer in Gray code, synchronized into in_clk"

[[crossing]]
scheme = "qualified"
from = ["u_in_link.storage"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.request"]
reason = "latch request toggle, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.ack"]
reason = "acknowledge toggle, synchronized into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.hold"]
reason = "the holding register stays still while a request is open, and the core copies it on the synchronized request"

# Synthesis merges the snapshot's settings bits into the settings registers,
# so the snapshot is named by its end.
[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.*"]
to = ["u_reg_ring.shift_reg"]
reason = "the status snapshot stays still from the acknowledge to the next latch, which is taken only once the synchronized acknowledge has returned"

# The input FIFO's two sides share one reset, so each side's synchronized
# reset also clears the other side. At its release every flop behind it
# already holds its next value (pointers, in_ready and the synchronizers'
# inputs are all 0 and stay so), except the core-running synchronizer, whose
# second stage settles it.
[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.u_sync.stage2"]
reason = "the core reset also clears the in_clk side of the input FIFO, where every flop holds its next value at the release"

[[crossing]]
scheme = "other"
from = ["u_in_reset_sync.u_sync.stage2"]
reason = "the in_clk reset also clears the core side of the input FIFO, where every flop holds its next value at the release"

# Scan is stitched after global placement. The chains start at in_data[7:0]
# and end at out_data[7:0], through multiplexers that the RTL already has.
[[inserted]]
hold = { scan_en = 0 }
ports = ["in_data[0]", "in_data[1]", "in_data[2]", "in_data[3]", "in_data[4]", "in_data[5]", "in_data[6]", "in_data[7]",
         "out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]", "out_data[4]", "out_data[5]", "out_data[6]", "out_data[7]"]
stage = "layout"
reason = "the DFT stage swaps flops for scan flops and stitches the chains after global placement"

# Registers that synthesis renames
[[retimed]]
registers = ["u_rotator.g_array*.u_array.matrix"]
reason = "Yosys merges the 32 row ports of each transpose array and widens it to eight words of 128 bits, so the netlist's flop matrix[w][c] holds the RTL's row 4w + c/32, column c mod 32, and pairing by instance name takes the wrong row"

[[retimed]]
registers = ["u_decoder.u_issue.chunk_kind"]
reason = "Yosys recodes the chunk kind one-hot and drops the literal state's bit, so the netlist's bits 1 and 2 are the window and history states, and bit 1 keeps the RTL's name with another meaning"

# Power comes from the bench's run named workload, in the first mode (func),
# which is signoff's default. Only the window that the run prints counts: whole
# noise tiles in which the decoder, rotator and compressor all stream, without
# the head-table clear and the pipeline's fill and drain. Sign-off reads the two
# figures from a first run of the workload on the final netlist, so the window
# follows that netlist's own timeline. The shift run prints its window under the
# same names, so signoff/kilim-shift.toml keeps these keys and sets its workload
# and mode.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Lockup latches where a scan chain leaves the in_clk or ring_clk tree
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches hold a chain's bit for half a test-clock cycle where it passes from the in_clk or ring_clk domain's tree to a core group's tree"
