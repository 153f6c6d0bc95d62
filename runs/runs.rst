====
Runs
====

Every run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C)
in func mode unless a column says otherwise. Up to r05 it was read with ideal clocks and
placement parasitics; from r07 on, sign-off's figures are read on the routed layout, one mode
and corner a session. Instances count every cell of the synthesized netlist, pads and memories
included.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - instances (without buffers)
     - WNS / TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - first full RTL, uncommitted
     - synthesis
     - 107,767 (50,132)
     - not timed
     - -
     - -
     - -
     - 1,214,480
   * - r02
     - fb7832d with the shift-register rotator
     - synthesis, lanes 8 and 6
     - 47,416 (34,525) and 46,699 (34,019)
     - not timed
     - -
     - -
     - -
     - 698,041 and 690,200
   * - r03
     - 69aab11
     - detailed placement
     - 46,699 (34,019)
     - -2.004 / -231.4
     - -
     - -
     - -
     - 797,429 placed
   * - r04
     - 0b9093d
     - detailed placement
     - 47,093 (34,332)
     - func +0.043 / 0, shift +2.701 / 0, capture +2.701 / 0
     - -
     - -
     - -
     - 796,643 placed
   * - r05
     - 0f18ea1
     - detailed placement
     - 47,501 (34,750)
     - func +0.095 / 0, shift +1.930 / 0, capture +1.930 / 0
     - -
     - -
     - -
     - 805,356 placed
   * - r06
     - placed database of 19:36 (between 97415c1 and 0f18ea1), scratch copy
     - detailed route (back-end trial)
     - -
     - -2.301 / -416.4 at global route
     - -2.155 / -41.6 after repair
     - 0 router violations
     - not run
     - 864,146 after repair
   * - r07
     - 492fc99
     - GDS and sign-off in full
     - 47,659 (34,872)
     - -0.839 / -11.51 (sign-off)
     - +0.034 shift and capture, fast
     - 0
     - 0 router; deck below
     - 872,696 final
   * - r08
     - f7fef92
     - GDS and sign-off in full
     - 47,659 (34,872)
     - -0.318 / -3.56 (sign-off)
     - +0.006 at the fast corner, every mode
     - 0
     - 0 router; deck below
     - 875,207 final
   * - r09
     - 08c699d
     - ECO, stopped (die 2,440 um)
     - 47,601 (34,825)
     - -4.258 / -581.9 at global route, -10.560 / -645.0 routed
     - -
     - 0
     - 0 router
     - 878,471 after repair
   * - r11
     - c00bdcd
     - ECO round 3, stopped by a crash
     - 47,601 (34,825)
     - -0.527 / -5.2 at global route, -3.067 / -148.7 routed, -0.161 / -1.6 after ECO round 1
     - +0.123 (slow, after round 1)
     - 0
     - 0 router, 0 antenna
     - 882,308 after repair
   * - r13
     - 446582b
     - ``make signoff`` from a clean clone: GDS and sign-off in full
     - 47,432 (34,574)
     - +0.041 / 0 (sign-off, func); shift and capture +1.893 / 0
     - +0.016 at the fast corner, every mode
     - 0
     - 0 router, 0 antenna; deck: 1 (Metal2 density)
     - 884,340 final
   * - r14
     - d07e9b0
     - ``make signoff`` from a clean clone: GDS and sign-off in full, SIGNOFF PASS
     - 47,432 (34,574)
     - +0.028 / 0 (sign-off, func); shift and capture +2.280 / 0
     - +0.028 at the fast corner, every mode
     - 0
     - 0 router, 0 antenna; deck: 0
     - 884,262 final
   * - r15
     - 9826847
     - ``make signoff`` from a clean clone: GDS, sign-off in full for ``kilim`` and ``kilim-shift``, SIGNOFF PASS for both
     - 47,432 (34,574)
     - +0.028 / 0 (sign-off, func); shift and capture +2.280 / 0
     - +0.028 at the fast corner, every mode
     - 0
     - 0 router, 0 antenna; deck: 0
     - 884,262 final

Records of r01 to r07 follow.

r01: first synthesis
====================

The whole design was synthesized at full size as soon as every unit existed. ABC's delay
mapping left 57,562 buffers among 107,767 instances, and the rotator alone mapped to about
23,000 cells, because every flop of its four 32 x 32 arrays had a row/column write select
and each array had two 32-bit 32:1 read multiplexers.

::

   instances            107767 (pads 64, macros 9)
   cells                107694    1214480 um2
     of which buffers    57562     476532 um2
   cells without buffers           50132     737947 um2

Fix: the arrays became shift registers that move by rows or by columns (nearest-neighbour
wiring only), and the flow removes ABC's buffers and maps for area. The rotator fell from
23,230 to 13,446 cells in its own synthesis.

r02: COMPARE_LANES
==================

With the final rotator and compressor, the chip was synthesized at 8 and at 6 lanes.

========= =========== ================= ================ ========================
lanes     instances   without buffers   area (um2)       noise tile, unit test
========= =========== ================= ================ ========================
8         47,416      34,525            698,041          2,058 cycles
6         46,699      34,019            690,200          2,056 cycles
5         not built   not built         not built        2,563 cycles
4         not built   not built         not built        3,076 cycles
========= =========== ================= ================ ========================

Both are well above the planned 31,000 instances, mostly because the rotator's arrays need
three cells a bit. Six lanes come nearest while the noise tile stays within 2,100 cycles; 4
and 5 lanes miss it in the compressor's unit test, because the first extension step's round
trip then delays the words it takes. COMPARE_LANES is 6 from commit 69aab11.

r03: first placement
====================

The first placed run met every group but core_clk. Its worst paths ran from the
compressor's decision stage into the insertion stage::

   Startpoint: u_compressor.u_match.decision_pos[0]
   Endpoint:   u_compressor.u_insert.insert_run
   -2.004   slack (VIOLATED)
   wns max -2.004
   tns max -231.398

