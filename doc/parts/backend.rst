Clock tree, routing and finishing
=================================

The back end takes the detailed placement through the clock tree, timing repair, global and
detailed routing, an ECO round and the GDS. Each stage is one OpenROAD script that reads the
database of the stage before and writes its own, so a change reruns only from the stage that
it touches.

============== ===================== ================== ===========================================
stage          script                database           does
============== ===================== ================== ===========================================
clock tree     ``flow/cts.tcl``      ``7_1_cts.odb``    core tree, memory taps, in_clk tree, test clock
repair         ``flow/repair.tcl``   ``7_2_repair.odb`` design rules, setup, hold
global route   ``flow/route.tcl``    ``8_1_grt.odb``    global route, repair rounds, antenna count
detailed route ``flow/route.tcl``    ``8_2_route.odb``  fill cells, detailed route, antenna rounds
ECO            ``flow/eco.sh``       ``9_eco.odb``      last setup, hold and slew misses, in rounds
finish         ``flow/finish.tcl``   ``final.odb``      hand-off views, seal ring, fill, GDS
============== ===================== ================== ===========================================

Core clock tree
---------------

The core tree starts at the ``core_clk`` pad. A strong buffer right at the pad drives a trunk
to the clock centre, where the four group gates of ``test_clock_ctrl`` sit together. The
centre is the mean of the four groups' sink centroids, so the four gated trees start at one
point and share the trunk. Each gate drives its tree through a buffer beside it, because the
kit's gate is weak and the tree builder puts a tree's root buffer at the centre of its sinks.
The two stagger flops hang on the ungated trunk.

The trees are built by ``clock_tree_synthesis`` with leaf clusters of at most eight sinks,
since the kit's fanout limit of 8 binds clock nets too, and with a buffer every 150 um on
long branches. The builder balances each gated tree on its own. Delay cells in front of the
early groups' gates then bring the four group means within about 50 ps of each other, which
keeps hold buffers off the functional paths between groups.

The memories' clock pins are taken off before the tree is built, because the builder would
put them on a macro tree of their own and clock them far ahead of their registers. Each
memory then gets one buffer, fed from the tree net of its group that brings the clock to the
memory about 0.25 ns ahead of the group's mean. The plan allows up to 0.5 ns early, which the
memories' read paths use and their address paths afford.

``out_clk`` is forwarded straight from the pad's net over a line of strong buffers, one every
400 um to the east pads, so that its 2 mm of wire loads neither the pad nor the trunk.

The output link's registers are clocked a little late on purpose. ``out_clk`` leaves from the
pad's net ahead of the core tree and ``out_ready`` arrives 4.5 ns after it, so the registers
that ``out_ready`` controls have about 1.5 ns after the input pad at the slow corner. Since
r09 each of them takes ``out_ready`` through one multiplexer beside the pad (see the output
link's design), and the lag only adds margin. The clock tree stage takes the output link's
registers off their leaves in clusters of up to eight, feeds each cluster from an earlier net
of its group's tree over a buffer, delay cells and a second buffer (``sg13g2_buf_8`` at the
registers), and adds delay cells until each cluster's mean arrives at 3.45 ns on placement
parasitics. Routed and late-derated that lands near 3.3 ns, under the 3.5 ns insertion
limit (in r08, 3.85 ns here gave 3.636 ns). Their ``out_data`` budget has about 2 ns to spare,
and the paths from them back into the compressor more. Sign-off lists them as registers
clocked apart for pin timing.

Leaf buffers whose clock pins pass 0.16 ns of slew at the slow corner on placement parasitics
are swapped for the next stronger buffer after the tree is built. Sign-off holds clock pins to
150 ps at the typical corner, and a leaf with a long branch missed that by 10 ps in r08.

in_clk domain and test clocks
-----------------------------

``in_ready`` leaves about 0.4 ns for the ``in_clk`` tree after the multiplexer, so the
multiplexer moves to the ``in_clk`` pad and the ``in_ready`` flop to its own pad. The
registers on the link's port paths (``held_word``, ``held`` and ``in_ready``) hang one buffer
below the multiplexer, at most eight to a buffer. The other flops of the domain hang two
levels below it, on leaf buffers at the centre of each group of eight, so that the port
registers stay near the domain's mean. Every buffer on the multiplexer sits beside it. The
script builds this tree itself, and the tree builder leaves it alone.

