Floorplan and power grid
========================

kilim-HRE is one flat level inside its pad ring. The die is square and sized for a core at
50% starting utilization, which leaves room for the 21 pads of the west and east rows. The nine SRAM macros are placed along the data
flow from west to east, and a square keep-out for the process monitor takes the core's
south-west corner. Synthesis runs in
OpenROAD-flow-scripts (``flow/config.mk``), and every later stage is a Tcl script of our own in
``flow/`` that reads the previous stage's database and writes its own.

Die and core
------------

The pad ring is 320 um deep on every side: 70 um of seal-ring offset, the 70 um bond pad and the
180 um pad. The core ring needs 35 um more, so the core starts 355 um inside the die edge. Along
an edge the pads sit between two 180 um corners, each in an equal slot, and I/O fillers close
the gaps. The kit's rules ask for no gap between pads: its DRC gives no marker on rows of
abutting pads, each supply pad between two signal pads included (run record "Pad gap"). Every
edge holds one VDD and one VSS pad.

The core edge follows from the synthesized area. We count the cells after the mapper's buffers
are removed (those come back only where placement needs them) and the macros, and size a
square core for 50% utilization. Figures are from the floorplan report of r09.

================================== ========================================= ===========
figure                             derivation                                value
================================== ========================================= ===========
synthesized cells, no buffers      synthesis report                          600,784 um2
macros                             nine kit macros                           893,786 um2
core edge for 50%                  sqrt((600,784 + 893,786) / 0.5)           1,729 um
die edge for the logic             1,729 + 2 x 355                           2,439 um
die edge for the pads              2 x 320 + 21 x 80                         2,320 um
die edge taken                     the larger, rounded up to 10 um           2,440 um
core                               2,440 - 2 x 355, snapped to the rows      1,729.44 x 1,727.46 um
starting utilization               (600,784 + 893,786) / core area           50.0%
================================== ========================================= ===========

The die is area-bound, so the core grows with the synthesized cells at 50%. Up to r08 it was
pad-bound at 2,530 um, with 10 um of filler taken between pads for a rule that the kit does not
have. The floorplan script repeats this derivation on every run from the database, so the
table's figures move with the RTL. The core's corner sits at (355.20, 355.32) um, a multiple of
the 0.48 um site in x and of the 0.42 um track in y, so rows, tracks and cell pins all line up
from the die origin.

Tracks on Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in y, which matches the
cells' pins. Signals route on Metal2 to Metal5 (Metal1 only inside cells), and the grid uses
Metal5, TopMetal1 and TopMetal2.

Pad ring
--------

``flow/pinout.tcl`` lists the pads of each edge in the order of the interface document
(Pinout). The floorplan script finds each signal pad as the pad whose ``pad`` pin is on the
port's net, and each supply pad as an unused pad of that supply's master, preferring the one
named for the edge. A pad left out of the list, or a name that is no port, stops the script.
Corners, I/O fillers, the abutment rings and a bond pad on every pad follow, and the bond pads
carry the ports' terminals (on TopMetal2). The supply pads' terminals are the four VDD, four
VSS, three IOVDD and three IOVSS bond pads.

================ ======= ============== ===================================
edge             pads    slot           gap between pads
================ ======= ============== ===================================
west, east       21      85.7 um        5 or 6 um
north            14      128.6 um       48 or 49 um
south            8       225.0 um       145 um
================ ======= ============== ===================================

Memories
--------

Every macro has its pins on the bottom edge on Metal2, so R0 faces them south and MX north.
Each faces the logic that drives and reads it. Macros stand at least 40 um apart, and 60 um
where one's pins face the other's back. Corners are snapped onto the site and row grid away
from the gap they keep, so no snap can shrink a channel.

============== ======================================== ====== ===================================
macro          instance                                 orient place
============== ======================================== ====== ===================================
history        ``u_decoder.u_history``                  R0     north-west corner of the core
chain table    ``u_compressor.u_chain``                 R0     north-east corner, 40 um off the
                                                               east edge
head table     ``u_compressor.u_insert.u_head``         R0     40 um off the east edge, 60 um
                                                               under the chain table
window bank 1  ``u_compressor.u_window1``               MX     south-east corner, 40 um off the
                                                               east edge
window bank 0  ``u_compressor.u_window0``               MX     40 um off the east edge, 150 um
                                                               above bank 1
tile banks 0,1 ``u_rotator.g_bank[0]``, ``[1]``         MX     centre, upper row, 120 um apart
tile banks 2,3 ``u_rotator.g_bank[2]``, ``[3]``         R0     centre, lower row, back to back
                                                               with 0 and 1 across 40 um
