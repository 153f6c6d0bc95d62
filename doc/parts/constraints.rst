Timing constraints
==================

kilim-HRE is timed in three modes, each with its own SDC in ``constraints/``:
``kilim_func.sdc`` for functional mode, and ``kilim_shift.sdc`` and ``kilim_capture.sdc`` for
the two scan modes. Sign-off (``signoff/kilim.toml``) reads each of them at the slow corner
with maximum RC, the fast corner with minimum RC and the typical corner. The flow reads a
fourth file, ``kilim_flow.sdc``, described at the end. The budgets below are worked out from
the kit's Liberty figures.

Clocks and modes
----------------

========== =================================== ========= ================ =====================
clock      defined on                          func      shift, capture   relation
========== =================================== ========= ================ =====================
core_clk   port ``core_clk``                   10 ns     20 ns            main and test clock
out_clk    port ``out_clk``, from ``core_clk`` 10 ns     20 ns            forwarded
in_clk     port ``in_clk``                     10 ns     (not created)    asynchronous
ring_clk   port ``ring_clk``                   100 ns    (not created)    asynchronous
========== =================================== ========= ================ =====================

``out_clk`` leaves on its own output pad straight from the ``core_clk`` input pad, ahead of the
core tree, so it is a generated clock on the ``out_clk`` port and the output link's budgets
count from its edge there. In shift and capture the ``in_clk`` and ``ring_clk`` domains run on
the gated clocks of groups 0 and 3 through their clock muxes, so the test clock is the only
clock and the two pads carry nothing that is timed.

The mode pins are held by case analysis:

======== =========== =========
mode     test_mode   scan_en
======== =========== =========
func     0           0
shift    1           1
capture  1           0
======== =========== =========

In func ``scan_en`` acts only through an AND with ``test_mode``, so holding it at 0 changes no
timed path. It only keeps the timer from reporting a free input.

Every port budget in the locked limits counts from the clock at its pin, so the SDCs give
each delay against the clock itself, and none is moved to the registers' mean arrival with
``at_mean_arrival``.

Every clock has 0.3 ns of setup and 0.05 ns of hold uncertainty, and every cell and net is
derated by 5% early and late. The kit ships slow, typical and fast views of the pads and
memories, so nothing is timed from a typical view alone. Every output drives the 10 pF board
load. The interface gives no edge rate for the inputs, so we take 1.0 ns at every input pin.
This figure matters, because the input pad's falling delay grows with it (0.65 ns at a 0.12 ns edge, 1.21 ns at 1.0 ns and 1.92 ns at 2.0 ns, slow
corner).

Liberty figures
---------------

These are the figures that the budgets use, read from the kit's Liberty by OpenSTA with no
wire. Derated figures in the budgets below are 5% above these (late) or below them (early).

============================================= ============= =============
arc                                           slow          fast
============================================= ============= =============
``sg13g2_IOPadIn`` pad to p2c, 1.0 ns edge    0.10 / 1.21   0.04 / 0.91
``sg13g2_IOPadOut30mA`` c2p to pad, 10 pF     3.9 / 4.2     1.85
``sg13g2_mux2_2`` (clock mux)                 0.18          0.08
``sg13g2_buf_8`` (one tree level)             0.11          0.05
``sg13g2_dfrbpq_1`` clock to Q, into a pad    0.42          0.18
``sg13g2_dfrbpq_1`` setup                     0.23          0.08
``sg13g2_dlygate4sd3_1``, one stage           0.53 / 0.62   0.23 / 0.26
============================================= ============= =============

Two figures are given as rise / fall. All times are in ns.

