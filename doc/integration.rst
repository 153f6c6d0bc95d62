=================
Integration notes
=================

kilim-HRE is a whole chip, so integration means the board, the tester and, once, the merge of
the process monitor into its keep-out square. The pins and their protocols are specified in the
interface document, and this note adds what the board designer, the test engineer and the
layout integrator need on top. Figures from a layout name the run that made them, r23 (one
``make signoff`` of release 1.6, commit 3d7803e) unless they say otherwise.

Clocks
======

=========== ============== =========== ==============================================================
clock       source         frequency   notes
=========== ============== =========== ==============================================================
core_clk    pad, board     100 MHz     the core and output link; 50 MHz test clock in test mode
in_clk      pad, from the  100 MHz     forwarded with the input link's data, asynchronous to core_clk;
            controller                 may stop while the link is idle
ring_clk    pad, from the  10 MHz at   runs only during ring accesses, not necessarily regular,
            controller     most        asynchronous to core_clk
out_clk     pad, to the    core_clk    ``core_clk`` forwarded from the root of the core clock tree
            print engine
=========== ============== =========== ==============================================================

``out_clk`` leaves its pad about 5.2 ns after the ``core_clk`` edge at its pin at the slow corner
(r08, 5.23 ns), and the print engine takes it as the output link's clock. The interface
document gives when the controller may stop ``in_clk`` (Input link).

Reset
=====

``rst_n`` is the only reset pin. It is asserted asynchronously, must be held low for at least
30 ns, and no clock needs to run meanwhile. Each clock domain then leaves reset on its own clock
through a two-stage synchronizer, as the interface document lists (Reset). The points that
matter on the board are these:

- ``in_ready`` stays at 0 until the third ``in_clk`` edge after the release.
- The compressor clears its head table for 256 ``core_clk`` cycles before it takes the first tile.
- The ring's shift register leaves reset directly with ``rst_n``, so the first ``ring_clk`` edge
  may follow the release by 20 ns.
- In test mode every reset bypasses its synchronizer, so the tester must move ``rst_n`` only while
  the test clock is stopped.

Register ring
=============

The ring is a 16-bit shift register on ``ring_clk`` that can be daisy-chained through
``ring_dout`` and ``ring_din``. An access shifts 16 bits in, bit 0 first, with ``ring_latch`` at 0,
then gives one edge with ``ring_latch`` at 1. At that edge the write fields (ROTATION, DEPTH,
ERROR_CLEAR) become the new settings and the register is loaded with a status snapshot, which the
next access shifts out. The snapshot lags by one access, so a controller that needs the current
status makes two more accesses with the same settings and reads the second. A setting applies to
every tile whose first token the decoder takes more than 6 ``core_clk`` cycles after the latch
edge. The fields, the lag and the latch acceptance rule are given in the interface document
(Register ring).

Board timing
============

All signal pads are 3.3 V I/O cells of the kit (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut30mA``), and
every output is timed into a 10 pF board load. The figures are at the pins and are the
specification's. Sign-off times them at the slow, typical and fast corners.

====== ========================================== ============ ==================================
link   pins                                       reference    budget at the pins
====== ========================================== ============ ==================================
input  ``in_data[15:0]``, ``in_valid`` in         ``in_clk``   arrive 0 to 4.5 ns after the edge
input  ``in_ready`` out                           ``in_clk``   valid 4.0 ns before the next edge
output ``out_data[15:0]``, ``out_valid`` out      ``out_clk``  valid 4.0 ns before the next edge
output ``out_ready`` in                           ``out_clk``  arrives 0 to 4.5 ns after the edge
ring   ``ring_din``, ``ring_latch`` in            ``ring_clk`` arrive up to 40 ns after the edge
ring   ``ring_dout`` out                          ``ring_clk`` valid 40 ns before the next edge
status ``status_*`` out                           none         levels on ``core_clk``; sample
                                                               through the board's synchronizers
scan   ``in_data[7:0]`` in, ``out_data[7:0]`` out test clock   8 ns in and out
====== ========================================== ============ ==================================

Hold is 0 ns on every link (inputs may change at the clock edge). In r23 every link meets its
budget at all three corners. The tightest is ``in_ready``, with +0.111 ns at the slow corner
from the input link's ``in_ready`` flop to the pin.

Power and supply
================

The core runs at 1.2 V and the I/O ring at 3.3 V. There are four core VDD and four core VSS pads,
one pair on each edge, and three IOVDD and three IOVSS pads on the south edge. The interface
document gives their places (Pinout).

Sign-off simulates two workloads on the final netlist at the typical corner. It counts the
activity only inside a window that the bench run prints (``FIGURE power_from_ns`` and
``power_to_ns``), so that power and IR drop are those of the workload and not of the run
around it.