============== ======================================== ====== ===================================

The tile banks block Metal1 to Metal4 and carry their supply upright on Metal4, so the island
of four banks is a wall to vertical routing almost 900 um wide. Nets from the upper banks to
the logic south of the island go round its ends or through the channel between its two
columns, which is 120 um wide for that reason. With 40 um there, the global route overflowed
at the channel's mouths and along the island's ends.

Window bank 1's pins face window bank 0's back, and its output pins drive 64 fF at most, so
the registers on its inputs and outputs must sit between the two banks. The channel there is
150 um: with 60 um the placer put them beyond bank 0 and the nets round it broke the slew and
capacitance limits (r07).

The output link's pads fill the east edge from the window banks to the chain table. The four
east macros therefore stand 40 um (one macro gap) off the core's east edge, and the 30 um of
rows left beside them take the output link's port registers next to their pads (see Port
registers below). The history keeps to the west edge, since only input registers sit beside
it.

The script finds each macro by its kit cell, and a bank by the number that tells the
instances of one cell apart, so no coordinate or full instance name is written in it. It
checks that no two macros, or a macro and the keep-out, come closer than 40 um, and that every
macro lies in the core. Rows end 10 um short of every macro, which keeps cells off the macro
edges and leaves the pin side for the router.

Keep-out
--------

The process monitor takes a square of a fifth of the core edge at the core's south-west
corner. A fifth of 1,727.46 um is 345.5 um, which rounds up to 92 rows, so the square is
347.76 um on a side, from (355.20, 355.32) to (702.96, 703.08) um. It has a hard placement
blockage and routing blockages on Metal1 to Metal5, and its rows are removed, so no Metal1
rail is drawn there. The row just above it is cut back to its east edge as well, because
that row's lower rail would lie half inside the routing blockage, and pdngen left cells on it
without supply. Only the TopMetal1 and TopMetal2 straps and the core ring cross it. The
square is stored in the database as the block's string property ``keep_out`` (x0 y0 x1 y1 in
um), so later stages find it there, for example to draw the kit's no-fill layers.

Power grid
----------

The core ring lies in the 35 um between the core and the pads: 5 um off the core, a VDD and a
VSS line of 10 um each 5 um apart, and 5 um clear of the pad ring. It is joined to the core-side
supply pins of the four VDD and four VSS pads. TopMetal2 lines wider than 5 um need 5 um to a
neighbour that runs beside them for more than 50 um (TM2.bR), and the ring keeps that on both
sides. The straps are 5 um or narrower, so the rule does not bind them.

=========== ============= =========== ========= ==============================================
layer       direction     width       pitch     joins
=========== ============= =========== ========= ==============================================
Metal1      rails         0.44 um     (rows)    the cells, by via stacks to TopMetal1
Metal5      horizontal    2.0 um      20.16 um  over each macro, its Metal4 supply pins to
                                                TopMetal1
TopMetal1   vertical      4.0 um      75.6 um   rails below, TopMetal2 above
TopMetal2   horizontal    5.0 um      75.6 um   TopMetal1, and the ring
ring        TM1, TM2      10.0 um     (two)     straps and the supply pads
=========== ============= =========== ========= ==============================================

Each pitch holds one VDD and one VSS strap. The macros' supply pins run upright on Metal4
(``VDD!``, ``VDDARRAY!`` and ``VSS!``). Both ``VDD!`` and ``VDDARRAY!`` are joined to VDD and
``VSS!`` to VSS, and Metal5 straps across each macro carry them up to TopMetal1. Metal5 is not
used for straps over the cells: there it would cut the rails' via stacks to TopMetal1 off in
whole bands (pdngen reported rails it could not join), and Metal5 is the top signal layer.
The stage counts the grid's shapes below TopMetal1 inside the keep-out and stops if there is
any. Static IR drop is judged at sign-off, against the pads as sources.

Scan replacement
----------------

Before the grid is built (``scan_replace`` crashes on this database, and on IHP it must run
before the power grid in any case), every flop is swapped for its scan twin
(``sg13g2_dfrbpq_1`` for ``sg13g2_sdfrbpq_1``, and likewise for the other drive strengths) by a
short odb script that keeps the instance's name and connections. The clock gates and clock
multiplexers are not scan cells and stay as they are. The scan pins ``SCD`` and ``SCE`` are left
open. The DFT stage after global placement (described in the scan document) then:

- assigns every flop to one of the four shift groups by location (the in_clk domain to group 0
  and the ring_clk domain to group 3), moving each flop's clock to its group's gated clock;