============ ================================== ===================== =====================
memory       kit cell                           clock to output, slow clock to output, fast
============ ================================== ===================== =====================
history      RM_IHPSG13_2P_512x32_c2_bm_bist    6.56                  2.39
tile banks   RM_IHPSG13_1P_256x32_c2_bm_bist    5.12                  1.88
head table   RM_IHPSG13_2P_512x16_c2_bm_bist    6.36                  2.32
chain table  RM_IHPSG13_2P_1024x32_c2_bm_bist   7.41                  2.72
window banks RM_IHPSG13_2P_256x32_c2_bm_bist    5.25                  1.91
============ ================================== ===================== =====================

The memory figures are for a 0.15 ns clock edge and one flop as the load. The fast views are
characterized at -55 C and serve the fast corner at -40 C. Address and data setup at the
memories is below zero (about -0.6 ns for typical slews), while the enables need 0.3 to
0.4 ns.

Input link
----------

``in_data`` and ``in_valid`` arrive between 0 and 4.5 ns after the ``in_clk`` edge at its pin.
In func the input register is clocked through the ``in_clk`` pad, the clock mux and one buffer
level, 0.39 ns at the slow corner. Its setup budget is therefore

    10 + 0.37 (clock, early) - 0.3 - 0.23 (setup) - 4.5 - 1.27 (pad, falling, late) = 4.08 ns

for wiring and whatever hold delay the data needs. In func the hold check asks for 0.25 ns of
delay at the slow corner (the clock arrives 0.41 ns late against 0.10 ns through the pad) and
0.14 ns at the fast corner.

In test mode the same pins are scan inputs and ordinary inputs with a minimum of 0 ns at the
test clock's pin. The registers behind them are then clocked from the core tree, or from the
group 0 test clock through the ``in_clk`` domain's tree, about 1.6 ns after the pin at the
fast corner. That hold delay does not fit into the functional budget above, so each pin has a
test-mode branch of eight delay cells (about 1.9 ns at the fast corner), which a kit
multiplexer selects only when ``test_mode`` is 1 (see Input link pins in test mode). In func
the case analysis on ``test_mode`` removes the branch, and in shift and capture it removes the
direct input.

in_ready
--------

``in_ready`` must be valid 4.0 ns before the next ``in_clk`` edge, into 10 pF, so from the
``in_clk`` edge at its pin to ``in_ready`` at its pin there are 10 - 4.0 - 0.3 = 5.7 ns. At the
slow corner, late-derated:

=================================== ========
step                                ns
=================================== ========
``in_clk`` pad                      0.11
clock mux                           0.19
one buffer level                    0.11
clock to Q                          0.44
output pad into 10 pF               4.42
total                               5.27
=================================== ========

That leaves 0.43 ns for the wires and for anything more in the clock path, which is why the
input register and the ``in_ready`` flop are clocked through a single buffer level after the
mux and placed between the ``in_clk`` and ``in_ready`` pads, and the FIFO is written from that
register instead of from the pins. Sign-off checks this as the ``in_ready`` output budget in
func at the slow corner.

Output link
-----------

``out_data`` and ``out_valid`` must meet 4.0 ns before the next ``out_clk`` edge at its pin.
Because ``out_clk`` goes through the same kind of output pad as the data, the pad delays
cancel and the budget is set by the core tree's insertion delay L at the pad register:

    arrival  = 0.15 (core_clk pad) + L + 0.44 (clock to Q) + 4.42 (pad) = 5.01 + L
    required = 10 + 4.06 (out_clk at its port, early) - 0.3 - 4.0 = 9.76

So L may be up to 4.7 ns, and with the specification's 3.5 ns we keep 1.2 ns for the wires
from the pad register to the pads. The output hold (a minimum of 0 ns) holds by about the
tree's insertion delay at either corner, since the data passes the whole core tree and the
clock does not.