In test mode the ``in_clk`` and ``ring_clk`` domains run on the gated clocks of groups 0
and 3 through their multiplexers. The multiplexer's test input is fed over a line of strong
buffers from the group tree's net that can still bring the clock to the domain's flops when
the group's own flops see it, and delay cells at the multiplexer make up the rest. Where no
net is early enough, the earliest one is taken (the buffer behind the group gate). A domain
that is late costs hold buffers only on the few paths from the core into it, while one that
is early would cost them on every path out of it.

Timing repair
-------------

After the tree the flow SDC is read again with ``clock_tree_built`` set. Port budgets then
count from the tree, and the shift and capture paths come into view, with ``test_mode`` and
``scan_en`` left free, so that hold repair covers every mode in one run. Setup is repaired
with both corners loaded, where it is worst, at the slow corner. Setup repair can string
single-fanout buffers along one side path, so chains of three or more are removed after the
first pass, and a second pass sizes and clones instead.

Hold is repaired in a session of its own with the fast corner alone, at a margin of 0.03 ns.
With both corners loaded, the clocks generated on the test clock multiplexers take the slow
corner's latency at the fast corner as well (about 3.0 ns where the fast corner gives 1.6 ns),
and hold repair then padded the test paths into the ``in_clk`` and ``ring_clk`` domains by
over a nanosecond that sign-off, which times one corner at a time, does not ask for. Hold
buffers are counted by area against the 8% limit.

Before the rest of the repair, every memory pin that shares a net with a pin more than 60 um
away gets a buffer of its own (``sg13g2_buf_4``) just outside the macro's pin edge. An input's
long wire then ends at that buffer, and an output drives its far loads through it. In r08 the
router's detours round the macros broke the memory inputs' 0.6 ns slew limit (1.94 ns at window
bank 0), and the placement estimate, which takes every net straight, never showed them.

Routing
-------

Global routing runs on Metal2 to Metal5 with tracks of 0.48 um and 0.42 um, and capacity is
held back by 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which keeps the pin-access layers
open for the detailed router. Fill cells are placed before detailed routing. Only plain fill
cells are used, since the kit's decap cells break M1.b, and the wide ones first, because
their Activ and GatPoly carry the rows' share of the chip's density. Antenna diodes
(``sg13g2_antennanp``) go in after detailed routing with a ratio margin of 30%, with the fill
cells taken out around each round. Diodes on global routes stopped the incremental reroute
with GRT-0183 on this design.

Timing is repaired on the global routes too. Nets that run round a macro, such as one from the
match logic above window bank 0 into the window channel below it, are far longer routed than
placed: r09 read -0.090 ns after the tree and -4.258 ns at global route. While setup misses by
more than 0.05 ns, up to two rounds repair design rules and setup on the global routes'
parasitics, legalize the placement and route again from scratch. An incremental reroute after
setup repair stopped with GRT-0229 on this design, and a full global route takes about a
minute.

Fill, seal ring and GDS
-----------------------

``flow/gds.py`` streams the final DEF with the kit's cells, adds the seal ring from the kit's
own script, draws the no-fill layers and fills every layer. The process monitor's square gets
the kit's no-fill datatype (23) on Activ, GatPoly and Metal1 to Metal5, and the fill honours
it, so nothing below TopMetal1 is drawn there. The fill uses these patterns, each on one grid
for the whole die:

============== ================================================== ===============================
layers         pattern (grid)                                     clear of
============== ================================================== ===============================
Activ, GatPoly 3.4 um Activ square crossed by a GatPoly bar 2 um   cell boxes by 1.1 um or more
               tall (5 um)
GatPoly        4.1 x 1.65 um bars (5 x 2.5 um)                    cell boxes by 1.1 um or more
Metal1         4 x 2.5 um boxes between the rails (5 um)          rails and cell metal by 0.42 um
Metal2         4 um squares (5 um), then 1 x 3 um bars and 1 um   metal by 0.52 um or more
               squares between wires
