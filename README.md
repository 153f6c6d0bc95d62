# kilim-HRE

kilim-HRE is a lossless halftone tile codec and rotator for office printers, built as a whole
chip in IHP SG13G2 at a 100 MHz core clock. It sits between a printer's main controller and its
print engine: tiles of 128 x 128 one-bit pixels arrive on a 16-bit input link in a dictionary
code, the decoder expands them, the rotator turns each tile by 0, 90, 180 or 270 degrees, and
the compressor codes the rotated tile again for the output link. A daisy-chained register ring
sets rotation and chain depth and reads status. The chip has nine SRAMs, 64 pads and four
staggered scan shift groups.

<img src="runs/pictures/r23_final.png" alt="Routed and filled layout of run r23, release 1.6" width="420">

**Release 1.6 is commit 3d7803e, signed off for the level `kilim` and its shift-workload
variant `kilim-shift`.** One `make signoff THREADS=8` (run r23) gave `SIGNOFF PASS kilim: 29
passed` and `SIGNOFF PASS kilim-shift: 29 passed` (not applicable for both: frozen, rebuilt,
levels, faults, record). Its flow stages were built by `make finish` on 5048c01, whose flow
inputs equal 3d7803e's, and were reused by content. Release 1.6 carries the compressor's take
rule with the extension's reach counted from every step in flight (RTL freeze below), the
spare plan that also covers the memories' pins, and a bench that checks the latency tiles'
flush counts. The setup guard band is met: +0.111 ns at the slow corner. The own checks gave
8 passed, 2 failed: `floorplan` on the final layout, where a clock-tree buffer stands 151.4 um
from the nearest spare cluster against 150 um (see What is open), and `margins`, which passed
but counted as failed because the run's pending list still held r22's guard-band row; the
release removes that row. A second build in another folder (r23b) gave the same database at
every stage but global routing and the same GDS byte for byte; its global-route database
differs from r23's (see What is open).

Release 1.5 (59429f1, run r22) was signed off with the setup guard band missed (+0.093 ns) and
a compressor that could leave a literal 13 cycles after its hash byte at 8 lanes. Release 1.4
(618d0d5, run r20) was signed off with the spare reach missed (163.5 um) and a compressor that
could leave a literal 13 cycles after its hash byte at 6 lanes. Release 1.3 (58951f0, run r17)
was signed off with the setup guard band missed at `in_ready` (+0.075 ns) and eight core pins
between 90% and 99% of their limits. Release 1.2 (9826847, run r15) passed once and did not
pass when it was rebuilt (run r16), because the flow did not repeat and the release had almost
no margin at sign-off. Release 1.1 (d07e9b0, r14) differed from 1.2 only in the Makefile's
sign-off target, and release 1.0 (446582b, r13) had failed on Metal2 density in one window.
The README's figures are r23's.

## Targets and results

Every figure names the run that made it (records in `runs/runs.rst`, main sign-off figures in
`runs/signoff.csv`). r23 is one `make signoff` of commit 3d7803e: the flow to the filled GDS and
the hand-off views, then `signoff` in full on `kilim` and on `kilim-shift` (the shift workload
for power and IR drop), the IR reports and the own checks. Timing figures come from `signoff`,
which extracts the routed layout and times each mode and corner in a session of its own. r23b
is a second build of the same flow inputs, through the GDS. Cycle counts come from the bench
runs inside sign-off.