- stitches two chains per group, eight in all, with lengths within 2%, chain k from the
  ``in_data[k]`` pad to the scan-out multiplexer of ``out_data[k]``, whose tie cell it
  replaces;
- drives every ``SCE`` from the shift enable, puts a lockup latch where a chain passes between
  gated trees, and ends no chain on a synchronizer's first stage.

Detailed placement legalizes the new cells, and the supply checks run after it.

The kit cells that the RTL instantiates keep their names through synthesis. The delay cells,
clock gates and ties among them are marked do-not-touch, so buffer removal, tie repair and
repair keep them. The multiplexers may be sized.

Placement
---------

Global placement runs with a target density of 0.60, routability-driven and
timing-driven. On one netlist the timing-driven placement left -1.93 ns of worst slack at the
slow corner after repair, against -11.22 ns without it (TNS -358 ns against -5,041 ns), for
280 s of run time instead of 146 s: it keeps the buffering that it does on the way, and it
pulls the compressor's logic together. The DFT stage then assigns the shift groups and stitches
the chains on the globally placed database (``5_dft.odb``, see the scan document), and
``flow/detail_place.tcl`` starts from there. It places the port registers, repairs slew, load and
fanout with ``test_mode`` and ``scan_en`` free, so that the nets behind them are repaired for
the test modes too, and legalizes.

Port registers
~~~~~~~~~~~~~~

The placer puts a register among the logic that feeds it. On one run the output link's
registers and the ``in_ready`` flop drove their pads through 0.15 to 0.19 pF of wire with up to
1.2 ns of slew, so the output pads took 5.0 to 5.35 ns instead of about 4.3 ns, and ``in_ready``
and ``out_data`` missed their output delays with ideal clocks. ``flow/io_place.tcl`` therefore
finds the port registers by connection and moves each one beside its pad:

- an output register is the flop reached from an output pad's ``c2p`` pin back through
  buffers, inverters and the side of a multiplexer that the mode pins select in func (the
  scan-out multiplexers of ``out_data[7:0]`` sit in that path and move too);
- an input register is a flop whose ``D`` hangs on an input pad's ``p2c`` net, directly or
  through buffers.

The placer's buffers on these paths are removed first. Each moved cell takes the free row site
nearest the pad pin, and the register's own hold multiplexer (its ``Q`` back to its ``D``) goes
with it. Whatever else an output register drives, the next scan flop or logic, is moved behind
an ``sg13g2_buf_2`` beside it, so the pad's net stays short. Detailed placement then makes room.
``reports/6_port_registers.rpt`` lists every port with its register, the logic that an output
register also feeds, and, after legalization, the distance from each moved cell to its pad
pin. A port register that also feeds logic is a matter for the RTL, and the report names it.

On the current RTL the stage finds 23 output registers (``in_ready``, ``out_data``,
``out_valid``, ``ring_dout`` and the four status pins) and 16 input registers (``in_data``).
``in_valid`` and ``out_ready`` have no register straight behind their pads, since their pads
feed logic first. The flops of ``in_ready``, ``out_valid``, ``ring_dout``, ``status_busy`` and
``status_error`` also feed logic.

========================================== =====================================================
cells                                      distance to the pad pin after legalization
========================================== =====================================================
``out_data``, ``out_valid``, ``in_ready``   45 to 57 um
``in_data[4]`` to ``[12]``                 55 to 73 um
``in_data[0]`` to ``[3]``                  160 to 420 um, beside the keep-out
``in_data[13]`` to ``[15]``                100 to 290 um, beside the history
status pins and ``ring_dout``              60 to 450 um, beside the history and the chain table
========================================== =====================================================

The status pins and the ring have budgets of 10 ns and more, and the input registers have
the input link's 5.2 ns, so none of the long ones binds.

The resizer leaves a net alone when one of its loads is do-not-touch, and the pads are
do-not-touch since the floorplan. The pads are therefore released around ``repair_design`` and
set back after it, so the nets between a register and its pad can be sized and buffered. The
port nets themselves are special nets, which repair never touches, and every pad cell is
``set_dont_use``. The stage stops if repair changed a pad's cell or connected a cell pin to a
port's net.

The stage ends with two supply checks. Every supply pin of every cell, memory and pad must be
on a net, and ``check_power_grid`` on VDD and VSS stops the stage when any cell's supply pin
does not reach the pads.

=============================== =====================
figure (current RTL)            value
=============================== =====================
cells after detailed placement  47,990
of which buffers                5,581
of which ties (one per load)    7,842
cell area                       799,671 um2
utilization after placement     51.2%
placer's routing congestion     1.08 (weighted)
=============================== =====================