The port groups also failed (in_ready -0.234, out_data -0.726), because the port registers
were placed far from their pads and drove them through 0.15 to 0.19 pF with 0.9 to 1.2 ns of
slew, which made the pads take 5.0 to 5.35 ns instead of about 4.3.

Fix: the compressor's decision, insertion and packer handoffs were registered and its long
lookups split; a flow stage places every port register on the row site nearest its pad.

r04: placement after the fixes
==============================

Same floorplan, 0b9093d. All func groups meet with ideal clocks; shift and capture setup meet
with margin. Die 2,530 um square (set by the 21 pads of the west and east edges), core
1,819.7 x 1,818.2 um, 44.9% starting utilization of cells and memories. The DFT stage made
four groups of 1,709 or 1,710 flops (25.0% each) and eight chains of 854 or 855 flops with two
lockup latches.

::

   group                      wns         tns   failing
   core_clk                 0.043       0.000         0
   out_clk                  0.668       0.000         0
   in_clk                   0.691       0.000         0
   path delay               2.023       0.000         0

With the forwarded out_clk's pad path counted (4.545 ns late), out_ready misses by 3.084 ns
with the capture clock still ideal, on 37 endpoints. The core tree's insertion delay (about
3 ns) will recover most of that, so it leaves about 0.1 ns; the clock tree stage must clock
the output link's registers late for pin timing, and this stays open until a tree exists.

.. image:: pictures/r04_placed.png
   :width: 500

Not run: clock tree, routing, hold at the fast corner, IR drop, DRC and LVS.

r05: compressor fixes placed
============================

0f18ea1 brings the compressor's depth and flush fixes. The bench now passes every run (depth 8:
6,337 cycles a tile against 6,340 predicted, was 6,637), and the chip still meets func setup at
placement::

   group                      wns         tns   failing
   core_clk                 0.095       0.000         0
   out_clk                  0.664       0.000         0
   in_clk                   0.691       0.000         0
   path delay               1.951       0.000         0

   func: wns 0.095 tns 0.000
   shift: wns 1.930 tns 0.000
   capture: wns 1.930 tns 0.000

out_ready stays at -3.265 ns with its capture clock ideal, as in r04.

.. image:: pictures/r05_placed.png
   :width: 500

r06: first back-end trial
=========================

The back-end stages (clock tree, repair, global and detailed route, ECO, finish) were tried on
a scratch copy of the placed database of 19:36, before the compressor's last fixes, with
propagated clocks. Routing is clean, but timing is not::

   after tree   setup wns -2.032 tns -288.6, hold wns -3.163 tns -147.9
   setup again  setup wns -1.074 tns -117.2, hold wns -3.162 tns -147.9
   hold         setup wns -1.074 tns -125.7, hold wns -2.149 tns -41.7
   hold cells: 299, 4883 um2, 0.57% of 864146 um2 of cells
   global route   setup wns -2.301 tns -416.4, hold wns -2.155 tns -41.6
   antenna violations left: 0
   router violations: 0

A second trial on a still earlier placed database (17:46, before the DFT stage) went through
the ECO stage to a filled GDS with its seal ring and the hand-off views; the kit's density deck
passes on it. Its final timing, one corner a session with nominal extraction: func setup
-0.551 ns (out_ready into the skid register), capture and shift setup -0.436 ns, fast-corner
hold -0.135 ns in func and -0.325 ns in capture (in_data into the input register), insertion
delay 2.83 to 3.19 ns, hold cells 0.49% of cell area. The test-mode in_clk domain is clocked
about 0.5 ns after group 0, so capture hold on in_data competes with the input link's setup
budget: a design conflict still open. No signoff run has read either database, and the full
DRC deck, LVS and IR drop have not been run. The
stages are in the Makefile (``make cts`` to ``make finish``) but outside ``make test``.

r07: first full pass to GDS and sign-off
========================================

The flow of 492fc99 ran from synthesis to the filled GDS with its seal ring in the project's
build, and ``signoff run signoff/kilim.toml`` read the result in full (a copy of the files in
a checkout of 492fc99). Three changes had already come from diagnosing the r06 trial before
this run:

- Hold repair runs with the fast corner alone. With both corners loaded, the clocks generated
  on the test clock multiplexers took the slow corner's latency at the fast corner (3.00 ns
  where the fast corner alone gives 1.63 ns), and hold repair padded the test paths into the
  in_clk and ring_clk domains. Hold cells fell from 259 to 63.
- The input link's pins got test-mode hold branches (RTL, d3b271a), which r06 lacked
  (capture hold -0.325 ns there).
- The global route first overflowed by 992 around the tile bank island, almost all in
  gcells inside the banks, since the banks block Metal1 to Metal4 and carry their supply on
  Metal4. Opening the channel between the bank columns from 40 to 120 um gave 0 overflow in 5
  extra iterations, and 3.35 m of wire against 3.62 m.

Detailed routing finished with 0 router and 0 antenna violations after two diode rounds. The
ECO extracted the routed wires and repaired one corner a session::

   routed (slow)    setup wns -1.816 tns -70.1, hold wns -0.006 tns -0.0, slew misses 73
   repaired (slow)  setup wns -0.360 tns -8.1, hold wns -0.006 tns -0.0, slew misses 65
   routed (fast)    setup wns 2.410 tns 0.0, hold wns -0.070 tns -0.1, slew misses 24
   repaired (fast)  setup wns 2.410 tns 0.0, hold wns 0.031 tns 0.0, slew misses 24

A first ECO run stopped in detailed routing with DRT-0206 (two nets with a pin not reached):
repair had swapped a cell's pins without moving it, and only nets on moved cells had lost
their wires. The ECO now compares every net's pins before and after.

