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

Hold is repaired in a session of its own with the fast corner alone, at a margin of 0.06 ns.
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

Spare cells
-----------

``flow/spares.tcl`` runs between global placement and the DFT stage. It reads ``5_gpl.odb``,
adds spare-cell clusters for later metal-only changes and writes ``5_spares.odb``, which the
DFT stage reads. Every cluster holds the cells below, about 238 um2, in three rows about 24 um
wide. Its instances are named ``spare_N_KIND_I`` (N the cluster), and its ties
``spare_N_tie_high`` and ``spare_N_tie_low``.

============================ ========= ===================================
cell                         count     input tie
============================ ========= ===================================
``sg13g2_inv_1``             2         low
``sg13g2_nand2_1``           2         high
``sg13g2_nor2_1``            2         low
``sg13g2_a21oi_1``           1         high
``sg13g2_mux2_1``            1         low
``sg13g2_xor2_1``            1         low
``sg13g2_buf_4``             1         high
``sg13g2_sdfrbpq_1``         2         D low
``sg13g2_tiehi``             1
``sg13g2_tielo``             1
============================ ========= ===================================

Every gate input of a cluster is tied to its one tie-high or one tie-low cell, and the gate
outputs stay open. Gates and ties are do-not-touch, so repair neither removes them nor buffers
their tie nets. OpenSTA treats a tie net as a constant and checks no fanout limit on it, so the
13 loads of a tie-low cell are allowed. The spare flops are ordinary scan flops. Each takes the
clock and the reset of the nearest core flop that has a synchronized reset, and the DFT stage
then moves it to the shift group that owns its place, counts it there and stitches it into that
group's chains, so it is in the tester's chain file. Its D input is on the cluster's tie-low
net. The flops are left free of do-not-touch, because the tree builder must reconnect their
clock pins.

Clusters sit on a staggered grid of 240 um pitch, which leaves no point more than 139 um from a
node. A node on a macro, in a halo or within 25 um of a macro's pin edge moves to the nearest
free rows within half a pitch, or is dropped. The decoder's parser and issue stages, the
compressor's match unit and the register ring get one more cluster each at the centre of their
cells. Further clusters then fill the gaps, each at the free place that brings the most logic
cells within 137 um, which leaves 13 um for legalization and for the cells that later stages
add. Grid or fill clusters that are not needed are taken out again, and two grid or fill
clusters are merged into one wherever a free place reaches every cell that no third cluster
reaches (the smallest circle round those cells decides). The plan counts as logic the cells
on the macros, at their nearest row, the nearest row point of each signal pad, since
detailed placement moves the port registers there, and the nearest row point of each connected
signal pin of a memory, since repair puts buffers beside those pins in the channels between
the memories. Beside ``out_ready``, whose pad selects the
output link's 20 pad registers through multiplexers, detailed placement piles those registers
and multiplexers and the tree stage adds its lag cells among them, so every point within 65
um of that pad counts as logic too. The keep-out has no rows, so no cluster enters it. The clusters are placed, not fixed,
and detailed placement legalizes them.

In r17 the stage placed 69 clusters. The floorplan check read the following on the detailed
placement and on the final layout.

================================= ==================================== ==============================
figure                            detailed placement (``6_dpl.odb``)   final layout (``final.odb``)
================================= ==================================== ==============================
clusters                          69 (138 flops, 690 gates, 138 ties)  the same
spare area                        16,400 um2, 1.98% of the cell area   1.81% of 907,543 um2
farthest logic cell               147.1 um from the nearest cluster    165.1 um, a reset-tree buffer
shift groups                      1,757, 1,756, 1,756 and 1,756 flops  the same
chain lengths                     879 and 7 x 878 flops                the same
================================= ==================================== ==============================

The clusters are placed where the logic stands after global placement. Cells that come later
are not covered by that plan, and on the final layout one buffer of the core reset tree
(``u_core_reset_sync_tree_1_9``), placed at the centre of its group of sinks, lies 165.1 um from
the nearest cluster, which misses the 150 um target. Repair now places each tree buffer at the
group member nearest the group's centre. Rerun from r17's tree database, the worst tree buffer
lay 132.4 um from the nearest spare cell, against 155.5 um before (distances to the nearest
``spare_*`` instance on the repair stage's output, not the check's figure on the final
layout). The area share falls from 1.98% to 1.81% as the tree, repair and the ECO add cells.

In r19 the reset tree was no longer the farthest, but the output link's select multiplexers
were, at 160.5 um after the tree stage and 163.5 um on the final layout (147.1 um on the
detailed placement). The old plan counted the pile beside ``out_ready`` as one pad point. The
plan above (pile points, planning reach 137 um, merged clusters) was run on r19's global
placement through the repair stage, at four threads, with the floorplan check on each
database:

========================== ========================= =========================
figure                     r19's plan                new plan
========================== ========================= =========================
clusters                   69                        68
spare area, ``6_dpl.odb``  16,400 um2, 1.98%         16,163 um2, 1.96%
farthest, ``6_dpl.odb``    147.1 um                  140.8 um
farthest, ``7_1_cts.odb``  160.5 um                  140.8 um
farthest, ``7_2_repair``   163.5 um                  140.8 um
hold cells after repair    94 (0.17%)                107 (0.19%)
========================== ========================= =========================

In r22, the release run of this plan on the new compressor netlist, the stage placed 68
clusters, the farthest logic cell lay 136.9 um from one after the stage and 140.8 um on the
final layout, and the clusters took 1.78% of the final cell area (908,468 um2).

On the netlist of acf7d88 the plan without the memory pins merged two clusters away from the
channel between two rotator banks, and repair then put four data-input buffers there, up to
151.4 um from a cluster on the detailed placement. With the 2,446 memory pin points the same
global placement gave 68 clusters, 138.2 um at most on the detailed placement. In r23, the
release run, the final layout has one cell beyond 140 um: a clock-tree buffer
(``clkbuf_6_38_0_u_test_clock_ctrl_g_group2_u_gate_u_icg_buffer_net``) at 151.4 um, which
misses the target. The tree stage places its buffers after the plan, and the plan does not
cover them.

The same stages at four threads gave r19's reports and cell positions with the old plan.
The 65 um pile radius is the extent measured in r19, so a change to the port register
placement or the lag cells must revisit it, and the share leaves room for one more cluster
before 2%.

A metal-only change keeps every front-end layer and the contacts (NWell, Activ, GatPoly, the
implants and Cont) and the front-end fill as released, and changes only Metal1 to TopMetal2 and
their vias. It lists the ``spare_*`` cells near the logic to be changed, disconnects the inputs
it needs from the tie nets and connects them and the outputs to the new nets, and then routes
only the nets it touched (``global_route -start_incremental``, the edits, ``odb::dbWire_destroy``
on each touched net, ``global_route -end_incremental`` and ``detailed_route``). A spare flop
taken into use keeps its clock, reset and scan connections, and its Q still drives the next
cell of its chain, so the chain file stays valid.

ECO
---

