Scan and shift groups
=====================

Every flop of kilim-HRE except the stagger counter is a scan flop (``sg13g2_sdfrbpq_1``) and
belongs to one of four shift groups. Each group sits behind its own clock gate at the root of
the core tree, and in shift only one gate opens per test-clock cycle, so no edge clocks more
than about a quarter of the flops. The flops form eight scan chains, two per group. Chain k
shifts in from ``in_data[k]`` and out on ``out_data[k]``.

The flow swaps every flop for its scan twin before the power grid (``flow/scan.tcl``). The
DFT stage (``flow/dft.tcl``) runs on the globally placed database, before detailed placement.
It assigns the groups by location, stitches the chains, inserts the lockup latches and builds
the scan enable. The chain and group definition for the tester is generated from the final
netlist by ``scripts/scan_definition.py``, and it is never written by hand.

Shift groups
------------

The clock gates are the kit's ``sg13g2_slgcp_1`` cells inside ``test_clock_ctrl``. A 2-bit
counter on the ungated test clock enables one gate per cycle in shift (``test_mode`` and
``scan_en`` both 1). In capture and in func all four gates are open.

===== ================================================ ===================== =====================
group gate                                             clock net             region of the core
===== ================================================ ===================== =====================
0     ``u_test_clock_ctrl.g_group[0].u_gate.u_icg``    ``shift_group_clk_0`` south-west, and the
                                                                             whole in_clk domain
1     ``u_test_clock_ctrl.g_group[1].u_gate.u_icg``    ``shift_group_clk_1`` south-east
2     ``u_test_clock_ctrl.g_group[2].u_gate.u_icg``    ``shift_group_clk_2`` north-east
3     ``u_test_clock_ctrl.g_group[3].u_gate.u_icg``    ``shift_group_clk_3`` north-west, and the
                                                                             whole ring_clk domain
===== ================================================ ===================== =====================

The counter is reset by ``rst_n`` (in test mode through the bypass of the core reset
synchronizer). If ``rst_n`` rises while ``core_clk`` is low, the first rising edge after it
clocks group 0, the next group 1, and so on, so group g shifts in the cycles n with
n mod 4 = g. A chain therefore moves one bit every four test-clock cycles.

The in_clk and ring_clk domains are clocked through their test muxes from the gated clocks of
groups 0 and 3, so they belong wholly to those groups. The stage counts them first and assigns
every other flop to a group by location so that the four groups come out equal. The core is cut at the x
coordinate where the west half holds the flops that groups 0 and 3 still need, and each half
is then cut at a y coordinate in the same way. Each group is one compact quarter of the core,
which keeps its gated tree short. The in_link and register ring flops on the core clock are
assigned like any other core flop.

A first synchronizer stage and its second stage always go into the same group and follow each
other in their chain. A first stage then never ends a chain, and its output reaches nothing
but its own second stage. The second stage is found through the first stage's output, because
synthesis names it after the synchronizer's output (``u_sync.q``).

The memories follow the location too. Their enables are forced low while ``scan_en`` is 1 in
test mode, so their group does not matter in shift. On the group of the flops around them,
their clock arrives with that of the registers that take their outputs and drive their
addresses. That matters for the chain table and head table reads, which have the least slack
in the core.

Scan chains
-----------

===== ===== ================ ================= ===========================================
chain group scan in          scan out          flops
===== ===== ================ ================= ===========================================
0     0     ``in_data[0]``   ``out_data[0]``   the in_clk domain, then the south of group 0
1     0     ``in_data[1]``   ``out_data[1]``   the north of group 0
2, 3  1     ``in_data[2,3]`` ``out_data[2,3]`` the south and the north of group 1
4, 5  2     ``in_data[4,5]`` ``out_data[4,5]`` the south and the north of group 2
6     3     ``in_data[6]``   ``out_data[6]``   the ring_clk domain, then the south of group 3
7     3     ``in_data[7]``   ``out_data[7]``   the north of group 3
===== ===== ================ ================= ===========================================

A chain runs through its part of the group in a serpentine over columns, west to east, so
that it ends on the group's east side, toward the output link. With n flops in a box of width
w and height h, c columns cost about c h of vertical wire and n w / 3c of zigzag, so we take c
near the square root of n w / 3h. The first column runs north or south, whichever ends the
chain nearer its scan-out multiplexer. The south part of each group is cut so that both of its
chains hold the same number of flops, counting the in_clk or ring_clk flops that lead chains 0
and 6.

