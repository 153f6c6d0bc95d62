# kilim-HRE

kilim-HRE is a lossless halftone tile codec and rotator for office printers, built as a whole
chip in IHP SG13G2 at a 100 MHz core clock. It sits between a printer's main controller and its
print engine: tiles of 128 x 128 one-bit pixels arrive on a 16-bit input link in a dictionary
code, the decoder expands them, the rotator turns each tile by 0, 90, 180 or 270 degrees, and
the compressor codes the rotated tile again for the output link. A daisy-chained register ring
sets rotation and chain depth and reads status. The chip has nine SRAMs, 64 pads and four
staggered scan shift groups.

<img src="runs/pictures/r22_final.png" alt="Routed and filled layout of run r22, release 1.5" width="420">

**Release 1.5 is commit 59429f1, signed off for the level `kilim` and its shift-workload
variant `kilim-shift`.** One `make signoff THREADS=8` (run r22) gave `SIGNOFF PASS kilim: 29
passed` and `SIGNOFF PASS kilim-shift: 29 passed` (not applicable for both: frozen, rebuilt,
levels, faults, record), with `signoff/pending` empty for the run. Its flow stages up to
detailed routing were built by `make finish` before the ECO change, with the flow inputs of
0d5c3b3, which equal 59429f1's up to the ECO, and were reused by content. Nine own checks passed and one failed: `margins`, on the setup guard
band, +0.093 ns against +0.10 ns at the output link's `out_ready` path (see What is open). That
miss now stands in `signoff/pending`. A second build in another folder (r22b) gave the same
database at every stage and the same GDS byte for byte. Release 1.5 carries the compressor's
new take rule (RTL freeze below), the spare plan that reaches every logic cell within 140.8 um,
and power and IR drop counted over each workload's window.

Release 1.4 (618d0d5, run r20) was signed off with the guard band met, the spare reach missed
(163.5 um) and a compressor that could leave a literal 13 cycles after its hash byte. Release
1.3 (58951f0, run r17) was signed off with the setup guard band missed at `in_ready` (+0.075
ns) and eight core pins between 90% and 99% of their limits. Release 1.2 (9826847, run r15)
passed once and did not pass when it was rebuilt (run r16), because the flow did not repeat and
the release had almost no margin at sign-off. Release 1.1 (d07e9b0, r14) differed from 1.2
only in the Makefile's sign-off target, and release 1.0 (446582b, r13) had failed on Metal2
density in one window. The README's figures are r22's.

## Targets and results

Every figure names the run that made it (records in `runs/runs.rst`, main sign-off figures in
`runs/signoff.csv`). r22 is one `make signoff` of commit 59429f1: the flow to the filled GDS and
the hand-off views, then `signoff` in full on `kilim` and on `kilim-shift` (the shift workload
for power and IR drop), the IR reports and the own checks. Timing figures come from `signoff`,
which extracts the routed layout and times each mode and corner in a session of its own. r22b
is a second build of the same flow inputs, through the GDS. Cycle counts come from the bench
runs inside sign-off.

| target | specification | result | run |
|---|---|---|---|
| noise tile at depth 1 | at most 2,100 cycles | 2,056 cycles (bench `workload`) | r22 |
| white tile | at most a third of the noise tile | 566 cycles (bench `copies,white`) | r22 |
| literal latency | a literal's word leaves within 12 cycles of its hash byte at depth 1 | met in every bench run and unit test, among them the two tiles that left literals at 13 cycles before the take-rule change (bench `drain,latency`) | r22, unit test |
| copies over varied data | a byte a cycle | periodic tiles take the noise tile's cycles less a few (unit test 2,052.0 against 2,056.2 at 6 lanes, 2,049.2 against 2,059.0 at 8), and the bench's `copies` check holds them within a cycle a redirect | r22, unit test |
| testbench | every run passes | bench 17 of 17 items; coverage 98.8% of lines, 98.4% of branches | r22 |
| gate-level bench | every run on both netlists, random and all-ones starts | 24 of 24 | r22 |
| final netlist against RTL and synthesis | proved equal | rtl 7 of 7 items, equiv 6 of 6 | r22 |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); control 16 of 20 (80%) | r22 |
| instances | about 31,000 (ceiling 62,000) | 47,873 synthesized, 35,090 logic cells; 53,197 placed | r22 |
| die and core | square, die at most 6,400,900 um2 | die 2,440 x 2,440 um (5.95 mm2), core 1,729.4 x 1,727.5 um (2.99 mm2) | r22 |
| starting utilization | 50% | 50.0% (cells and memories); the die is area-bound, the pad rows need 2,320 um (own check `floorplan`) | r22, own check |
| func setup | 10 ns, 0.3 ns uncertainty, 5% OCV | WNS +0.093 ns slow, +1.809 typical, +2.634 fast; TNS 0 | r22 |
| shift and capture setup | 20 ns test clock | +2.201 ns slow, +5.788 typical, +7.214 fast; TNS 0 | r22 |
| hold, every mode | met at every corner | func +0.119 / +0.104 / +0.060 ns (slow, typical, fast); shift +0.236 / +0.110 / +0.052; capture +0.119 / +0.104 / +0.052 | r22 |
| insertion delay | at most 3.5 ns from the pad, slow | 3.255 ns at most (late-derated, own check), mean 2.575 ns | r22, own check |
| clock-pin slew | at most 150 ps at the typical corner | 119.2 ps | r22 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no miss at any corner in any mode (electrical 28 of 28; the pads facing the board held to their tables) | r22 |
| hold buffers | under 8% of cell area | 0.24% (136 cells) | r22, own check |
| shift groups | no edge over 30% of flops | 25.0% (1,747 of 6,982 flops on the busiest edge, spare flops included) | r22, own check |
| scan chains | eight, lengths within 2% | 4 x 873 and 4 x 872 flops, 0.11% apart | r22, own check |
| signal layers | Metal1 to Metal5 | no signal wire, via or pin above Metal5 | r22, own check |
| global route overflow | none | 0 | r22 |
| router and antenna violations | none | 0 and 0 | r22 |
| DRC | clean | clean: 0 markers from the kit's deck (863 rules and density) | r22 |
| LVS | clean | clean (27 of 27 items; memories and pads as black boxes) | r22 |
| IR drop, func workload | at most 2% at 1.25 times the power (1.6% at it) | VDD 0.519%, VSS 0.440%, over the workload's window | r22 |
| IR drop, shift workload | as above | VDD 0.133%, VSS 0.114%, over the workload's window | r22 |
| power | reported | func workload 151.7 mW (65.5 mW of it in the pads), shift workload 51.6 mW (30.7 mW in the pads), each over its window (integration notes, Power and supply) | r22 |
| repeatable build | two builds of one commit equal | every stage database, the final DEF and netlist and the GDS equal (19 of 19 files) | r22, r22b |
| setup guard band | at least +0.10 ns at the slow corner, every mode | missed: +0.093 ns (func, `out_ready` to `u_out_link.tile_sent`); shift and capture +2.201 ns | r22, own check |
| hold guard band | at least +0.03 ns at the fast corner, every mode | +0.052 ns | r22 |
| load guard band | slew and capacitance at most 90% of the limit on core pins | 88.9% at worst (a capacitance), slew 87.8% (own check `margins`) | r22, own check |
| spare cells | every kind in each cluster; 1% to 2% of the cell area; a cluster within 150 um of every logic cell | 68 clusters, 1.78% of the cell area, farthest logic cell 140.8 um from a cluster | r22, own check |