``flow/eco.sh`` runs the ECO in rounds. Each round extracts the routed database at the slow and
the fast corner, each in a session of its own, and ``eco.tcl`` then repairs design rules and
setup with the slow corner alone and hold with the fast corner alone. Drivers of pins over 90%
of their slew or capacitance limit are swapped for stronger cells or buffered at their pins. A
driver is buffered once a step, because the net that keeps its name keeps its routed parasitics
until the next extraction, and in r17 the same driver was buffered three times over. The ECO
uses no ``sg13g2_buf_1``: routing adds antenna diodes, which ``repair_design`` counts as loads,
and in r17 the ``sg13g2_buf_1`` it put on such nets broke the 300 fF limit once routed. Clock
leaves whose pins pass 0.185 ns at the slow corner get a stronger buffer, or, on the strongest
buffer already, a buffer of their own beside those pins (a branch of the tree builder crossed
the tile bank island in r11, and its far flop saw 284 ps at the typical corner). Setup repair
makes no pin swaps here. The placed cells are
locked, so that only new and resized cells move, the wires of every net whose pins changed or
moved are destroyed, and the design is routed again (with its antenna rounds) into
``9_eco.odb``. That database is then extracted at the slow, typical and fast corners, and each
corner is checked for pins over 90% of their slew or capacitance limit and for fanout misses
(the pads' board-facing pins and antenna diodes aside, as sign-off counts them), at the typical corner for clock pins over 150 ps, at the slow
corner for setup against +0.10 ns and at the fast corner for hold against +0.03 ns. A round
follows while any miss is left, up to four, and stops early when a round leaves as many misses
of the same kinds (pins, clock pins, slack) as the one before. A round that trades one kind for
another goes on, since the next round can reach the new miss. The r08 ECO judged its buffers on the wires as they were before, which is why 23
memory-pin slews stayed.

Setup repair in a later round can stop with a segmentation fault in the global router's
dirty-net list (``grt::GlobalRouter::addDirtyNet``, reached from ``dbInst::swapMaster``), on a
database that the hold step of an earlier round has rerouted. It happened in r11's third round,
and on the same database with the guides cleared, with the fill left in and with a fresh global
route first (which makes the resizer take the global routes as parasitics instead). A round
that stops so leaves the database of the round before, which is complete, and the stage goes
on. In r13 two rounds ended with no miss and no such stop.

Margin against sign-off
-----------------------

The flow judges its last ECO round on its own extraction, and sign-off extracts the final
layout again. We measured how far the two readings lie apart on r15's final database, one
OpenROAD session per corner with the func SDC and every endpoint timed
(``scripts/timing_correlation.tcl``). On sign-off's own SPEF the session gives sign-off's
slack at every endpoint, to the picosecond, so the session itself adds nothing. On the SPEF
that the flow wrote for the same layout it read as follows:

================================ ============================ ============================
reading against sign-off         flow's SPEF in r15           flow's SPEF now
================================ ============================ ============================
setup, slow, 287 endpoints       0.2 to 43.4 ps better,       within 0.5 ps
under 1 ns                       19.4 ps on average
hold, fast, 12,844 endpoints     15.3 ps worse to 16.9 ps     within 0.4 ps
under 0.3 ns                     better
worst setup, slow                +0.045 ns (sign-off +0.028)  +0.028 ns
worst hold, fast                 +0.030 ns (sign-off +0.028)  +0.028 ns
pin capacitance and slew         up to 3.3% of the limit      equal
================================ ============================ ============================

Both sides use the kit's pattern rules, the same via resistances and the SDC's 5% derates, and
both count the antenna diodes' pin capacitance. The difference was the corner scaling. The
flow scaled resistance and capacitance by 1.11 at the slow corner and 0.89 at the fast one.
Sign-off scales capacitance alone, by 1.12 and 0.88, and keeps the resistance. The flow now
does the same (``flow/finish.tcl``), so the ECO rounds, the hand-off SPEF and sign-off read one
figure.

With the extraction matched, what is left between the flow's last check and sign-off is the
ECO stopping short of its target, and a rebuild of the flow landing a few picoseconds
elsewhere (r16 read 31 ps worse than r15 at sign-off). The guard band covers that:

========================= ====================== =========================================
item                      band at sign-off       flow setting
========================= ====================== =========================================
setup, slow, every mode   at least +0.10 ns      repair after the tree and on the global
                                                 routes at 0.15 ns, ECO at 0.13 ns, and the
                                                 ECO rounds go on while the slow corner
                                                 reads under +0.10 ns
hold, fast, every mode    at least +0.03 ns      repair after the tree at 0.06 ns, ECO at
                                                 0.05 ns, rounds while under +0.03 ns
slew and capacitance      at most 90% of the     ``repair_design`` margins of 15%, and the
                          limit on core pins     ECO rounds count every core pin over 90%
========================= ====================== =========================================

The pads' board-facing pins keep the 10 pF of the requirements and stay outside the 90% rule.
The own check ``margins`` holds the final layout to the band: it reads sign-off's slack figures
of both runs and every core pin's slew and capacitance on the hand-off SPEF
(``scripts/check_margins.py``). On r15 it fails, with func setup at +0.028 ns, hold at +0.028
ns in every mode, and 15 core pins over 90%.

In r17 sign-off read +0.075 ns of func setup at the slow corner and the flow's last ECO check
+0.074 ns, on the same path. That path is the ``in_ready`` output port, and it does not reach
the band:

============================================== =========
stage of the ``in_ready`` path (slow, r17)     ns
============================================== =========
``in_clk`` pad                                 0.117
test clock multiplexer (eight loads)           0.394
``in_clk`` buffer                              0.232
clock to Q of the ``in_ready`` flop            0.500
output pad into the board's 10 pF              4.380
arrival                                        5.626
required (10 ns less 0.3 uncertainty, 4.0 out) 5.700
============================================== =========

The flop cannot be clocked straight from the multiplexer: the multiplexer's output slew with
its eight loads is 0.20 ns at the typical corner (r17's final layout on its typical SPEF), over
sign-off's 150 ps limit for a clock pin, before the 160 um of wire to the flop. The time is
taken on the data side instead. With the pad on the flop's output, the flop drove 48 fF of wire
and pad pin in 0.500 ns and gave the pad 0.24 ns of input slew. Repair now puts an
``sg13g2_buf_8`` (``in_ready_pad_driver``, dont_touch) beside the flop to drive the pad and the
fan-out buffer, so that the flop drives only that buffer. On r17's final layout in the placement
estimate this gave +42 ps, and the repair stage rerun from r17's tree database read the path
at +0.084 ns against +0.029 ns in the same estimate. In sign-off the path rose from +0.075 ns
(r17) to +0.130 ns (r20): clock to Q 0.356 ns instead of 0.500, the driver 0.158 ns, and the
pad 4.311 ns instead of 4.380 with a sharper input edge. The buffer is connected to the supply
before it is made dont_touch, since global connection passes over dont_touch cells (r19 left
its supply pins open and failed sign-off's grid and ir checks).
In r17 every other setup endpoint had at least +0.28 ns, and hold at the fast corner was
+0.051 ns. Eight core pins stayed between 90% and 99% of their limit after the last round in
r17, the worst a slew of 2.47 ns against 2.51 ns on a long net from an ``sg13g2_o21ai_1``. The
ECO of r17 buffered such drivers only at violations, and buffered some of them three times
without effect, which the ECO now avoids. In r20 the own check ``margins`` read the worst core
pin at 87.8% of its capacitance limit and the worst slew at 84.5%, and hold at the fast corner
stayed at +0.051 ns, so every figure of the band is met.

Slow stages are sized up in repair. After setup repair every gate on a path within 0.3 ns of
the worst whose output slew passes 0.6 ns at the slow corner takes the next stronger cell of its
kind, or a buffer at its output, and setup repair runs again, for up to three rounds. The ECO
does the same on the routed wires. r16's failing path had an ``sg13g2_nand3_1`` with a 1.43 ns
slew into 105.7 fF.

The core reset was left by placement as chains of ``sg13g2_buf_1`` up to nine deep, with up
to 0.95 ns of slew at the slow corner. Repair now takes those buffers out and builds each reset
as a tree. The sinks are cut by location into groups of at most eight, each driven by an
``sg13g2_buf_2`` at the member nearest the group's centre (a centre can fall in a channel or
on a macro, far from any spare cluster), the buffers are grouped again by four (``sg13g2_buf_4``), and
one ``sg13g2_buf_8`` beside the synchronizer's bypass multiplexer drives the top. On r15's tree
stage that replaced 76 buffers with 85.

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

Repeatable stages
-----------------

A stage run twice on one input database must write the same database. In Tcl an OpenDB object
is a SWIG handle such as ``_a8015b92b6550000_p_odb__dbInst``, which holds the object's heap
address with its lowest byte first. Sorting handles therefore gives an order that moves
whenever the heap is laid out differently, for example after another allocation ahead of
``read_db``. Where such an order decides a name or a place, two builds of one commit can
differ. The flow now sorts objects by name wherever it needs an order of its own:

======================================= ============================== ============================
site                                    what the order decided         fix
======================================= ============================== ============================
``cts.tcl``, ``port_registers``         in_clk data and valid flops    sorted by instance name
``cts.tcl``, in_ready flops             order of moves to the pad      sorted by instance name
``cts.tcl``, leaf slew                  order of leaf buffer swaps     sorted by instance name
``cts.tcl``, memory clock taps          ``memory_clock_N`` names       sorted by instance name
``cts.tcl``, memory report              line order in ``7_cts.rpt``    sorted by instance name
``io_place.tcl``, placer buffers        order given to remove_buffers  sorted by instance name
``gds.py``, GDS header                  time stamps in the stream      written without them
======================================= ============================== ============================

The other scripts were read for the same fault. Their dictionaries keyed by handles are only
looked up, never walked. Loops over a block's instances, nets, pins and rows follow the
database's own order, which ``read_db`` restores exactly. Sorts by coordinate use Tcl's stable
sort, so ties keep that order, and file lists are sorted by name.

To show the fault, each affected stage was run again from the r15 build's saved input, with
the script before and after the fix. A wrapper allocated a number of strings of 20 to 27 kB
before sourcing the stage script, which moved the database on the heap. The clock tree stage
gave these databases:

=================== ============ ================ ====================================
script              strings      ``7_1_cts.odb``  ``memory_clock_0`` drives
=================== ============ ================ ====================================
before the fix      0            ``339ec919``     rotator bank 3
before the fix      60           ``f3da8ba0``     history
before the fix      137          ``339ec919``     rotator bank 3
after the fix       0, 60, 137   ``dc2ef1da``     chain table
=================== ============ ================ ====================================

The databases before the fix differ only in which memory each ``memory_clock_N`` buffer and
its net serve. The tree, the tap nets and every placement are the same, so the fix changes
names and nothing else. The detailed placement stage gave one database in all four runs, the
same as r15's, because on this design the list at ``io_place.tcl`` holds a single buffer. The
same wrapper shows that the handle order of the 5,637 buffers in ``5_dft.odb`` does change
with the heap, so the fault stays latent there until a second placer buffer sits on a pad path.

Two builds are compared with ``make compare-builds A=DIR B=DIR``, which checks each stage's
database, the final DEF and netlist, and the GDS in flow order and names the first stage that
differs. Run directly with ``--def-diff``, ``scripts/compare_builds.py`` also prints the start
of a diff of that database's DEF from both builds, which names the objects that moved. A database is compared byte for byte, since OpenDB writes no time into it (``read_db``
and ``write_db`` reproduce r15's ``6_dpl.odb`` exactly). KLayout writes the time into each
``BGNLIB`` and ``BGNSTR`` record, so the comparison zeroes those fields, and ``gds.py`` now
writes the final GDS without them.