| target | specification | result | run |
|---|---|---|---|
| noise tile at depth 1 | at most 2,100 cycles | 2,056 cycles (bench `workload`) | r23 |
| white tile | at most a third of the noise tile | 566 cycles (bench `copies,white`) | r23 |
| literal latency | a literal's word leaves within 12 cycles of its hash byte at depth 1, at 6 to 8 lanes | met in every bench run and in the unit test at 6 and 8 lanes (longest 12 cycles), among them the tiles that left literals at 13 cycles before the take-rule changes: two in the bench's `drain,latency`, and at 8 lanes a copy whose full-lane probe leaves a one-byte extension step (unit test, four starts) | r23, unit test |
| copies over varied data | a byte a cycle | periodic tiles take the noise tile's cycles less a few (unit test 2,051.0 against 2,056.0 at 6 lanes, 2,051.0 against 2,058.0 at 8), and the bench's `copies` check holds them within a cycle a redirect | r23, unit test |
| testbench | every run passes | bench 17 of 17 items; coverage 98.8% of lines, 98.4% of branches | r23 |
| gate-level bench | every run on both netlists, random and all-ones starts | 24 of 24 | r23 |
| final netlist against RTL and synthesis | proved equal | rtl 7 of 7 items, equiv 6 of 6 | r23 |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); control 17 of 20 (85%) | r23 |
| instances | about 31,000 (ceiling 62,000) | 48,299 synthesized, 35,365 logic cells; 53,407 placed | r23 |
| die and core | square, die at most 6,400,900 um2 | die 2,440 x 2,440 um (5.95 mm2), core 1,729.4 x 1,727.5 um (2.99 mm2) | r23 |
| starting utilization | 50% | 50.1% (cells and memories); the die is area-bound, the pad rows need 2,320 um (own check `floorplan`) | r23, own check |
| func setup | 10 ns, 0.3 ns uncertainty, 5% OCV | WNS +0.111 ns slow, +1.856 typical, +2.639 fast; TNS 0 | r23 |
| shift and capture setup | 20 ns test clock | +2.841 ns slow, +6.161 typical, +7.709 fast; TNS 0 | r23 |
| hold, every mode | met at every corner | func +0.131 / +0.101 / +0.056 ns (slow, typical, fast); shift +0.258 / +0.132 / +0.056; capture +0.131 / +0.101 / +0.056 | r23 |
| insertion delay | at most 3.5 ns from the pad, slow | 3.214 ns at most (late-derated, own check), mean 2.553 ns | r23, own check |
| clock-pin slew | at most 150 ps at the typical corner | 112.3 ps | r23 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no miss at any corner in any mode (electrical 28 of 28; the pads facing the board held to their tables) | r23 |
| hold buffers | under 8% of cell area | 0.20% (112 cells) | r23, own check |
| shift groups | no edge over 30% of flops | 25.0% (1,747 of 6,982 flops on the busiest edge, spare flops included) | r23, own check |
| scan chains | eight, lengths within 2% | 4 x 873 and 4 x 872 flops, 0.11% apart | r23, own check |
| signal layers | Metal1 to Metal5 | no signal wire, via or pin above Metal5 | r23, own check |
| global route overflow | none | 0 | r23 |
| router and antenna violations | none | 0 and 0 | r23 |
| DRC | clean | clean: 0 markers from the kit's deck (863 rules and density) | r23 |
| LVS | clean | clean (27 of 27 items; memories and pads as black boxes) | r23 |
| IR drop, func workload | at most 2% at 1.25 times the power (1.6% at it) | VDD 0.529%, VSS 0.431%, over the workload's window | r23 |
| IR drop, shift workload | as above | VDD 0.135%, VSS 0.110%, over the workload's window | r23 |
| power | reported | func workload 151.1 mW (65.5 mW of it in the pads), shift workload 51.6 mW (30.7 mW in the pads), each over its window (integration notes, Power and supply) | r23 |
| repeatable build | two builds of one commit equal | missed in one file: 18 of 19 compared files equal, the GDS among them; the global-route database differs while its DEF and route guides are equal, and every database after it is equal | r23, r23b |
| setup guard band | at least +0.10 ns at the slow corner, every mode | +0.111 ns (func); shift and capture +2.841 ns | r23, own check |
| hold guard band | at least +0.03 ns at the fast corner, every mode | +0.056 ns | r23 |
| load guard band | slew and capacitance at most 90% of the limit on core pins | 88.5% at worst (a capacitance), slew 83.9% (own check `margins`) | r23, own check |
| spare cells | every kind in each cluster; 1% to 2% of the cell area; a cluster within 150 um of every logic cell | 68 clusters, 1.78% of the cell area; missed: a clock-tree buffer 151.4 um from a cluster, every other logic cell within 140 um (138.2 um at most after detailed placement) | r23, own check |

## RTL freeze

The RTL is frozen at commit d3b271a. Four changes followed, each with its reason, and the
verification document lists them (Verification, RTL freeze): the output link's `out_ready` path,
window bank 0's read near a tile's end, the compressor's rule for taking rotated words, and
that rule's reach in an extension, now counted from every extension step in flight (acf7d88).

## What is closed and what is open