Each flop without a reset ties its ``RESET_B`` high through a tie cell of its own, and these
make up most of the ties.

Placed timing
~~~~~~~~~~~~~

``flow/placed_timing.tcl`` times the placed database at the slow corner in func mode with
placement parasitics, and ``reports/placed_timing.rpt`` says at its head what is ideal and what
is counted. Part 1 has every clock ideal, so the core's register-to-register paths (group
``core_clk``) show what placement leaves for the tree's skew. The port groups mean little
there, because ``out_clk`` is forwarded from the ``core_clk`` pad through its own pad and
reaches its pin about 4.1 to 4.5 ns after ``core_clk``. Part 2 times the port paths only, with
the clock source paths that need no tree counted. For a moment every clock is propagated and
the arrivals are measured at each clock pad's core side and at the ``out_clk`` pad's pin.
``out_clk`` then gets its path as source latency, so the output link's delays count from
``out_clk`` at its pin. The registers of each input clock get their clock pad as ideal latency
at their clock pins, while the port delays stay at the clock's pin. The test multiplexers and
the trees are still zero.

The port registers were placed on one synthesized netlist in three ways: where the placer put
them, beside their pads with the east macros flush with the core edge (same global placement),
and beside their pads with the east macros 40 um off the edge (new global placement). Worst and
total negative slack in ns:

=========================== ================ ================ ================
paths                       placer's places  beside the pads  and east strip
=========================== ================ ================ ================
core_clk (part 1)           -0.085 / -0.085  -0.085 / -0.085  -0.415 / -4.087
out_clk (part 1)            -0.150 / -0.160  -0.006 / -0.006  +0.657 / 0
in_clk (part 1)             +0.417 / 0       +0.691 / 0       +0.691 / 0
path delay (part 1)         -2.254 / -11.24  -2.278 / -10.32  -2.244 / -10.14
in_ready (part 2)           +0.308 / 0       +0.583 / 0       +0.583 / 0
out_data (part 2)           +3.764 / 0       +3.909 / 0       +4.571 / 0
out_valid (part 2)          +4.262 / 0       +4.626 / 0       +4.627 / 0
out_ready (part 2)          -2.836 / -92.75  -2.862 / -93.16  -2.841 / -93.42
=========================== ================ ================ ================

The ``Q`` nets of the output registers fell from up to 0.14 pF to about 0.05 pF, most of it the
pad's own ``c2p`` pin. The ``core_clk`` figure moved with the new global placement, on paths
inside the compressor that the port registers do not touch. A second run from the same inputs
with 8 threads instead of 4 gave +0.043 ns there, so the placer's run-to-run spread is of that
size. Two misses stay, and neither is a
placement matter. The path delay group fails on the scan inputs: ``in_data[k]`` reaches the
``SCD`` pin of the first flop of chain k, which the func SDC times under the 5 ns bound from
``in_clk`` to ``core_clk``. ``out_ready`` arrives 4.5 ns after ``out_clk`` at its pin, that is
about 9 ns after ``core_clk``, and its pad adds 1.3 ns before the output link's skid logic.

Flow and checks
---------------