The functional workload is the bench run ``workload``, eight random-noise tiles at depth 1. The
decoder, the rotator and the compressor all stream while the compressor codes one tile and the
decoder the next, from the first word of tile 0 out until the decoder has taken tile 7. The
window runs from the last output word of tile 2 to that of the last tile to leave within that
stretch (tile 5 in the bench's RTL run), so it holds whole tiles in steady state. The reset, the
head-table clear and the pipeline's fill and drain stay outside it.

The shift workload is the bench run ``shift``, in which 0x55 and 0xAA alternate on
``in_data[7:0]`` at the 50 MHz test clock, so every chain takes an alternating pattern. Each
group first shifts 900 times, more than the longest chain holds, and the window covers the next
1,800 shifts of each group (7,200 test-clock cycles). Every chain then carries the pattern for
over twice its length, and every scan flop toggles at each shift of its group. On a netlist with
chains the run checks that each scan output toggles at every shift of its group throughout the
window.

The figures below are from r23's sign-off, over each workload's window: tiles 3 to 5 of the
functional run (89,985 to 151,665 ns) and 1,800 shifts a group of the shift run (72,160 to
216,160 ns).

=================== ================ ================ ====================================
figure (r23)        func workload    shift workload   notes
=================== ================ ================ ====================================
total power         151.1 mW         51.6 mW          typical corner, no glitch power
of which pads       65.5 mW          30.7 mW          the signal pads
of which core       85.6 mW          20.9 mW          cells and memories, fed by VDD/VSS
static drop, VDD    6.35 mV (0.53%)  1.62 mV (0.14%)  limit 1.6% (19.2 mV) at this power
static drop, VSS    5.17 mV (0.43%)  1.32 mV (0.11%)  limit 1.6% (19.2 mV) at this power
=================== ================ ================ ====================================

The limit is the specification's 2% (24 mV) at 1.25 times each workload's power, which is 1.6%
at the simulated power. Sign-off feeds each rail at its four bond pads on TopMetal2 and leaves the
pads' own current out, so the board's supply network and the package are not counted. The worst
nodes lie in the core's middle (VDD at (1425.8, 790.5) um and VSS at (1380.4, 794.2) um, both
on Metal1, in the functional workload). ``scripts/ir_report.py`` prints these figures with the
window that sign-off counted and draws a drop map of each workload from the sign-off output
(``make signoff`` writes them to ``build/signoff/ir_report``, and r23's are in
``runs/pictures``).

Test
====

================ =========== ========= ===============================================
mode             test_mode   scan_en   clocks
================ =========== ========= ===============================================
func             0           x         core_clk 100 MHz, in_clk, ring_clk
shift            1           1         50 MHz test clock on core_clk; one shift group a cycle
capture          1           0         50 MHz test clock on core_clk; all groups clocked
================ =========== ========= ===============================================

The flops form eight scan chains in four shift groups, two chains a group. Chain k shifts in on
``in_data[k]`` and out on ``out_data[k]`` (k = 0 to 7). In shift, the groups are clocked on
staggered test-clock cycles in the order 0, 1, 2, 3, so each chain moves one bit every four
cycles and no edge clocks more than about 25% of the flops. With the test clock stopped low while
``rst_n`` is released, group g shifts in the cycles n with n mod 4 = g. In r23 the chains hold
4 x 873 and 4 x 872 flops, the spare flops included. The memories are disabled while
``scan_en`` is 1, and every scan pin has 8 ns at the test clock.

The chain and group definition for the tester is written by ``scripts/scan_definition.py`` from a
netlist. ``make scan-check`` writes ``build/kilim/scan/chains.txt`` from the placed database. For
the tester it is written from the hand-off netlist (``build/kilim/kilim.v``) so that it names the
final cells (``make views`` writes it as ``build/kilim/kilim_chains.txt``), and the own checks'
scan shift simulation reads that file. On r14's netlist the script traced all eight chains to
their ports. The file gives the test clock, the pin values of each mode, the cycles per shift, the
test-mode entry sequence, each group's gate, enable and shift cycle, and each chain's cells and
lockup latches in order from its scan input. The scan document describes the format (Chain definition for
the tester).

Spare cells
===========

The core holds 68 clusters of spare cells for metal-only revisions, so that every logic cell has
one within 150 um. In r23 one clock-tree buffer misses that by 1.4 um (151.4 um), and every
other logic cell is within 140 um. Each cluster has two inverters, two NAND2, two NOR2, an AND-OR-invert gate,
a multiplexer, an XOR, a buffer of drive 4 and two scan flops with reset, with every gate input
tied to the cluster's tie-high or tie-low cell. The cells are named ``spare_N_*``, N being the
cluster, and the back-end document gives their place and ties. The spare flops are in the scan
chains and the tester's chain file like any other flop, so a flop taken into use needs no new
test program. A metal-only revision keeps every layer up to Cont, including the front-end fill,
and changes only the metal and via layers from Metal1 upward.

Process monitor keep-out
========================

The ring-oscillator process monitor of the previous part goes into a square at the south-west
corner of the core, a fifth of the core edge on a side. The square is stored in the database as
the block's string property ``keep_out`` (x0 y0 x1 y1 in um, die coordinates), and the figures
below are read from it. They are set by the floorplan's derivation, so they must be read again
from the final database of any later run before the merge.

================ ============================ ==========
figure           value                        run
================ ============================ ==========
die              (0, 0) to (2440.00, 2440.00) r14
core             (355.20, 355.32) to          r14
                 (2084.64, 2082.78)