Chain k's first flop takes its scan input from the output of the ``in_data[k]`` pin's
test-mode hold branch (``g_in_data_hold[k].u_hold.u_mux``), which in test mode passes the pad
through eight delay cells, so the first hop needs no hold buffers. The RTL
already has the scan-out multiplexer in the output link (``u_out_link.g_scan_out[k].u_scan_mux``,
selected by ``test_mode``), whose test input the RTL ties low. The stage removes that tie cell
and drives the test input from the chain's last flop.

Lockup latches
~~~~~~~~~~~~~~

The in_clk and ring_clk flops sit behind their clock muxes, so their tree differs from the
core tree of their group. Chains 0 and 6 pass from that tree to the core tree once, after the
last in_clk or ring_clk flop, and a lockup latch sits at each of these two hops
(``u_scan_lockup_0`` and ``u_scan_lockup_6``). It is an ``sg13g2_dllrq_1`` with ``GATE_N`` on
the launching flop's clock, so it is open while that clock is low and holds the old bit
through the high phase. The next flop then takes the old bit whichever tree is late, within
half a test-clock period (10 ns). ``RESET_B`` is tied high by its own tie cell
(``u_scan_lockup_k_tie``). No other chain changes trees.

Scan enable
~~~~~~~~~~~

The scan flops' ``SCE`` pins are driven by ``u_scan_enable``, an AND of ``test_mode`` and
``scan_en`` placed by the ``scan_en`` pad. The interface states that ``scan_en`` is ignored in
func, and a bare ``scan_en`` would let the chains shift there. The flow's SDC holds both pins
by case analysis until the clock tree is built, so repair sees a constant on this net and
would leave some 7,000 scan flops on one gate. The stage therefore builds the tree itself. The
flops are taken in chain order, eight to an ``sg13g2_buf_4`` (``u_scan_enable_L_N`` for level
L), level by level, each buffer at the centre of what it drives.

Names
~~~~~

The checks find everything by query, and the stage gives its cells and nets fixed names:

============================== ========================================================
name                           what
============================== ========================================================
``shift_group_clk_g``          gated clock net of group g (renamed from the unit name
                               that synthesis gave it)
``u_scan_lockup_k``            lockup latch of chain k, with ``u_scan_lockup_k_tie``
``u_scan_enable``              AND of ``test_mode`` and ``scan_en``, net ``scan_enable``
``u_scan_enable_L_N``          scan enable tree buffers, nets ``scan_enable_L_N``
============================== ========================================================

The two stagger counter flops go back to the plain ``sg13g2_dfrbpq_1``, since they must count
in shift and take no part in a chain.

The DFT stage
-------------

``flow/dft.tcl`` reads ``5_spares.odb`` (global placement with the spare cells) and writes ``5_dft.odb`` and ``reports/5_dft.rpt``
(flops per group and chain, lockup latches, memories by group, the scan enable tree and the
wire along each chain). Detailed placement reads ``5_dft.odb`` and legalizes the new cells. The
stage stops with an error if a gate, a clock mux or a scan-out multiplexer is missing, if a
scan flop is already stitched or sits on a clock that is not a test clock, if a chain would end
on a first synchronizer stage, or if the chain lengths differ by more than 2%.

Chain definition for the tester
-------------------------------

``scripts/scan_definition.py`` traces the chains in the final netlist, from each ``in_data``
pad through its hold branch, buffers, flops and latches to the ``out_data`` pad, and writes one plain text
file. It writes nothing and fails if a chain is broken or forked, if there are not eight
chains, or if a chain leaves its group or ends elsewhere than ``out_data[k]``.

============================================================== ================================================
line                                                           meaning
============================================================== ================================================
``test_clock core_clk period_ns 20``                           the test clock and its period
``mode shift test_mode 1 scan_en 1``                           pin values in shift, and likewise for capture
``cycles_per_shift 4``                                         test-clock cycles in which every chain moves a bit
``entry S core_clk C test_mode T scan_en E rst_n R``           step S of test-mode entry, in order
``group G gate GATE shift_cycle C flops N enable NET``         group G shifts in the cycles n with n mod 4 = C,
                                                               its gate opens on the RTL signal NET
``chain K group G scan_in P scan_out P length N lockups M``    one chain, followed by its cells
``cell I NAME``                                                flop I of the chain, counted from the scan input
``lockup NAME``                                                a lockup latch, which holds no bit
``end chain K``                                                end of the chain
============================================================== ================================================