Metal3-Metal5  3.5 um squares (5 um), then bars and squares       metal by 0.52 um or more
Metal2, Metal3 4.58 um squares (5 um), then shapes cut from the    metal and fill by 0.42 um
near the       free room: at least 1 um wide, at most 5 x 5 um
keep-out       (5.42 um)
TopMetal1, 2   5 x 10 um tiles (8.1 x 13.1 um)                    metal by 3.05 um
============== ================================================== ===============================

The free front-end area is cut into 40 um squares, one in four of which takes the GatPoly bars
alone, because Activ alone would leave GatPoly under its global 15%. Metal3 to Metal5 take
smaller squares, since the pads, memories and grid already cover about 30% of the die on
those layers and the global maximum is 60%. A 5 um footprint seldom fits between routed wires,
so the bars (along each layer's routing direction) and small squares take what the large
squares leave. Without them Metal2 and Metal3 stayed under 25% in the routed core's 800 um
windows.

The density windows that overlap the keep-out lose that part of their area, so within 900 um
of it Metal2 and Metal3 are filled denser: squares of 4.58 um first, then shapes cut from the
room that is left. That room lies in strips a few tracks wide between routed wires, where the
fixed bars and squares filled little of it: in r13 the window from (400, 400) to (1200, 1200)
held 22.29% of Metal2 against the kit's 25% (rule M2Fil.h). The shapes are the room 0.42 um
clear of every wire, pin, block and placed fill shape, opened to 1 um, cut on a 5.42 um grid
into pieces of at most 5 x 5 um and opened again; a piece that still breaks the width, space
or notch rule is left out. In r14 that window held Metal2 at 37.9% and Metal3 at 42.1%, and the
whole die Metal2 at 43.28% and Metal3 at 54.60% against their 60% maximum. The GatPoly bar of
the Activ pattern is 2 um tall (1.4 um in r13, which gave GatPoly 15.02% of the die against its
15% minimum; 15.88% in r14).

Hand-off views
--------------

``finish.tcl`` writes ``final.odb`` and ``final.def`` before any extraction, then the netlist
(``write_verilog``, fill cells left out), the SDC as read (``write_sdc``), the LEF abstract
(``write_abstract_lef``) and the GDS. Run again with ``VIEW_CORNER`` set, it loads that
corner alone and writes its SPEF (``extract_parasitics`` with the platform's rules, scaled by
11% each way as sign-off's extraction is, then ``write_spef``) and its Liberty model
(``write_timing_model``). One session per corner is needed, because with several corners
loaded every view gets the slow corner's delays. ``flow/handoff.tcl`` adds the typical corner's
SPEF and Liberty model, the netlist without physical-only cells (``kilim.v``: no fill, I/O
fillers, corners or bond pads) beside the one with every cell (``kilim_physical.v``), and the
SDC of each mode, and the tester's chain file is written from ``kilim.v``. ``make readback``
reads every view back with the tool that consumes it, one session per corner and mode.

ECO
---

``flow/eco.sh`` runs the ECO in rounds. Each round extracts the routed database at the slow and
the fast corner, each in a session of its own, and ``eco.tcl`` then repairs design rules and
setup with the slow corner alone and hold with the fast corner alone. Drivers of remaining slew
and capacitance misses are swapped for stronger cells or buffered at their pins, and clock
leaves whose pins pass 0.185 ns at the slow corner get a stronger buffer, or, on the strongest
buffer already, a buffer of their own beside those pins (a branch of the tree builder crossed
the tile bank island in r11, and its far flop saw 284 ps at the typical corner). Setup repair
makes no pin swaps here. The placed cells are
locked, so that only new and resized cells move, the wires of every net whose pins changed or
moved are destroyed, and the design is routed again (with its antenna rounds) into
``9_eco.odb``. That database is then extracted at the slow, typical and fast corners, and each
corner is checked for slew, capacitance and fanout misses (pads' own pins and antenna diodes
aside, as sign-off counts them), at the typical corner for clock pins over 150 ps, at the slow
corner for setup and at the fast corner for hold. A round follows while any miss is left, up to
four. The r08 ECO judged its buffers on the wires as they were before, which is why 23
memory-pin slews stayed.

Setup repair in a later round can stop with a segmentation fault in the global router's
dirty-net list (``grt::GlobalRouter::addDirtyNet``, reached from ``dbInst::swapMaster``), on a
database that the hold step of an earlier round has rerouted. It happened in r11's third round,
and on the same database with the guides cleared, with the fill left in and with a fresh global
route first (which makes the resizer take the global routes as parasitics instead). A round
that stops so leaves the database of the round before, which is complete, and the stage goes
on. In r13 two rounds ended with no miss and no such stop.

Closure notes
-------------

These came up on the first runs and are handled in the scripts as described:

- Setup repair inside an incremental global route stopped with GRT-0228 and GRT-0229 (an
  edge usage of 65535), and antenna diodes on global routes stopped the reroute with
  GRT-0183. Timing is therefore repaired after the tree and again in the ECO stage, and
  diodes go in after detailed routing, where one repair round is allowed per detailed route.
- A buffer added by odb and then ``insert_buffer`` on a net with estimated parasitics stops
  with EST-0104, so the clock scripts add their buffers through odb alone and estimate again
  afterwards.
- A net named like an instance breaks the SPEF (``NAME:N`` reads as pin N of instance
  ``NAME``), so every net that the clock script creates ends in ``_net``.
- With both corners loaded, the forwarded ``out_clk`` is timed with the slow corner's pad
  delay against fast data, which shows a hold miss of about 2.5 ns on the output link that
  does not exist. Sign-off times one corner at a time.
- In capture, ``in_data`` has a minimum of 0 ns at the test clock's pin while the input
  register sees the test clock through the core tree. The hold delay that this needs on
  ``in_data`` competes with the link's own setup budget (``in_data`` at 4.5 ns) and was not
  fully met by repair.

Results of the first full run, on the detailed placement before the DFT stage was in the flow
(flow SDC with test_mode, scan_en and the functional mux clocks held out of setup repair, as
the flow SDC will need):

================================= ===================================================
item                              result
================================= ===================================================
core insertion delay (slow)       2.83 to 3.19 ns from the pad (3.5 ns limit)
group means                       2.98 to 3.08 ns after balancing (12 delay cells)
memory clocks                     0.25 to 0.34 ns ahead of their groups
in_clk test clock                 0.79 ns after group 0 (ring_clk 0.19 ns after group 3)
hold buffers                      264 cells, 0.49% of cell area
global route                      no overflow, Metal2 27%, Metal3 20% of capacity
detailed route                    0 violations, 0 antenna violations after two rounds
func, slow, extracted             setup -0.55 ns (out_ready port), in_ready +0.22 ns
func, fast, extracted             hold -0.14 ns (chain table address pin)
capture, fast, extracted          hold -0.33 ns (in_data to held_word)
density (kit deck, final GDS)     passed (Activ, GatPoly, Metal1-5, TopMetal1-2)
================================= ===================================================

The extracted figures come from one session per corner with the platform's nominal
extraction rules, not from sign-off.

On the detailed placement with the DFT stage in (groups balanced by location), the clock tree
gave these figures at the slow corner, before routing:

================================= ===================================================
item                              result
================================= ===================================================
core insertion delay              2.87 to 3.21 ns from the pad
group means                       2.99 to 3.04 ns (5 delay cells)
memory clocks                     0.16 to 0.30 ns ahead of their groups
in_clk test clock                 0.56 ns after group 0 (ring_clk 0.04 ns after group 3)
in_clk port registers             0.78 ns after the pad, domain mean 1.22 ns
largest clock-pin slew            0.23 ns (output link leaves), memories 0.05 ns
hold buffers after repair         252 cells, 0.49% of cell area
================================= ===================================================

The port registers sit about 0.4 ns ahead of their domain's mean, inside the plan's 0.5 ns but
outside sign-off's 300 ps, so they are registers clocked apart for pin timing.