Sign-off (lines from its report)::

   FAIL  crossings    17 of 18 items passed
           fail unlisted/func: 16 crossings with no [[crossing]] entry: in_data[9]
           (asynchronous) to u_in_link.held_word[9] (in_clk)
   FAIL  electrical   10 of 28 items passed
           fail slew/func/slow_1p08V_125C: 23 pins over; worst
           u_compressor.u_window1.g_256x32.u_macro/B_ADDR[5] 1.751 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst
           u_compressor.u_window1.g_256x32.u_macro/A_DOUT[16] 169.9 fF (at most 64)
   FAIL  slack        56 of 57 items passed
           fail setup/func/slow_1p08V_125C: -0.83917 ns, ... to
           u_compressor.u_window1.g_256x32.u_macro/B_ADDR[5]; 59 of 14255 endpoints miss
   FAIL  routing      5 of 6 items passed
           fail top_layer: 50 nets above Metal5: core_clk on TopMetal2 at 1198.000 2425.000 um
   FAIL  gatesim      23 of 24 items passed
           fail final/test=capture: ... shift: ring_dout changed 2 times in 400 cycles
   FAIL  rtl          4 of 6 items passed
           fail registers: 1278 of 6707 registers' next states differ from the RTL
   PASS  lvs, ir (VDD 0.53%, VSS 0.44% at the func workload), power, equiv, clocks, sdc,
         constrained, exceptions, antenna, placement, macros, grid, corners, bench, coverage

Diagnosis and fixes for r08:

- crossings: a maximum delay from a pin makes sign-off take it as asynchronous, and the SDC
  bounded in_data's scan-input paths from the pins. The bound now runs through the hold
  branches' outputs; a crossings run on this layout then passes.
- electrical and the worst setup paths: window bank 1's pins face window bank 0's back across
  60 um, and the placer put its registers beyond bank 0, so its nets ran round it. The
  channel is now 150 um. The ECO also buffers a memory output or a cell with no stronger kind
  at its pin.
- out_ready missed setup by 0.380 ns (skid_word[0]). The output link's registers had reached
  only 3.06 ns after routing for 3.4 ns aimed at on placement parasitics, so the lag now aims
  at 3.85 ns.
- routing top_layer: the 50 nets are the chip's signal pins, whose bond pads are TopMetal2 in
  the kit's pad cells; no signal wire lies above Metal5 (own floorplan check). Listed in
  ``signoff/pending``.
- gatesim and rtl: diagnosed after r08 (see there).

Own checks on this layout (``scripts/own_checks.sh``): reset simulation, insertion delay
(3.059 ns at most, slow corner with the SDC's derates), hold buffers (0.13% of cell area),
flops per shift edge (25.0% in each group), chains (861 and 7 x 860 flops), keep-out and
TM2.bR on the filled GDS all passed; the floorplan check failed its chain trace, which did not
follow hold buffers ahead of the hold branches, and was fixed.

.. image:: pictures/r07_final.png
   :width: 500

r08: second full pass, after r07's fixes
========================================

The flow of f7fef92 (the fixes listed under r07) rebuilt everything from synthesis, and
``signoff run signoff/kilim.toml --record`` read the result in the project's build; the shift
workload ran as ``signoff run signoff/kilim-shift.toml --only lock,power,ir``. Its GDS was
streamed with an intermediate version of the fill near the keep-out (4.5 um squares within
600 um), which was not committed; the committed ``flow/gds.py`` fills denser there. Global route
again had no overflow, detailed routing and the ECO's reroute ended with 0 router and 0
antenna violations, and the ECO took setup at the slow corner from -1.966 to -0.329 ns and
hold at the fast corner from -0.072 to +0.031 ns on the extracted wires::

   routed (slow)    setup wns -1.966 tns -15.9, hold wns -0.010 tns -0.0, slew misses 97
   repaired (slow)  setup wns -0.329 tns -3.3, hold wns -0.010 tns -0.0, slew misses 38
   routed (fast)    setup wns 2.442 tns 0.0, hold wns -0.072 tns -0.2, slew misses 24
   repaired (fast)  setup wns 2.442 tns 0.0, hold wns 0.031 tns 0.0, slew misses 24

Worst slack by mode and corner (ns), from sign-off's reports:

======= ========= ========= ========= ========= ========= =========
mode    setup     setup     setup     hold      hold      hold
        slow      typical   fast      slow      typical   fast
======= ========= ========= ========= ========= ========= =========
func    -0.318    +1.571    +2.470    +0.107    +0.057    +0.006
shift   +2.382    +5.576    +7.306    +0.179    +0.066    +0.006
capture +2.382    +5.576    +7.306    +0.107    +0.057    +0.006
======= ========= ========= ========= ========= ========= =========

What the r07 fixes gained: crossings now pass, the memory output capacitance misses are gone,
and the worst setup path is no longer at the window banks. What is left:

- out_ready still misses by 0.318 ns. Its registers' clock came 0.38 ns later than in r07,
  but the load-select logic got 0.32 ns slower: a three-input gate now drives five loads
  through 36.7 fF in 0.48 ns. The lag also put those 37 registers at 3.636 ns with the late
  derate, over the 3.5 ns insertion limit; the two targets need a shallower load select.
- 23 memory input pins exceed their slew limit at the slow corner (worst 1.939 ns against
  0.595 ns). The ECO buffered their drivers, but judged the result on the old wire's
  parasitics, so the long wire from the new buffer to the memory was not seen.
- Two clock pins reach 160 ps of slew at the typical corner against 150 ps.
- The bench's capture run fails on the final netlist (not on the RTL or the synthesized
  netlist), and the rtl check reports 1,278 registers whose next state differs from the RTL,
  all in the rotator's arrays, its output data, a decoder issue register and 24 history
  inputs; equivalence between the final and the synthesized netlist passes.