``make`` runs the stages in order, each with a log in ``build/kilim/logs`` and a report in
``build/kilim/reports``. A stage runs again only when the sha256 of its input files (scripts,
settings, SDC and the previous stage's database) differs from the one stored after its last
run, so a touched file costs nothing. The stages read ``constraints/kilim_flow.sdc``, which is
the functional mode until the clock tree is built.

================ ==============================================================================
target           does
================ ==============================================================================
synth            ORFS synthesis, the cell count (``reports/synth_cells.rpt``)
floorplan        die, core, tracks, pad ring, macros, keep-out, ties (``2_floorplan.odb``)
scan             scan replacement (``3_scan.odb``)
pdn              power grid (``4_pdn.odb``)
global-place     global placement (``5_gpl.odb``)
spares           spare-cell clusters for metal-only changes (``5_spares.odb``)
dft              shift groups, chains, lockup latches, scan enable (``5_dft.odb``)
place            the above, then port registers, repair and detailed placement (``6_dpl.odb``)
placed-timing    slow-corner func timing with placement parasitics (``reports/placed_timing.rpt``)
picture          layout picture (``reports/kilim_placed.png``)
check            the floorplan and scan targets on ``6_dpl.odb``
check-negative   the check on four broken copies, each of which must fail on its item with the
                 text that names its fault: one with a window bank moved into the keep-out, one
                 with chains stitched 16% apart in length, one with a spare cluster short of its
                 multiplexer, one with die and core grown to a 46% start
scan-negative    the scan scripts on broken copies of a small netlist (``tests/scan``)
scan-check       scan-negative, then on a netlist written from ``6_dpl.odb``: the shift group
                 check, the tester's chain definition (``scan/chains.txt``) and the shift
                 simulation
early            ``signoff run --early`` on the placed database
test             the CI command (below)
================ ==============================================================================

``THREADS`` (8 by default) sets the thread count of every tool. ``BUILD`` (``build/kilim``),
``SIGNOFF_BUILD`` (``build/signoff``) and ``UNIT_BUILD`` (``build/unit``) move the outputs.

``scripts/check_floorplan.tcl`` holds the placed database and the flow's settings to the
targets. It reads the pinout from the interface document itself, so it does not share its
list with the floorplan script.

=============================== ===============================================================
item                            passes when
=============================== ===============================================================
core_square                     the core's sides differ by at most a row and a site
utilization                     the start is 48 to 52%, or at most 52% where the pad rows
                                set the die, as derived in Die and core
keep_out_placement_blockage     a hard blockage covers the square of a fifth of the core edge
keep_out_routing_blockages      blockages on Metal1 to Metal5 cover it
keep_out_cells, _macros, _pins  no cell, macro, pad or pin overlaps it
keep_out_rows, _shapes          no row, and no wire or grid shape below TopMetal1, overlaps it
pads_placed, pin_sides          all 64 pads are placed on the document's edges in its order
pad_gaps                        no supply pad abuts a neighbour
pad_cells                       inputs on ``sg13g2_IOPadIn``, outputs on ``sg13g2_IOPadOut30mA``
macro_orientation, macro_place  orientation and region as in the table above, fixed, on the
                                manufacturing grid, inside the core
macro_gaps                      40 um between macros, 60 um across a pin edge
scan_cells                      every flop is a scan cell, except plain flops on the ungated
                                test clock (the stagger counter)
scan_chains                     eight chains from ``in_data[k]``, lengths within 2%
=============================== ===============================================================

``scripts/check_routing_layers.tcl`` runs beside it in ``make check`` and again on the final
database in the own sign-off checks. It passes when the flow's signal layers end at Metal5 and no
wire, via or pin shape of a signal or clock net lies above Metal5. The port pins on the bond
pads, which are TopMetal2 in the kit's pad cells, are left out, and only VDD, VSS, IOVDD and IOVSS
reach TopMetal1 and TopMetal2. This check, not the sign-off command, measures the signal layer
limit, because the command counts the bond pads as routing.

``scan_chains`` follows each chain from the ``in_data[k]`` pad through the scan inputs (passing
buffers, inverters and lockup latches) to the scan-out multiplexer in front of
``out_data[k]``, and counts every scan cell exactly once. On an unstitched database it fails
with "not stitched yet". A failing item is accepted only when its key (for example
``floorplan_scan_chains``) stands in ``signoff/pending``, and it then prints EXPECTED. A listed
item that passes fails, so the list cannot go stale. The negative cases ignore the list. The
check fails as well when it cannot read its database or document.

CI
--

``make test`` is the CI command. ``scripts/ci_summary.sh`` runs these items in order, each to its
end with its own log in ``build/ci``, prints one numbered line per item and then a last line
``N passed, M failed``, and exits with an error when any failed:

#. ``signoff run --only lock,design,bench`` into ``build/signoff/ci-function``
#. the model tests (``tests/model``)
#. each unit test script in ``tests/unit``, with its build under ``build/unit``
#. the scan scripts' negative tests (``make scan-negative``)
#. the flow through global placement, the DFT stage and detailed placement (``make place``)
#. ``make check``
#. ``make check-negative``
#. ``signoff run --early`` on ``6_dpl.odb`` into ``build/signoff/ci-early``
#. ``make scan-check``

A sign-off item is judged by its last ``SIGNOFF`` line as well as its exit status. An ``--only``
run is no sign-off, so PARTIAL is its best verdict, and OPEN, where every miss stands in
``signoff/pending``, passes too. The early run must end with PARTIAL, since pending rows do not
count there. FAIL, ERROR or a missing verdict line fails the item. When the flow fails, the
items that need its database are counted as failed without being run.

Between them, these items make CI fail on an unconstrained endpoint and on a constraint that
matches nothing (the early run's ``constrained`` and ``sdc`` checks), on an illegal macro (the
floorplan stage's overlap, gap and core checks, ``check_placement`` and the check's macro
items) and on an unconnected supply (the supply checks at the end of detailed placement).