Closed: specification, interface and review table (`doc/`), reference model, RTL of every unit
at full size with all nine memories and 64 pads, the top-level testbench (12 runs, coverage,
mutants), constraints for func, shift and capture, and the whole flow from synthesis to the
filled GDS with its seal ring and the hand-off views. In r23 sign-off passed every check at the
level `kilim` (29 passed: among them gatesim, rtl, equiv, crossings, slack at every mode and
corner, clocks, electrical, DRC, LVS, antenna, routing, IR drop, power and the goals) and
the same 29 checks for the shift-workload variant (`signoff/kilim-shift.toml`: the same
configuration with the shift workload for power and IR drop), in the same `make signoff`.

The flow repeats: every order it takes comes from names, and two builds in two folders (r23,
r23b) gave the same GDS byte for byte, which is written without time stamps, and the same
database at every stage but global routing (`make compare-builds A=DIR B=DIR` names the first
stage that differs; see below). The flow's extraction scales the corners as sign-off does, and
its last ECO check read sign-off's slack to the picosecond in r23 (+0.111 ns). The core holds
68 clusters of spare cells for metal-only changes, scanned in their shift groups (integration
notes, Spare cells); the plan counts the cells of global placement, the row points beside the
signal pads, selecting pads and memory pins. The core reset is a planned buffer tree. Power and
IR drop count each workload over its window: whole noise tiles in which the decoder, rotator
and compressor all stream, and 1,800 shifts a group after every chain has filled. `make
signoff` checks every tool and module it needs before it starts. No ECO script or metal-change
patch is kept outside the flow, for this layout or an earlier one: the ECO is the flow's own
stage (`flow/eco.sh`).

Open, each with its figure and cause:

- Spare reach on the final layout: the clock-tree buffer
  `clkbuf_6_38_0_u_test_clock_ctrl_g_group2_u_gate_u_icg_buffer_net` stands 151.4 um from the
  nearest spare cluster, against 150 um; every other logic cell is within 140 um. The spare plan
  is made on global placement, and the tree stage places its buffers later. It stands in
  `signoff/pending` as `own_floorplan`. Next: count the tree's buffers in the plan, or place the
  clusters after the tree.
- Repeatable build: r23's and r23b's global-route databases differ in content (from byte
  27,110,878, and by 4 bytes in size), while their DEF and route guides are equal, and every
  database after them and the GDS are equal. What in the database differs was not found.
- The floorplan derives a pad-bound die with abutting pads, while the pads must have I/O
  fillers between them (floorplan check item `pad_gaps`). At 2,440 um the die is area-bound
  and the pads stand 5 or 6 um apart on the west and east edges, so it does not matter for this
  die.
- Four mutants survive in the whole draw and three in the control draw, with the reasons in the
  verification document (Mutant survivors). The ECO's setup repair in a later round can stop
  with a segmentation fault in the global router (seen in r11, handled by keeping the round
  before). The own insertion-delay check reads rising edges with the late derate.
- The take rule's bound rests on reasoning about the match pipeline and on simulation, not on
  a proof: the bench, the unit test at 6 and 8 lanes, and 100 seeds of 24 random tiles each
  at 6, 7 and 8 lanes (mixes of literals, runs and copies, and noise with short copies), run
  outside the repository's tests with no miss. The same seeds found late literals on the RTL
  before acf7d88 at 8 lanes (4 of 100 seeds). One case is reasoned only: inside a run of equal
  hashes the insertion can ask for a word while it is 5 bytes behind the frontier, and the
  normal state then takes it.

## Hand-off

Every deliverable is built by `make` from committed files into `build/kilim`; the repository
holds only the generators, short excerpts and pictures.

| deliverable | make target | file | read back by |
|---|---|---|---|
| filled GDS with seal ring | `finish` | `final.gds` | KLayout (`scripts/readback_gds.py`: top cell, size against the LEF, layers), and sign-off's DRC and LVS |
| LEF of the chip | `finish` | `kilim.lef` | OpenROAD (`flow/readback.tcl`) |
| netlist, with physical-only cells | `views` | `kilim_physical.v` | counted against `kilim.v` |
| netlist, without physical-only cells | `views` | `kilim.v` (and `final.v`, fill left out) | OpenROAD with Liberty, SPEF and SDC; sign-off's gate-level simulation, rtl and equiv read `final.v` |
| Liberty per corner | `views` | `kilim_slow.lib`, `kilim_typ.lib`, `kilim_fast.lib` | OpenROAD, which times the ports with them |
| SPEF per corner | `views` | `kilim_slow.spef`, `kilim_typ.spef`, `kilim_fast.spef` | OpenROAD (every routed driver annotated) |
| SDC per mode | `views` | `kilim_func.sdc`, `kilim_shift.sdc`, `kilim_capture.sdc` | OpenROAD, one session per corner and mode |
| pinout | `pinout` | `kilim_pinout.txt` | own check against the interface document (Pinout) |
| chains and shift groups for the tester | `views` | `kilim_chains.txt` | the scan shift simulation of the own checks |
| IR reports and drop maps | `signoff` | `build/signoff/ir_report/` | `scripts/ir_report.py` from sign-off's power and IR results |