The run's verdict was SIGNOFF FAIL: gatesim, rtl, drc (Metal2 density 24.37% in the window at
(400, 400), from the intermediate fill), slack, clocks and electrical failed, mutants and
routing stayed open, and LVS, IR drop (VDD 0.55%, VSS 0.48%; shift workload 0.10% and 0.09%),
power (137 mW; shift workload 29.2 mW), crossings and the rest passed. ``runs/signoff.csv``
holds its main figures, written by ``signoff run --record``. A later run of lock, design,
bench, gatesim and mutants on the same netlists with the bench of 2b1b25a passed all 24
gatesim runs; the committed fill passed the kit's density deck on this DEF, run alone.

The rtl check paired registers by instance name, and synthesis had renamed two groups. Yosys
infers each transpose array as a memory, merges its 32 row ports and widens it to eight words
of 128 bits, so the netlist's flop ``matrix[w][c]`` holds the RTL's row 4w + c/32, column
c mod 32 (every one of the 4,096 flops' inputs traced to its left and upper neighbours under
that mapping). Yosys also recodes the decoder's ``chunk_kind`` one-hot, and its bit 1 keeps
the RTL's name with another meaning; every other decoder difference and the 24 history inputs
followed from that register. Two ``[[retimed]]`` entries in ``signoff/kilim.toml`` name them;
with them the check passed on r07's netlists (6,839 of 6,840 registers proved, the last on
random runs, all 2,044 memory inputs), with equiv still passing, and ``signoff run
--only lock,rtl,equiv`` on r08's netlists then passed rtl (7 of 7 items) and equiv (6 of 6).

Own checks: reset simulation, hold buffers (0.19%), flops per shift edge (25.0%), chains
(861 and 7 x 860), keep-out and TM2.bR on the filled GDS, pin sides and utilization passed;
insertion delay failed at 3.636 ns (the lagged registers; the rest of the tree reaches 2.889 ns).

.. image:: pictures/r08_final.png
   :width: 500

r09: the die at 50%, out_ready through one select
=================================================

The flow of 08c699d ran from a clean clone as ``make signoff``. It brought the changes for the
closure issue's first classes: the die sized for a 50% core now that the kit's DRC asks for no
gap between pads (record "Pad gap"), the output link with one multiplexer between ``out_ready``
and each of its 20 registers, placed beside the ``out_ready`` pad and lagged to 3.45 ns at
placement, buffers at the pin edge of memory inputs whose driver was more than 60 um away,
clock leaves upsized by slew, and the ECO in rounds judged on parasitics extracted again after
each reroute. The floorplan came out as derived::

   die edge: 2320.0 um for the pads, 2438.9 um for a 50% core, 2440 um taken
   core: (355.20 355.32) to (2084.64 2082.78), 1729.44 x 1727.46 um
   utilization: 50.0% of the core (cells and macros), rows 1846724 um2

Placement and the tree went as planned (lagged registers at 3.437 to 3.563 ns, mean 3.505 ns
on placement parasitics; 240 memory input buffers; setup -0.090 ns after repair, hold cells
0.16% of the cell area). Global route had no overflow, but setup read -4.258 ns there against
-0.090 ns after the tree, and -10.560 ns on the routed wires::

   global route   setup wns -4.258 tns -581.9, hold wns -1.391 tns -51.6
   routed (slow)  setup wns -10.560 tns -645.0, hold wns 0.081 tns 0.0, slew misses 198

The worst path ran from the match logic above window bank 0 into the window channel below it.
A ``nand4_1`` at (1803.8, 793.8) um drove one load at (1801.0, 623.7) um, 170 um away in a
straight line, but the bank blocks Metal1 to Metal4 and its supply runs upright on Metal4, so
the route went round the bank's end, with 2.3 ns of slew at global route. The placement
estimate takes such nets straight, so neither repair after the tree nor the placer saw them,
and the flow had no repair between global route and the routed ECO. The same pattern gave the
memory capacitance misses of window bank 0's outputs, whose loads sat in the channel.

The ECO's first setup step reached -5.561 ns, and the run was stopped there. A trial on its
global-route database repaired on the global routes' parasitics, legalized and routed again
from scratch: -4.258 ns became -0.005 ns before the reroute and -0.348 ns (TNS -1.2) after two
rounds, with no overflow. That went into the global-route stage (5a5f500), together with a
buffer at the pin of every memory input whose net has any pin more than 60 um away (bank 1
``A_DIN[26]`` had kept a driver beside the pin that also fed a load beyond the bank) and of
every memory output with a load that far. Not reached in r09: detailed routing after the
repair, the ECO rounds, the GDS and sign-off.

r10 to r12: repair on global routes, the ECO in rounds
======================================================

r10 ran the flow of 5a5f500 at four threads as a look-ahead and was stopped in detailed
routing once r11 had caught up; its figures up to global route equal r11's. r12 (b432981) was
stopped in the clock tree stage when a compressor bug was found (below). r11 ran the flow of
c00bdcd as ``make signoff`` from a clean clone. Its ``checks-negative`` prerequisite would have
failed on a pinout test that still held the 2,530 um die's bond pad coordinates (fixed in
b432981), so its sign-off was never reached.

The repair rounds on global routes worked as the trial on r09 said::

   global route   setup wns -4.572 tns -379.0, hold wns -1.433 tns -53.6
   repair round 0 setup wns -1.045 tns -23.1, hold wns -1.395 tns -50.9
   repair round 1 setup wns -0.527 tns -5.2, hold wns -1.385 tns -52.1