keep-out square  (355.20, 355.32) to          r14
                 (702.96, 703.08), 347.76 um
                 on a side
================ ============================ ==========

To read the figures from a new database::

    echo 'read_db build/kilim/final.odb
    puts [[odb::dbStringProperty_find [ord::get_db_block] keep_out] getValue]' | openroad -no_init -exit

Inside the square there are no cells, rows, signal wires or fill. The only shapes are the core
grid's VDD and VSS straps: vertical TopMetal1 straps 4 um wide and horizontal TopMetal2 straps
5 um wide, each a VDD and VSS pair every 75.6 um, joined by TopVia2 where they cross. Every
layer up to Metal5 and TopVia1 is free, and so is TopMetal1 between the straps. The monitor's layout must
keep the kit's spacing to the straps, and must meet the density rules on its own, because the
square carries no fill. The 800 um density windows that overlap the square lose that part of
their area, so the chip's Metal2 and Metal3 fill within 900 um of it is denser than elsewhere
(in r14 the window from (400, 400) to (1200, 1200) held Metal2 at 37.9% and Metal3 at 42.1%,
measured on the GDS with KLayout, against the kit's minimum of 25%; r13, with the earlier
fill, had 22.29% of Metal2 there and failed).

The merge is done on the final GDS with KLayout. The monitor's cell is placed with its origin at
the square's lower-left corner, and its supply connects to the TopMetal1 straps above it through
TopVia1. In the example the monitor's cell is called ``process_monitor``:

.. code-block:: python

    import klayout.db as db

    chip = db.Layout()
    chip.read("build/kilim/final.gds")
    chip.read("monitor.gds")
    top = chip.cell("kilim")
    monitor = chip.cell("process_monitor")
    top.insert(db.DCellInstArray(monitor.cell_index(), db.DTrans(355.20, 355.32)))
    chip.write("kilim_with_monitor.gds")

The merged GDS needs DRC and LVS again, since the monitor is not in the netlist that LVS
compares.

Hand-off views
==============

``make views`` writes every view into ``build/kilim`` from the final database, and
``make readback`` reads each one back with the tool that consumes it. The read-back runs
one OpenROAD session per corner and mode, because a session with several corners gives every
view the slow corner's delays, and it fails on any view that is missing, any warning while
reading, or an unannotated net that is routed.

============================ =============================== ==========================================
view                         file in ``build/kilim``         read back by
============================ =============================== ==========================================
GDS with seal ring and fill  ``final.gds``                   KLayout: one top cell ``kilim``, size equal
                                                             to the LEF, cells, layers
abstract LEF                 ``kilim.lef``                   OpenROAD ``read_lef``: macro size, pins
                                                             against the netlist's ports
Liberty model, per corner    ``kilim_slow.lib``,             OpenROAD ``read_liberty``: cell, pins,
                             ``kilim_typ.lib``,              timing arcs, no warnings
                             ``kilim_fast.lib``
netlist                      ``kilim.v``                     OpenROAD ``read_verilog``, ``link_design``:
                                                             every cell has a Liberty model
netlist with every cell      ``kilim_physical.v``            counted against ``kilim.v``
SPEF, per corner             ``kilim_slow.spef``,            OpenROAD ``read_spef``,
                             ``kilim_typ.spef``,             ``report_parasitic_annotation``
                             ``kilim_fast.spef``
SDC, per mode                ``kilim_func.sdc``,             OpenROAD ``read_sdc``, then the worst
                             ``kilim_shift.sdc``,            setup and hold slack at the ports
                             ``kilim_capture.sdc``
chain definition             ``kilim_chains.txt``            written from ``kilim.v`` by the scan
                                                             script, which traces every chain
============================ =============================== ==========================================

``kilim.v`` leaves out the physical-only cells, which have no logic function and no timing arc:
core fill, I/O fillers, the corner cells and the bond pads. It keeps the antenna diodes, because
they load their nets and the SPEF names their pins, and the supply pads, which carry the pinout's
supply pins. ``kilim_physical.v`` has every cell with its supply pins connected, for LVS and for
tools that check the supply network. The SDC of each mode is written from the final database
with propagated clocks. The SPEF of each corner is extracted from the routed wires with the
platform's rules, scaled by 11% up at the slow corner and down at the fast corner as sign-off's
extraction is. The Liberty model has the chip's own clock latency in its arcs, so it takes no
source latency.

Two kinds of net are left without parasitics, and the read-back allows them: each port's net,
which runs from the pad to its bond pad inside the two cells (50 nets), and a net whose driver has
no load, such as the unused memory outputs.

Open items
==========

The level ``kilim`` and its shift-workload variant ``kilim-shift`` are signed off: one ``make
signoff`` of release 1.6, commit 3d7803e (run r23), gave SIGNOFF PASS for both. A second
build (r23b) gave the same GDS byte for byte and the same database at every stage but global
routing, whose database differs from r23's in content while its DEF and route guides are
equal.
One project target that sign-off does not judge is missed and listed in the README and in the
pending list: the spare reach of 150 um (a clock-tree buffer at 151.4 um).