Test mode is entered with ``core_clk`` held low: ``test_mode`` goes to 1 with ``rst_n`` at 0,
``rst_n`` is released, ``scan_en`` is set for shift, and only then does the test clock start, so
its first rising edge is shift cycle 0. The ``make views`` stage writes the file from the final
netlist as ``build/kilim/kilim_chains.txt``, and the own checks' scan shift simulation reads that
same file. A flop whose scan input is inverted on the way would carry the word ``inverted``. The bit shifted
in first leaves at the last cell, so after N shifts of a chain the bit that entered at shift s
is in cell N - 1 - s. The header says which script wrote the file and from which netlist.

Checks
------

``scripts/check_shift_groups.py`` reads the final netlist, traces every flop's clock in shift
(through buffers, and through the clock muxes on their ``test_mode`` side) and every chain, and
prints one line per item:

====================== ========================================================================
item                   passes when
====================== ========================================================================
flop_clocks            every flop is clocked by a group gate or the ungated root, not inverted
flops_per_edge         the busiest shift edge (one group and the stagger counter) clocks at most
                       30% of all flops
in_clk_group           every in_clk flop is in group 0
ring_clk_group         every ring_clk flop is in group 3
chain_paths            no scan path is broken or forked
chain_count            there are eight chains
chain_ports            chain k runs from ``in_data[k]`` to ``out_data[k]``
chain_groups           every chain lies in one group
chain_lengths          the longest chain is at most 2% longer than the shortest
chains_per_group       every group has two chains
flops_on_chains        every scan flop is on exactly one chain
chain_end_stage        no chain ends on a synchronizer's first stage (``*.stage1``)
lockup_latches         every hop between two clock trees has a lockup latch on the launching tree
scan_enable            all scan enables come from one AND of ``test_mode`` and ``scan_en``
====================== ========================================================================

``scripts/scan_shift_sim.py`` simulates the netlist in Icarus in shift mode with the 50 MHz
test clock. Combinational cells come from the kit's Liberty through Yosys. The flops, the
lockup latch and the clock gate are our own models, in which Q follows the clock by 100 ps, so
that a flop behind a deeper branch of the zero-delay clock tree still takes its neighbour's
old bit. The memories use the models in ``tb/models``. The testbench resets the chip with the
clock stopped low, then drives a pseudo-random bit stream into every chain, one bit in each of
its group's cycles as the definition gives them. It checks that every bit arrives on
``out_data[k]`` exactly the chain length times four cycles later, and that no scan output moves
in another group's cycle. Any mismatch or X fails it. By default 64 bits beyond the first one
out are checked on each chain.

The three scripts share ``scripts/scan_netlist.py``, which reads a flat netlist with the pin
directions from the kit's Liberty. ``tests/scan/test_scan_scripts.py`` runs them on a small
netlist of the same structure (``tests/cases/scan_small.v``, eight chains of four flops), which
must pass, and on broken copies of it, each of which must fail on its item:

======================================================== =============================================
copy                                                     fails
======================================================== =============================================
chain 4 takes a bit from a tie cell                      chain_paths, the definition, the simulation
the definition gives chain 2 one flop too many           the simulation
groups 0 and 1 open on one enable                        the simulation
chain 5 moved from group 2 to group 1                    flops_per_edge, chains_per_group
chain 7 one flop short                                   chain_lengths, flops_on_chains
chain 7 ends on a first synchronizer stage               chain_end_stage
the in_clk mux on group 1's clock                        in_clk_group
chain 0 without its lockup latch                         lockup_latches
scan enable straight from ``scan_en``                    scan_enable
======================================================== =============================================

Results
-------

On the globally placed database of the flow's run with 6,858 flops, followed by the flow's
repair and detailed placement:

=============================== ===========================================================
figure                          value
=============================== ===========================================================
flops                           6,532 core, 297 in_clk, 27 ring_clk, 2 stagger counter
flops per group                 1,714 in each
busiest shift edge              1,716 of 6,858 flops (25.0%)
chain lengths                   857 in each chain
lockup latches                  2 (chains 0 and 6)
scan enable tree                981 buffers in 4 levels
core flops moved to a new group 4,349
stage run time                  3 s
=============================== ===========================================================

The shift simulation passed on the detailed-placed netlist (60 s) and on a trial clock tree
built on it (71 s), with 3,684 test-clock cycles and 520 bits checked in each.

What is not verified
--------------------

Hold on the chain hops, the lockup latches and the scan inputs is for the flow's repair after
the clock tree, and sign-off times it at the fast corner. The simulation has no delays, so it
shows the connections and the stagger order, not timing. Capture is not simulated, and no
pattern generation or fault coverage has been run. The last flop of a west chain lies about
1.1 to 1.3 mm from its scan-out multiplexer on the east side, and that wire comes on top of the
8.7 ns that the constraints count for the scan outputs against 11.7 ns. The figures above come
from a placed database, not a routed one.