(hold here has both corners loaded, which mixes the test clocks' latencies; the ECO repairs
hold with the fast corner alone). Detailed routing ended with 0 router and 0 antenna
violations. The routed wires still read -3.067 ns at the slow corner, on the same net round
window bank 0 that r09 showed: repair had put a buffer on the gate's input, but the
``o21ai_1`` in the window channel now drove the long way back with 4.3 ns of slew. The ECO's
rounds, each judged on the extracted reroute, then did what r08's single pass could not::

   routed (slow)    setup wns -3.067 tns -148.7, hold wns 0.015 tns 0.0, slew misses 87
   repaired (slow)  setup wns -1.939 tns -15.3, hold wns 0.015 tns 0.0, slew misses 58
   rules after the ECO (slow): 3 pin misses, 0 clock pins over 150 ps
   rules after the ECO (typ): 0 pin misses, 1 clock pins over 150 ps
   rules after the ECO (fast): 0 pin misses, 0 clock pins over 150 ps
   routed (slow)    setup wns -0.161 tns -1.6, hold wns 0.123 tns 0.0, slew misses 27
   repaired (slow)  setup wns 0.026 tns 0.0, hold wns 0.123 tns 0.0, slew misses 26

(the slow corner's slew misses count the pads' own pins, which sign-off holds to their tables).
After round 2 no slew, capacitance or fanout miss was left at any corner and one clock pin
stayed over 150 ps at the typical corner. Round 2's reroute left setup at -0.787 ns on window
bank 1's ``B_ADDR[6]``, which the rounds did not look at, and round 3's setup repair stopped
with a segmentation fault in the global router's dirty-net list during a pin swap. From
6669d1c the rounds also repeat on setup slack at the slow corner and hold slack at the fast
one, the ECO's setup repair makes no pin swaps, and a later round that stops leaves the last
complete database.

A trial that moved cells lying within 150 um of a memory's edge to its other edge when most
of their nets' pins lay beyond it (108 cells) made global route worse (-3.206 ns before and
-3.155 ns after the first repair round), and was dropped.

While this ran, an exploration of the compressor for tests of the mutant survivors found
that window bank 0 skipped the read of row 0 for a probe near a tile's end (design review
DR-19), which missed copies the specification asks for. The fix (f811fbc) changes the
netlist, so the flow's next run starts from synthesis.

r13: one ``make signoff`` from a clean clone
============================================

Commit 446582b was cloned afresh and ``make signoff`` ran once at eight threads: the flow from
synthesis to the filled GDS and the hand-off views (56 minutes), the pad table, the read-back
of every view, the scan and own-check prerequisites, then ``signoff run signoff/kilim.toml
--record``, the shift workload's power and IR drop, the IR reports and the own checks. It
carries the compressor fix (DR-19), the ECO rounds on setup and hold slack, and the clock-leaf
split. Global route had no overflow, and its two repair rounds took setup from -1.019 to
-0.293 ns. Detailed routing and the ECO reroutes ended with no router and no antenna
violation. Two ECO rounds, each judged on the extracted reroute, left no slew, capacitance or
fanout miss at any corner::

   routed (slow)    setup wns -1.427 tns -19.7, hold wns 0.024 tns 0.0, slew misses 38
   repaired (slow)  setup wns 0.033 tns 0.0, hold wns 0.024 tns 0.0, slew misses 32
   clock leaves over 0.185 ns: 0 buffers swapped for stronger ones, 2 nets split
   rules after the ECO (slow): 12 pin misses, 0 clock pins over 150 ps, worst setup slack -0.030 ns
   ECO round 1: 17 misses on the extracted reroute
   rules after the ECO (slow): 0 pin misses, 0 clock pins over 150 ps, worst setup slack 0.057 ns
   rules after the ECO (typ): 0 pin misses, 0 clock pins over 150 ps, slack not judged
   rules after the ECO (fast): 0 pin misses, 0 clock pins over 150 ps, worst hold slack 0.029 ns
   ECO round 2: 0 misses on the extracted reroute

(the slow corner's slew misses in the ECO's own lines count the pads' pins, which sign-off
holds to their tables). The sign-off verdict::

   FAIL  drc          3 of 4 items passed, 3106 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
           for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in kilim
   SIGNOFF FAIL kilim (not signed off): 28 passed; failed: drc; not applicable: frozen,
   rebuilt, levels, faults, record

Worst slack by mode and corner (ns), from sign-off's reports, with TNS 0 everywhere:

======= ========= ========= ========= ========= ========= =========
mode    setup     setup     setup     hold      hold      hold
        slow      typical   fast      slow      typical   fast
======= ========= ========= ========= ========= ========= =========
func    +0.041    +1.949    +2.697    +0.074    +0.049    +0.016
shift   +1.893    +5.466    +7.247    +0.156    +0.088    +0.016
capture +1.893    +5.466    +7.247    +0.074    +0.049    +0.016
======= ========= ========= ========= ========= ========= =========

The worst setup path at the slow corner runs in func from ``u_compressor.u_match.confirmed[4]``
to ``u_compressor.buffer_words[48]``, and in shift and capture from the output link's pad
register ``pad_word[0]`` to ``out_data[2]``. The worst hold path at the fast corner, in every
mode, runs from ``u_compressor.u_match.read_valid`` to ``u_compressor.u_match.issue_mode[1]``.
``out_ready`` no longer limits anything: its paths are not among the worst.

======================= ========================= =========================================
class of r08 miss       r08                       r13
======================= ========================= =========================================
func setup, slow        -0.318 ns, TNS -3.56      +0.041 ns, TNS 0
insertion delay (own)   3.636 ns                  see the own checks below
memory-pin slew         23 pins, worst 1.939 ns   none over the limit at any corner
clock-pin slew, typical 160.4 ps                  112.6 ps (limit 150)
Metal2 density          24.37%, window (400, 400) 22.29%, window (400, 400) to (1200, 1200)
mutants                 24 of 30                  26 of 30, control 16 of 20
hold, fast              +0.006 ns                 +0.016 ns
======================= ========================= =========================================