``out_ready`` arrives up to 4.5 ns after ``out_clk`` at its pin, and ``out_clk`` reaches its
pin about 5.4 ns after the ``core_clk`` edge (slow corner, late: the pad, the buffer line and
the output pad into 10 pF), so the pin changes up to 9.9 ns after that edge. Through its input
pad (1.3 ns), the kept multiplexer (0.3 ns) and about 0.9 ns of logic to the pad register's
load select, it arrives at about 12.4 ns. With the pad register on the core tree's mean
(about 3.1 ns late, 2.9 ns early-derated) the requirement is
10 + 2.9 - 0.3 - 0.35 = 12.25 ns, which misses. The clock tree stage therefore clocks the
output link's registers at 3.4 ns (late-derated), as late as the 3.5 ns insertion limit
allows, which gains about 0.3 ns. Their ``out_data`` budget above keeps over 1 ns.

In capture ``out_ready`` is a plain input with a minimum of 0 ns at the test clock's pin. The
pad register's clock is then about 3.7 ns later (slow, late-derated), so the pin's change would
break hold by that much, and 3.7 ns of delay on the functional path would use up its 2 ns of
setup margin. The RTL therefore gives ``out_ready`` a second branch through eight delay cells,
which the multiplexer selects only when ``test_mode`` is 1. Its earliest arrival is 4.51 ns at
the slow corner and 1.95 ns at the fast corner, against a hold requirement of about 3.64 ns and
1.7 ns for a tree of 3.5 ns (slow) and 1.6 ns (fast). In func the case analysis on
``test_mode`` removes the delayed branch, and in capture it removes the direct one.

Register ring
-------------

``ring_din`` and ``ring_latch`` arrive up to 40 ns after the ``ring_clk`` edge, and
``ring_dout`` must be valid 40 ns before the next edge, at 100 ns. Either side leaves over
50 ns, and the hold delay that the inputs need in func (about 0.25 ns) and in test mode (about
3.7 ns, as for the input link) costs nothing that matters.

Status pins and reset
---------------------

The status pins are levels that the board samples through its own synchronizers, so in func
they carry no clock budget. ``set_max_delay`` bounds them to one core period from the
``core_clk`` pin: 0.15 + 3.5 (tree) + 0.44 + 4.42 = 8.5 ns at the slow corner leaves 1.5 ns. In
shift and capture they take the 8 ns budget of every other pin.

``rst_n`` is asserted with no clock running and released through a synchronizer in each domain
(in test mode, straight through the bypass muxes while the test clock is stopped). It has no
clock budget and no hold check. A bound of 10 ns from the pin, without clock latency, keeps the
ring's shift register, which is reset straight from the pin, out of reset well inside the
20 ns before the first ``ring_clk`` edge, and bounds the reset tree that reaches every flop in
test mode.

Test modes
----------

In shift and capture every signal pin has 0 to 8 ns at the test clock's pin, 20 ns apart. The
scan outputs on ``out_data[7:0]`` leave the last flop of each chain through the scan-out
multiplexer: 0.15 + 3.5 + 0.44 + 0.2 + 4.42 = 8.7 ns against 20 - 8 - 0.3 = 11.7 ns. The inputs'
setup is easy, and their hold is the 3.7 ns of delay worked out for the input link. The test
clock reaches the groups through their clock gates, so each group is timed on every test clock
edge. In shift this is pessimistic, since a group is clocked only on every fourth edge.

Memory reads
------------

A memory output must reach its register within the core period less uncertainty, the
late-derated clock to output and the flop's setup:

================== =================== ========================================
memory             left for the path   path
================== =================== ========================================
chain table        1.72 ns             registered read; the chain walk feeds the
                                       half-word select back to the address,
                                       whose setup of about -0.6 ns leaves 2.5 ns
                                       for the select and its wires
head table         2.82 ns             bypass multiplexer in front of the register
history            2.61 ns             registered read
window banks       3.99 ns             registered read
tile banks         4.12 ns             registered read
================== =================== ========================================

These figures take the memory's clock pin and the register's as equal, and any skew between
the two comes out of them. Clocking a memory up to about 0.5 ns early gives that time to its
read, while its address and data, with several ns to spare, can lose it. The chain table
binds, so its pins face the compressor with short wires.

