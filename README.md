# kilim-HRE

kilim-HRE is a lossless halftone tile codec and rotator for office printers, built as a whole
chip in IHP SG13G2 at a 100 MHz core clock. It sits between a printer's main controller and its
print engine: tiles of 128 x 128 one-bit pixels arrive on a 16-bit input link in a dictionary
code, the decoder expands them, the rotator turns each tile by 0, 90, 180 or 270 degrees, and
the compressor codes the rotated tile again for the output link. A daisy-chained register ring
sets rotation and chain depth and reads status. The chip has nine SRAMs, 64 pads and four
staggered scan shift groups.

<img src="runs/pictures/r20_final.png" alt="Routed and filled layout of run r20, release 1.4" width="420">

**Release 1.4 is commit 618d0d5, signed off for the level `kilim` and its shift-workload
variant `kilim-shift`.** `make signoff` ran once from a clean clone of it (run r20, 4 h 24 min at
8 threads, with a second build beside it) and gave `SIGNOFF PASS kilim: 29 passed` and
`SIGNOFF PASS kilim-shift: 29 passed` (not applicable for both: frozen, rebuilt, levels,
faults, record), with `signoff/pending` empty. Nine own checks passed and one failed, on a
project target that sign-off does not judge: `floorplan`, at the spare reach (see What is
open). A second build of the same commit in another folder (r20b) gave the same database at
every stage and the same GDS byte for byte. Release 1.4 adds a driver for the `in_ready` pad,
which brings func setup at the slow corner from +0.075 to +0.130 ns, and the ECO that keeps
every core pin within 90% of its limits, so the guard band is met in full. The head of `main`
has a new spare plan after the release (84b795e), which reaches every logic cell within
140.8 um on a flow run to the GDS (r21) and is not signed off.

Release 1.3 (58951f0, run r17) was signed off with the setup guard band missed at `in_ready`
(+0.075 ns) and eight core pins between 90% and 99% of their limits. Release 1.2 (9826847, run r15) passed once and did not pass when it was rebuilt: `make signoff`
on a clean clone of its design (run r16) gave SIGNOFF FAIL for both levels, with func setup at
-0.003 ns and one pin at 301.3 fF against 300 fF, because the flow did not repeat and the
release had almost no margin at sign-off. Release 1.1 (d07e9b0, r14) differed from 1.2 only in
the Makefile's sign-off target, and release 1.0 (446582b, r13) had failed on Metal2 density in
one window. The README's figures are r20's.

## Targets and results

Every figure names the run that made it (records in `runs/runs.rst`, main sign-off figures in
`runs/signoff.csv`). r20 is one `make signoff` from a clean clone of commit 618d0d5: the flow
from synthesis to the filled GDS and the hand-off views, then `signoff` in full on `kilim` and on
`kilim-shift` (the shift workload for power and IR drop), the IR reports and the own checks.
Timing figures come from `signoff`, which extracts the routed layout and times each mode and
corner in a session of its own. r20b is a second build of the same commit, through the GDS.

| target | specification | result | run |
|---|---|---|---|
| noise tile at depth 1 | at most 2,100 cycles | 2,056 cycles (bench `workload`) | r20 |
| white tile | at most a third of the noise tile | 566 cycles (bench `white`) | r20 |
| testbench | every run passes | bench 17 of 17 items; coverage 98.8% of lines, 98.4% of branches | r20 |
| gate-level bench | every run on both netlists, random and all-ones starts | 24 of 24 | r20 |
| final netlist against RTL and synthesis | proved equal | rtl 7 of 7 items, equiv 6 of 6 | r20 |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); control 16 of 20 (80%) | r20 |
| instances | about 31,000 (ceiling 62,000) | 47,432 synthesized, 34,574 logic cells; 51,894 placed | r20 |
| die and core | square, die at most 6,400,900 um2 | die 2,440 x 2,440 um (5.95 mm2), core 1,729.4 x 1,727.5 um (2.99 mm2) | r20 |
| starting utilization | 50% | 50.0% (cells and memories) | r20 |
| func setup | 10 ns, 0.3 ns uncertainty, 5% OCV | WNS +0.130 ns slow, +1.889 typical, +2.685 fast; TNS 0 | r20 |
| shift and capture setup | 20 ns test clock | +2.059 ns slow, +5.726 typical, +7.621 fast; TNS 0 | r20 |
| hold, every mode | met at every corner | func +0.155 / +0.093 / +0.051 ns (slow, typical, fast); shift +0.200 / +0.127 / +0.053; capture +0.155 / +0.093 / +0.051 | r20 |
| insertion delay | at most 3.5 ns from the pad, slow | 3.176 ns at most (late-derated, own check), mean 2.655 ns | r20, own check |
| clock-pin slew | at most 150 ps at the typical corner | 92.5 ps | r20 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no miss at any corner in any mode (electrical 28 of 28; the pads facing the board held to their tables) | r20 |
| hold buffers | under 8% of cell area | 0.34% (190 cells) | r20, own check |
| shift groups | no edge over 30% of flops | 25.0% (1,759 of 7,027 flops on the busiest edge, spare flops included) | r20, own check |
| scan chains | eight, lengths within 2% | 879 and 7 x 878 flops, 0.11% apart | r20, own check |
| signal layers | Metal1 to Metal5 | no signal wire, via or pin above Metal5 | r20, own check |
| global route overflow | none | 0 | r20 |
| router and antenna violations | none | 0 and 0 | r20 |
| DRC | clean | clean: 0 markers from the kit's deck (863 rules and density) | r20 |
| LVS | clean | clean (27 of 27 items; memories and pads as black boxes) | r20 |
| IR drop, func workload | at most 2% at 1.25 times the power (1.6% at it) | VDD 0.49%, VSS 0.45%, at the power of the whole bench run | r20 |
| IR drop, shift workload | as above | VDD 0.10%, VSS 0.09%, at the power of the whole bench run, mostly while the chains filled | r20 |
| power | reported | averaged over the whole bench runs: func workload 139.3 mW (57.5 mW of it in the pads), shift workload 28.4 mW | r20 |
| repeatable build | two builds of one commit equal | every stage database, the final DEF and netlist and the GDS equal (19 of 19 files) | r20, r20b |
| setup guard band | at least +0.10 ns at the slow corner, every mode | +0.130 ns (func, `in_ready`) | r20 |
| hold guard band | at least +0.03 ns at the fast corner, every mode | +0.051 ns | r20 |
| load guard band | slew and capacitance at most 90% of the limit on core pins | 87.8% at worst (a capacitance), slew 84.5% (own check `margins`) | r20, own check |
| spare cells | every kind in each cluster; 1% to 2% of the cell area; a cluster within 150 um of every logic cell | 69 clusters, 1.79% of the cell area; missed: 163.5 um on the final layout (147.1 um placed) at the output link's select multiplexers; the head's plan gives 140.8 um (r21, not signed off) | r20, r21, own check |