Every other check passed in the same run: gatesim (24 of 24), rtl (7 of 7), equiv (6 of 6),
crossings, LVS (27 of 27), antenna, routing, placement, grid, IR drop (func workload 0.48%,
limit 1.6%), power (137.3 mW), coverage and the goals (noise tile 2,056 cycles, die area
5,953,600 um2). The one miss is Metal2 density in the 800 um window at (400, 400): 22.29%
against 25%, 17,350 um2 short. That window holds the process-monitor keep-out (91,809 um2,
where nothing but the top-metal straps may go) and all of tile bank 2 (49,600 um2, a black box
to the deck), so the rest of it would need 32% of Metal2, and the routed rows there reach
28.6% with the dense fill near the keep-out. The 2,530 um die of r08 put no memory in that
window. A fix moves the tile bank island's lower row clear of it or lays Metal2 straps over
the rows near the keep-out; it needs a floorplan change and a run from the floorplan, which
did not fit in this session. The same window failed in r11's sign-off (22.25%), where the
global GatPoly density also came out at 14.999% against 15% (r13: 15.02%). The r14 record
corrects this reading of the window: the deck sees tile bank 2's own Metal2, and the shortfall
lay in the fill between the routed wires.

.. image:: pictures/r13_final.png
   :width: 500

r14: fill by shape near the keep-out, one ``make signoff`` from a clean clone
=============================================================================

Diagnosis. r13's one miss was the kit's rule M2Fil.h (Metal2 and its filler at least 25% of
any 800 um window) in the window from (400, 400) to (1200, 1200): 142,650 um2, 22.29%. The
shapes of r13's GDS on Metal2 (drawing and filler datatypes) were measured in that window with
KLayout, and the sum agrees with the deck's figure. The window splits into the keep-out
(91,809 um2, no Metal2), tile bank 2 (49,582 um2, whose own layout holds 18,130 um2 of Metal2,
36.6%), and 498,597 um2 of rows and channels at 25.0%. The r13 record had taken the bank as
empty to the deck; it is not, and moving the bank out of the window would have lowered the
window's density. In the rows the fill came to 11 to 15% in most 100 um bands. Of the room
that lay 0.42 um clear of every Metal2 shape (103,952 um2), only 35,239 um2 was in pieces
1 um wide, and the fixed patterns took little of it: routed wires on the 0.48 um vertical
pitch leave strips a few tracks wide, and 1 x 3 um bars on a 3.84 um pitch and 1 um squares on
a 1.42 um pitch each fill a small share of a strip and block 0.42 um around themselves.

Fix (d07e9b0, ``flow/gds.py``). Near the keep-out (within 900 um), after the dense 4.58 um
squares, Metal2 and Metal3 are filled by shape instead of by pattern: the room 0.42 um clear of
wires, pins, blocks and placed fill (MFil.c and MFil.b), opened to the filler's minimum width of
1 um (MFil.a1), cut on a 5.42 um grid into pieces of at most 5 x 5 um (MFil.a2) 0.42 um apart,
and opened again; a piece that still breaks the width, space or notch rule is left out. The
GatPoly bar of the Activ fill pattern went from 1.4 to 2 um tall, for margin on GatPoly's
global minimum of 15% (r13: 15.02%).

Checks before the run. ``flow/gds.py`` of d07e9b0 on r13's routed DEF, with the kit's density
deck alone (``run_drc.py --density_only``): no violation; the same GDS through the kit's tables
metalnfiller, gatpolyfiller, activfiller, metaln, gatpoly and activ: no violation.