`make readback` reads every view back (nine OpenROAD sessions, one per corner and mode, then
the GDS). Physical-only cells are the core fill, I/O fillers, corner cells and bond pads;
antenna diodes stay in `kilim.v`, because they load their nets and the SPEF names their pins.
The integration notes (`doc/integration.rst`) give the clocks, resets, board timing, power,
test modes and the process-monitor keep-out.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2
kit (`$PDK_ROOT`), and `signoff`, the installed sign-off command, which is the project's
sign-off: only its SIGNOFF PASS is signed off. Where `signoff` cannot judge an item for this
design, the pending row's reason starts with `tool:`, and the smallest own check that stands
in is named there.

Signal routing on Metal1 to Metal5 is measured by the project's own check
`scripts/check_routing_layers.tcl` (in `make check` on the placed database and in the own
checks on the final one), not by `signoff`: the chip's ports are the kit's bond pads on
TopMetal2, and the sign-off routing check counts ports. The locked limits leave that limit to
the own check.

## Use

The test command is `make test`. `.ci/run` installs what it needs and calls it. It runs the
function checks of `signoff` (lock, design, bench, coverage, mutants), the model and unit
tests, the flow from synthesis through detailed placement, the floorplan, routing-layer and
scan checks and their negative cases, an early sign-off of the placed database, the scan shift
simulation and the own sign-off checks on made-up inputs, and ends with a line
`N passed, M failed`. On a fresh clone of 3d7803e with an empty HOME it gave 17 passed, 0
failed, in 27 min 8 s at 6 threads, with a sign-off run sharing the machine.

| command | does |
|---|---|
| `make place` | synthesis through detailed placement, into `build/kilim` |
| `make placed-timing placed-modes picture` | placed timing per group and per mode, layout picture |
| `make check` | floorplan, routing-layer and scan targets on the placed database |
| `make scan-check` | shift groups, chain definition for the tester, scan shift simulation |
| `make early` | `signoff run --early` on the placed database |
| `make cts repair global-route detail-route eco finish views` | clock tree to the filled GDS and the hand-off views |
| `make pinout readback` | the pad table, and every view read back |
| `make own-checks` | the own sign-off checks on the final views |
| `make signoff` | checks its tools and modules, then everything from a clean checkout to GDS, then `signoff` in full (recording `runs/signoff.csv`), `signoff` in full on the shift-workload variant, the IR reports, and the own checks (r20 took 4 h 24 min at 8 threads from a clean clone, with other builds sharing the machine: flow 98 min, `signoff` on `kilim` and on the variant about 75 min each; r22 took 3 h 3 min from the ECO on; r23 2 h 35 min from the hand-off views on) |
| `make compare-builds A=DIR B=DIR` | two build folders compared stage by stage; names the first stage that differs |
| `make test` | the CI items |

A stage is rerun only when the content of its inputs changes. `THREADS` (default 8) is passed
to every tool. The chip is flat, one level, so flat timing across a hierarchy does not apply.
The routed layout picture is drawn from the final DEF with
`klayout -zz -r flow/picture.py -rd def=build/kilim/final.def -rd png=FILE`.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memories, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | top-level testbench and our own SRAM models, which fail on a same-word access and on an enable in scan shift |
| `model/` | Python reference model of the token format, decoder, rotator and compressor |
| `tests/` | model tests, unit tests, scan and own-check tests, and the project's own cases |
| `constraints/` | SDC for func, shift and capture, and the flow's SDC |
| `flow/` | synthesis settings and our own OpenROAD stages |
| `scripts/` | floorplan, scan, routing-layer, pinout and own sign-off checks, IR reports and CI scripts |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records, sign-off figures and pictures |