## RTL freeze

The RTL is frozen at commit d3b271a. Three changes followed, each with its reason, and the
verification document lists them (Verification, RTL freeze): the output link's `out_ready` path,
window bank 0's read near a tile's end, and the compressor's rule for taking rotated words.

## What is closed and what is open

Closed: specification, interface and review table (`doc/`), reference model, RTL of every unit
at full size with all nine memories and 64 pads, the top-level testbench (12 runs, coverage,
mutants), constraints for func, shift and capture, and the whole flow from synthesis to the
filled GDS with its seal ring and the hand-off views. In r22 sign-off passed every check at the
level `kilim` (29 passed: among them gatesim, rtl, equiv, crossings, slack at every mode and
corner, clocks, electrical, DRC, LVS, antenna, routing, IR drop, power and the goals) and
the same 29 checks for the shift-workload variant (`signoff/kilim-shift.toml`: the same
configuration with the shift workload for power and IR drop), in the same `make signoff`.

The flow repeats: every order it takes comes from names, and two builds in two folders (r22,
r22b) are equal at every stage and in the GDS, which is written without time stamps (`make
compare-builds A=DIR B=DIR` names the first stage that differs). The flow's extraction scales
the corners as sign-off does, and its last ECO check reads sign-off's slack within a
picosecond. The core holds 68 clusters of spare cells for metal-only changes, scanned in their
shift groups (integration notes, Spare cells), with every logic cell within 140.8 um of one.
The core reset is a planned buffer tree. Power and IR drop count each workload over its window:
whole noise tiles in which the decoder, rotator and compressor all stream, and 1,800 shifts a
group after every chain has filled. `make signoff` checks every tool and module it needs before
it starts. No ECO script or metal-change patch is kept outside the flow: the ECO is the flow's
own stage (`flow/eco.sh`).

Open, each with its figure and cause:

- Setup guard band: +0.093 ns at the slow corner in func against +0.10 ns, at
  `u_out_link.tile_sent`. The path runs from the `out_ready` pad (1.324 ns) through the output
  link's ready multiplexer and four buffers to the select multiplexer in front of the flop. The
  ECO did not reach it: its first round read +0.107 ns with one pin over 90% of its limit, and
the next two, which cleared the pin, +0.095 and +0.093 ns. Sign-off passes with
  it, and it stands in `signoff/pending` as `own_margins`. Hold and loads are within their
  bands (+0.052 ns, 88.9%).
- The floorplan derives a pad-bound die with abutting pads, while the pads must have I/O
  fillers between them (floorplan check item `pad_gaps`). At 2,440 um the die is area-bound
  and the pads stand 5 or 6 um apart on the west and east edges, so it does not matter for this
  die.
- Four mutants survive in the whole draw and four in the control draw, with the reasons in the
  verification document (Mutant survivors). The ECO's setup repair in a later round can stop
  with a segmentation fault in the global router (seen in r11, handled by keeping the round
  before). The own insertion-delay check reads rising edges with the late derate.
- The take rule's bound rests on reasoning about the match pipeline and on simulation (the
  bench, the unit test at 6, 7 and 8 lanes, and further seeds of random tiles run outside the
  repository's tests), not on a proof. One case is reasoned only: inside a run of equal hashes the insertion can ask for a
  word while it is 5 bytes behind the frontier, and the normal state then takes it.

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
`N passed, M failed`. On a fresh clone of 744d164 with an empty HOME it gave 17 passed, 0
failed, in 20 min 14 s at 8 threads.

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
| `make signoff` | checks its tools and modules, then everything from a clean checkout to GDS, then `signoff` in full (recording `runs/signoff.csv`), `signoff` in full on the shift-workload variant, the IR reports, and the own checks (r20 took 4 h 24 min at 8 threads from a clean clone, with other builds sharing the machine: flow 98 min, `signoff` on `kilim` and on the variant about 75 min each; r22 took 3 h 3 min from the ECO on) |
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