The run. d07e9b0 was cloned afresh and ``make signoff`` ran once at eight threads, 2 h 23 min
in all (flow 66 min). Global route gave r13's slack figures again (setup -1.019 ns, -0.293 ns
after its two repair rounds), but detailed routing did not (routed setup at the slow corner
-1.513 ns against r13's -1.427 ns). This record first read that as a router that does not
repeat; the r15 record corrects it: the two global routes were different databases with the
same slack, since the clock-tree stage had built the memory taps in another order. Two ECO
rounds, each judged on the extracted reroute, left no rule miss at any corner::

   routed (slow)    setup wns -1.513 tns -28.5, hold wns 0.019 tns 0.0, slew misses 44
   repaired (slow)  setup wns 0.045 tns 0.0, hold wns 0.019 tns 0.0, slew misses 34
   rules after the ECO (slow): 2 pin misses, 0 clock pins over 150 ps, worst setup slack -0.013 ns
   ECO round 1: 5 misses on the extracted reroute
   rules after the ECO (slow): 0 pin misses, 0 clock pins over 150 ps, worst setup slack 0.045 ns
   rules after the ECO (typ): 0 pin misses, 0 clock pins over 150 ps, slack not judged
   rules after the ECO (fast): 0 pin misses, 0 clock pins over 150 ps, worst hold slack 0.030 ns
   ECO round 2: 0 misses on the extracted reroute

The fill near the keep-out, from the finish stage's log::

   [gds  119.1 s] Metal2 near the keep-out: 21188 dense tiles
   [gds  137.2 s] Metal2 near the keep-out: 45734 pieces, 426576 um2, 1046 pieces left out
   [gds  160.6 s] Metal3 near the keep-out: 15282 dense tiles
   [gds  166.9 s] Metal3 near the keep-out: 42591 pieces, 414010 um2, 562 pieces left out

The sign-off verdict::

   PASS  drc          3 of 3 items passed, 3668 s
           note: not counted: 831 markers inside black boxes, where a bond pad meets its I/O
           cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PASS kilim: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL kilim-shift (not signed off): 3 passed; not run: design, bench, ...
   OWN CHECKS PASS: 9 passed, 0 failed, 0 expected (signoff/pending), 1 not applicable

The variant ``kilim-shift`` ran lock, power and IR drop only, as the Makefile of d07e9b0 asks
(hence PARTIAL). On the same build the variant then ran in full (``signoff run
signoff/kilim-shift.toml -j 8``, 54 min)::

   PASS  drc          3 of 3 items passed, 3216 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kilim-shift: run once with --record, and commit it
   SIGNOFF FAIL kilim-shift (not signed off): 29 passed; failed: record; not applicable: frozen,
   rebuilt, levels, faults

Every check but record passed; record compares a run's figures with committed rows, and
``runs/signoff.csv`` had none for the variant. ``make signoff`` therefore runs the variant in
full with ``--record`` from the commit after d07e9b0. A second full run of the variant on the
same build, with ``--record`` (57 min), wrote the variant's rows of ``runs/signoff.csv``::

   SIGNOFF PASS kilim-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

That verdict comes from a separate run on r14's build, not from r14's ``make signoff``. The
deck's global densities (r13 in brackets): Activ 36.64% (36.64%), GatPoly
15.88% (15.02%), Metal1 46.49%, Metal2 43.28% (38.71%), Metal3 54.60% (50.30%), Metal4 50.40%,
Metal5 51.41%, against a minimum of 35% (GatPoly 15%) and a maximum of 60%. Measured with
KLayout as above, the window at (400, 400) holds Metal2 at 37.9% and Metal3 at 42.1% (r13:
22.29% and 25.2%).

Worst slack by mode and corner (ns), from sign-off's reports, with TNS 0 everywhere:

======= ========= ========= ========= ========= ========= =========
mode    setup     setup     setup     hold      hold      hold
        slow      typical   fast      slow      typical   fast
======= ========= ========= ========= ========= ========= =========
func    +0.028    +1.941    +2.695    +0.063    +0.051    +0.028
shift   +2.280    +5.478    +7.253    +0.155    +0.094    +0.028
capture +2.280    +5.478    +7.253    +0.063    +0.051    +0.028
======= ========= ========= ========= ========= ========= =========

The worst setup path at the slow corner runs in func from ``u_compressor.u_match.issue_pos[5]``
to window bank 0's ``A_ADDR[2]`` (+0.028 ns), and in shift and capture from the output link's
pad register ``pad_word[0]`` to ``out_data[2]`` (+2.280 ns). The worst hold path at the fast
corner, in every mode, runs from ``u_compressor.u_match.read_valid`` to the scan input of
``u_compressor.u_match.issue_mode[1]`` (+0.028 ns).

========================== ================== ===================================
figure                     r13                r14
========================== ================== ===================================
Metal2 density, window     22.29% (fail)      37.9% (measured), no marker
(400, 400)
GatPoly density, global    15.02%             15.88%
DRC markers                1                  0
func setup, slow           +0.041 ns          +0.028 ns
hold, fast                 +0.016 ns          +0.028 ns
insertion delay (own)      3.204 ns           3.198 ns
clock-pin slew, typical    112.6 ps           112.5 ps
IR drop, func VDD / VSS    0.48% / 0.41%      0.48% / 0.41%
power, func / shift        137.3 / 28.5 mW    137.3 / 28.5 mW
verdict                    SIGNOFF FAIL       SIGNOFF PASS
========================== ================== ===================================

.. image:: pictures/r14_final.png
   :width: 500

IR drop maps (VDD left, VSS right), func workload and shift workload:

.. image:: pictures/r14_ir_func.png
   :width: 500

.. image:: pictures/r14_ir_shift.png
   :width: 500

r15: one ``make signoff`` from a clean clone, both levels in the same run
=========================================================================

Aim. SIGNOFF PASS for ``kilim`` and its shift-workload variant from one ``make signoff`` at
one commit. In r14 the variant had run lock, power and IR drop only, and its
full pass came from a separate run. From 0d2c452 the Makefile runs the variant in full with
``--record``; r15 is the first ``make signoff`` with that change. Nothing of the design, the
constraints or the flow changed between d07e9b0 and 9826847 (only the Makefile's sign-off
target and documents).

The run. 9826847 was cloned afresh and ``make signoff THREADS=8`` ran once, 3 h 14 min in
all: the flow from synthesis to the hand-off views took 65.5 min (detailed route 1,560 s, ECO
1,375 s), ``signoff`` on ``kilim`` about 58 min (its DRC ended at 3,483 s), ``signoff`` on
``kilim-shift`` about 63 min (DRC 3,776 s), then the IR reports and the own checks.
``signoff/pending`` was empty. Both sign-off runs rewrote their rows of ``runs/signoff.csv``
(``--record``); the file came out the same as the committed one, row for row.

The sign-off verdicts and the own checks, from the run's log (lines between them left out)::

   signoff 1.6d: kilim (block, ihp-sg13g2); logs in build/signoff/kilim
   PASS  drc          3 of 3 items passed, 3483 s
           note: not counted: 831 markers inside black boxes, where a bond pad meets its I/O
           cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilim: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff 1.6d: kilim-shift (block, ihp-sg13g2); logs in build/signoff/kilim-shift
   PASS  power        3 of 3 items passed, 1205 s
   PASS  ir           2 of 2 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 3776 s
   SIGNOFF PASS kilim-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS PASS: 9 passed, 0 failed, 0 expected (signoff/pending), 1 not applicable

Repeatability. r15's routed database (``8_2_route.odb``), the ECO's database (``9_eco.odb``)
and the final DEF are byte for byte r14's, and sign-off's setup and hold reports are the same
files in every mode and corner; the figures below are therefore r14's figures again. The r14
record said that detailed routing did not repeat from the same global route. That was wrong:
the databases of r13 and r14 first differ after the clock-tree stage (``7_1_cts.odb``), whose
inputs had the same content hash in both runs, and only the slack figures of global route
happened to agree. The tree stage's logs show the cause: the memory clock taps were built in
another order. ``flow/cts.tcl`` orders the memory instances with ``lsort -unique`` on OpenDB's
object handles, strings that carry heap addresses, so the order can change from one session to
the next; the taps' buffer names and the order of the database then change, and with them every
later stage. The same pattern stands at five more places (``flow/cts.tcl`` lines 359, 372, 500
and 807, ``flow/io_place.tcl`` line 179), where the order looks less likely to matter (a
report loop, master swaps, a set of buffers removed together); that was not tested. The fix, ordering by instance name, is not made in this
record: it changes the tree and every stage after it, and the run that would judge it takes
about three and a half hours. It stays open.

Worst slack by mode and corner (ns), from sign-off's reports, with TNS 0 everywhere:

======= ========= ========= ========= ========= ========= =========
mode    setup     setup     setup     hold      hold      hold
        slow      typical   fast      slow      typical   fast
======= ========= ========= ========= ========= ========= =========
func    +0.028    +1.941    +2.695    +0.063    +0.051    +0.028
shift   +2.280    +5.478    +7.253    +0.155    +0.094    +0.028
capture +2.280    +5.478    +7.253    +0.063    +0.051    +0.028
======= ========= ========= ========= ========= ========= =========

The worst setup path at the slow corner runs in func from ``u_compressor.u_match.issue_pos[5]``
to window bank 0's ``A_ADDR[2]`` (+0.028 ns), and in shift and capture from the output link's
pad register ``pad_word[0]`` to ``out_data[2]`` (+2.280 ns). The worst hold path at the fast
corner, in every mode, runs from ``u_compressor.u_match.read_valid`` to the scan input of
``u_compressor.u_match.issue_mode[1]`` (+0.028 ns).

An antenna reading outside ``make signoff``. The kit's antenna deck gives a net that reaches a
protection diode the looser limits (Ant.e, Ant.f), even where the diode joins the net only on a
higher metal than the one being judged. A stricter copy of the deck judges each level with only
the diodes that the net reaches up to that level: the whole-net diode flag is set to 0, and a
net is passed at a level only where a diode over 0.16 um2 joins it there; every other net is
held to the limits without a diode. It ran with KLayout on r14's GDS (40 min) and on r15's GDS
(44 min): no marker in any of its 31 categories. Sign-off's antenna check (1 of 1 passed) and the router's
check (0) agree. This reading is not part of the Makefile.

========================== ========================== ===================================
figure                     r14                        r15
========================== ========================== ===================================
routed and final databases (reference)                byte for byte r14's
func setup, slow           +0.028 ns                  +0.028 ns
hold, fast                 +0.028 ns                  +0.028 ns
insertion delay (own)      3.198 ns                   3.198 ns
IR drop, func VDD / VSS    0.48% / 0.41%              0.48% / 0.41%
IR drop, shift VDD / VSS   0.10% / 0.08%              0.10% / 0.08%
power, func / shift        137.3 / 28.5 mW            137.3 / 28.5 mW
``kilim``                  SIGNOFF PASS               SIGNOFF PASS
``kilim-shift``            PARTIAL in ``make          SIGNOFF PASS in the same ``make signoff``
                           signoff``; PASS in a
                           separate run
========================== ========================== ===================================

The layout picture (``flow/picture.py`` on r15's ``final.def``) and the IR drop maps of
``scripts/ir_report.py`` came out byte for byte the same as r14's files, so r14's pictures
stand for r15 and no copies are committed: ``runs/pictures/r14_final.png``,
``runs/pictures/r14_ir_func.png`` and ``runs/pictures/r14_ir_shift.png``.

r16: release 1.2 rebuilt from a clean clone
===========================================

Aim. A release must build again from the committed files and pass again. This run rebuilt
release 1.2 as a new user would. Its build folder was not kept, so the figures below come from
its log and reports as read at the time, and nothing of it can be read again.

The run. ``make signoff THREADS=8`` on a clean clone of 378342c (the design, constraints and
flow of 9826847; the later commits touch documents only) first stopped after 80 minutes of
flow at ``scan-negative``, because pytest was not installed. With pytest installed as
``.ci/run`` installs it, the run went on from there on the same build and ended with::

   SIGNOFF FAIL kilim: 27 passed; failed: slack, electrical
   SIGNOFF FAIL kilim-shift: 27 passed; failed: slack, electrical
   OWN CHECKS PASS: 9 passed, 0 failed, 0 expected (signoff/pending), 1 not applicable

- Slack: func setup at the slow corner -0.003 ns, from ``u_compressor.in_word[6]`` to
  ``u_compressor.buffer_words[219]/D``. The path's largest stage is an ``sg13g2_nand3_1``
  (``_73410_``) driving 105.7 fF with a 1.43 ns output slew and 1.18 ns of delay. Four more
  endpoints had under 25 ps.
- Electrical: capacitance at the slow corner in all three modes, ``u_compressor.u_match.cmp_w1a[15]``
  Q at 301.3 fF against a limit of 300 fF.
- The flow's own ECO ended at +0.026 ns of setup and no capacitance miss, so sign-off read the
  same layout 29 ps worse than the flow. In r14 the flow read +0.045 ns and sign-off +0.028 ns.
- The layout is not r15's: routed setup at the slow corner -1.515 ns against -1.513 ns, cell
  area 884,431 um2 against 884,262 um2, wire length 2,550,970 um against 2,549,960 um. The first
  differing stage is not known from this run. The tree stage's order of the memory taps by
  object handle (r15) is the likely first cause.

Diagnosis. Release 1.2 passed once, in r15, and did not pass when it was rebuilt. Two faults
lie behind this. The flow does not repeat, so a rebuild gives another layout, and release 1.2
had 28 ps of setup margin and no capacitance margin at sign-off, so a layout a few picoseconds
worse fails. The flow also judged its ECO on parasitics scaled differently from sign-off's,
which hid about 20 ps of the difference. The make target also started the flow without
checking for the tools that its later steps need. The fixes are in r17 and the release run that
follows it.