## RTL freeze

The RTL is frozen at commit d3b271a. Three changes followed, each with its reason, and the
verification document lists them (Verification, RTL freeze): the output link's `out_ready` path,
window bank 0's read near a tile's end, and the compressor's rule for taking rotated words.

## What is closed and what is open

Closed: specification, interface and review table (`doc/`), reference model, RTL of every unit
at full size with all nine memories and 64 pads, the top-level testbench (12 runs, coverage,
mutants), constraints for func, shift and capture, and the whole flow from synthesis to the
filled GDS with its seal ring and the hand-off views. In r20 sign-off passed every check at the
level `kilim` (29 passed: among them gatesim, rtl, equiv, crossings, slack at every mode and
corner, clocks, electrical, DRC, LVS, antenna, routing, IR drop, power and the goals) and
the same 29 checks for the shift-workload variant (`signoff/kilim-shift.toml`: the same
configuration with the shift workload for power and IR drop), in the same `make signoff`.
`signoff/pending` is empty.

Since release 1.2 the flow repeats: every order it takes comes from names, and two builds of
618d0d5 in two folders (r20, r20b) are equal at every stage and in the GDS, which is written
without time stamps (`make compare-builds A=DIR B=DIR` names the first stage that differs). The
flow's extraction scales the corners as sign-off does, and its last ECO check now reads
sign-off's slack within a picosecond. The guard band against sign-off is met: setup +0.130
ns at the slow corner, hold +0.051 ns at the fast corner, and every core pin within 87.8% of
its limits (own check `margins`). The core holds 69 clusters of spare cells for metal-only
changes, scanned in their shift groups (integration notes, Spare cells). The core reset is a
planned buffer tree. `make signoff` checks every tool and module it needs before it starts.

Open, each with its figure and cause:

- Spare reach: in the release one logic cell lies farther than 150 um from a spare cluster,
  163.5 um on r20's final layout (147.1 um on the detailed placement). The farthest cells are
  the output link's select multiplexers, which detailed placement piles beside the `out_ready`
  pad and the tree stage's lag cells then push 45 um further from the clusters planned at
  global placement. The own check `floorplan` fails on it. The head's spare plan (84b795e)
  counts that pile in the plan and merges clusters, and reached 140.8 um with 68 clusters
  (1.78% of the cell area) on the final layout of a flow run (r21, four threads). It has not
  been signed off.
- Power and IR drop: r20 averaged each workload over its whole bench run. The functional run
  includes the reset, the head-table clear and the pipeline's fill and drain, and in the shift
  run the longest chain was full for only the last 121 of 1,000 shifts a group. The head's
  configuration counts only each workload's window: whole noise tiles in which the decoder,
  rotator and compressor all stream, and 1,800 shifts a group after every chain has filled
  (integration notes, Power and supply). No sign-off has run with the windows yet.
- Four mutants survive in the whole draw and four in the control draw, with the reasons in the
  verification document (Mutant survivors). The ECO's setup repair in a later round can stop
  with a segmentation fault in the global router (seen in r11, handled by keeping the round
  before). The own insertion-delay check reads rising edges with the late derate.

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
`N passed, M failed`. On a fresh clone of 26fad73 with an empty HOME it gave 17 passed, 0
failed, in 23 min 1 s at 8 threads.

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
| `make signoff` | checks its tools and modules, then everything from a clean checkout to GDS, then `signoff` in full (recording `runs/signoff.csv`), `signoff` in full on the shift-workload variant, the IR reports, and the own checks (r20 took 4 h 24 min at 8 threads, with other builds sharing the machine: flow 98 min, `signoff` on `kilim` and on the variant about 75 min each) |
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