Exceptions
----------

Every exception in the sign-off files has its reason in a comment right above it. Those that
act between clocks bound the path with ``set_max_delay -ignore_clock_latency`` and remove
only the hold check, and no clock group or false path removes a setup bound between the
asynchronous clocks.

=================== ====================================================== ===================================
modes               exception                                              reason
=================== ====================================================== ===================================
func                ``test_mode`` held at 0                                functional mode
func                ``scan_en`` held at 0                                  acts only through ``test_mode``
shift               ``test_mode`` at 1, ``scan_en`` at 1                   scan shift
capture             ``test_mode`` at 1, ``scan_en`` at 0                   scan capture
all                 ``rst_n``: maximum 10 ns, no hold                      asynchronous reset, see above
func                status pins: maximum 10 ns                             sampled through the board's
                                                                           synchronizers
func                ``in_clk`` to ``core_clk``: maximum 5 ns, no hold      write pointer in Gray code through
                                                                           a two-stage synchronizer, FIFO
                                                                           words read only behind it, and
                                                                           the in_clk side of the FIFO reset
func                ``core_clk`` to ``in_clk``: maximum 5 ns, no hold      read pointer in Gray code through a
                                                                           two-stage synchronizer, and the
                                                                           core side of the FIFO reset
func                ``ring_clk`` to ``core_clk``: maximum 5 ns, no hold    latch request through a two-stage
                                                                           synchronizer, holding register
                                                                           still while it is open
func                ``core_clk`` to ``ring_clk``: maximum 5 ns, no hold    acknowledge through a two-stage
                                                                           synchronizer, status snapshot
                                                                           still until the next latch
=================== ====================================================== ===================================

Half a core period bounds the Gray pointers' bit skew well inside one period of either clock,
and keeps each FIFO word and each setting settled long before the synchronized pointer or
request that lets the other side read it. The crossings themselves are listed in the sign-off
configuration, with the scheme that each must have in the netlist.

Flow constraints
----------------

The flow reads ``kilim_flow.sdc`` in place (it sources ``kilim_func.sdc`` beside it, so a copy
elsewhere will not load). Until the clock tree is built it is the functional mode. Once
``::clock_tree_built`` is set and the file is read again, it frees ``test_mode`` and
``scan_en`` so that hold repair also sees the scan paths, the chain hops between groups and
the test-mode inputs:

- Each clock mux output gets two generated clocks, the functional one and the gated test
  clock, in logically exclusive groups. They are created only after the tree is built,
  because the tree builder stops on two generated clocks at one pin (CTS-0114).
- The functional mux clocks keep the 5 ns bounds against ``core_clk``.
- Every input gets a minimum of 0 ns against ``core_clk`` as well, so hold repair sees the
  test modes' input hold. The test minimum of ``out_ready``, ``in_data`` and ``in_valid`` is
  cut on the direct input of their hold branch multiplexers, and their functional budgets on
  the delayed one.
- ``in_data`` reaches core flops only as a scan input, so the input link's budget does not
  apply there. Scan hops into and out of the muxed domains are cut on the functional mux
  clocks.
- No path starts at ``test_mode`` or ``scan_en``.
- ``out_clk``'s pad paths are left to sign-off: with both corners loaded, the generated
  clock's latency mixes the corners' delays, and those paths have nothing for repair to
  change.

Sign-off never reads this file. It holds the mode pins by case analysis in each of its three
modes instead.

What is not verified
--------------------

The early sign-off run (``signoff run signoff/kilim.toml --early``) holds these files to the
specification's limits on a synthesized netlist, with ideal clocks. The budgets above rest on
Liberty figures with no wires and on a core tree of 3.5 ns, so they are estimates until the
routed layout is timed. The input link's margin of 0.2 ns between its functional setup and its
test-mode hold is the first of them to check there.
