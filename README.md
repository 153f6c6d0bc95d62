# kilim-HRE

kilim-HRE is a lossless halftone tile codec and rotator for office printers, built as a whole
chip in IHP SG13G2 at a 100 MHz core clock. It sits between a printer's main controller and its
print engine: tiles of 128 x 128 one-bit pixels arrive on a 16-bit input link in a dictionary
code, the decoder expands them, the rotator turns each tile by 0, 90, 180 or 270 degrees, and
the compressor codes the rotated tile again for the output link. A daisy-chained register ring
sets rotation and chain depth and reads status. The chip has nine SRAMs, 64 pads and four
staggered scan shift groups.

<img src="runs/pictures/r14_final.png" alt="Routed and filled layout of runs r14 and r15 (the same layout)" width="420">

**Release 1.2 is commit 9826847, signed off for the level `kilim` and its shift-workload
variant `kilim-shift`.** `make signoff` ran once from a clean clone of it (run r15, 3 h 14 min at
8 threads) and gave `SIGNOFF PASS kilim: 29 passed` and `SIGNOFF PASS kilim-shift: 29 passed`
(not applicable for both: frozen, rebuilt, levels, faults, record), and every own check passed
(9 passed, clock slew not applicable), with `signoff/pending` empty. Release 1.1 (d07e9b0, run
r14) differs from it only in the Makefile's sign-off target, which then ran the variant for lock,
power and IR drop only, and in documents; r15's routed and final databases are byte for byte r14's, so the picture
above (made from r14's DEF) is r15's layout too. Release 1.0 (446582b, run r13) had failed on
Metal2 density in one window. The README's figures are r15's. Release 1.2 passed once and did
not pass when it was rebuilt: `make signoff` on a clean clone of its design (run r16) gave
SIGNOFF FAIL for both levels, with func setup at -0.003 ns and one pin at 301.3 fF against
300 fF, because the flow did not repeat and the release had almost no margin at sign-off.

## Targets and results

Every figure names the run that made it (records in `runs/runs.rst`, main sign-off figures in
`runs/signoff.csv`). r15 is one `make signoff` from a clean clone of commit 9826847: the flow
from synthesis to the filled GDS and the hand-off views, then `signoff` in full on `kilim` and on
`kilim-shift` (the shift workload for power and IR drop), the IR reports and the own checks. Timing figures come from
`signoff`, which extracts the routed layout and times each mode and corner in a session of its
own.

| target | specification | result | run |
|---|---|---|---|
| noise tile at depth 1 | at most 2,100 cycles | 2,056 cycles (bench `workload`) | r15 |
| white tile | at most a third of the noise tile | 566 cycles (bench `white`) | r15 |
| testbench | every run passes | 12 of 12 runs on the RTL; coverage 98.8% of lines, 98.4% of branches | r15 |
| gate-level bench | every run on both netlists, random and all-ones starts | 24 of 24 | r15 |
| final netlist against RTL and synthesis | proved equal | rtl 7 of 7 items, equiv 6 of 6 | r15 |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%); control 16 of 20 (80%) | r15 |
| instances | about 31,000 (ceiling 62,000) | 47,432 synthesized, 34,574 logic cells; 50,686 placed | r15 |
| die and core | square, die at most 6,400,900 um2 | die 2,440 x 2,440 um (5.95 mm2), core 1,729.4 x 1,727.5 um (2.99 mm2) | r15 |
| starting utilization | 50% | 50.0% (cells and memories) | r15 |
| func setup | 10 ns, 0.3 ns uncertainty, 5% OCV | WNS +0.028 ns slow, +1.941 typical, +2.695 fast; TNS 0 | r15 |
| shift and capture setup | 20 ns test clock | +2.280 ns slow, +5.478 typical, +7.253 fast; TNS 0 | r15 |
| hold, every mode | met at every corner | func +0.063 / +0.051 / +0.028 ns (slow, typical, fast); shift +0.155 / +0.094 / +0.028; capture +0.063 / +0.051 / +0.028 | r15 |
| insertion delay | at most 3.5 ns from the pad, slow | 3.198 ns at most (late-derated, own check), mean 2.519 ns | r15 |
| clock-pin slew | at most 150 ps at the typical corner | 112.5 ps | r15 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no miss at any corner in any mode (the 24 pads facing the board held to their tables) | r15 |
| hold buffers | under 8% of cell area | 0.18% (98 cells) | r15, own check |
| shift groups | no edge over 30% of flops | 25.0% | r15, own check |
| scan chains | eight, lengths within 2% | 7 x 861 and 860 flops, 0.12% apart | r15, own check |
| signal layers | Metal1 to Metal5 | no signal wire, via or pin above Metal5 | r15, own check |
| global route overflow | none | 0 | r15 |
| router and antenna violations | none | 0 and 0 | r15 |
| DRC | clean | clean: 0 markers from the kit's deck (863 rules and density) | r15 |
| LVS | clean | clean (27 of 27 items; memories and pads as black boxes) | r15 |
| IR drop, func workload | at most 2% at 1.25 times the power (1.6% at it) | VDD 0.48%, VSS 0.41% | r15 |
| IR drop, shift workload | as above | VDD 0.10%, VSS 0.08% | r15 |
| power | reported | func workload 137.3 mW (57.5 mW of it in the pads), shift workload 28.5 mW | r15 |

## RTL freeze

The RTL is frozen at commit d3b271a (see the specification, RTL freeze). Two changes followed,
each with its reason: the output link's `out_ready` path (design review DR-18, from r08's setup
report) and window bank 0's read near a tile's end (DR-19, from a failing bench case).

## What is closed and what is open

Closed: specification, interface and review table (`doc/`), reference model, RTL of every unit
at full size with all nine memories and 64 pads, the top-level testbench (12 runs, coverage,
mutants), constraints for func, shift and capture, and the whole flow from synthesis to the
filled GDS with its seal ring and the hand-off views. In r15 sign-off passed every check at the
level `kilim` (29 passed: among them gatesim, rtl, equiv, crossings, slack at every mode and
corner, clocks, electrical, DRC, LVS, antenna, routing, IR drop, power and the goals) and the
same 29 checks for the shift-workload variant (`signoff/kilim-shift.toml`: the same
configuration with the shift workload for power and IR drop), in the same `make signoff`, and
the own checks passed (reset simulation, insertion delay, hold buffers, shift groups, chains and
the shift simulation through every chain, keep-out by net and layer on the filled GDS, TopMetal2
spacing, floorplan targets, signal layers, and the pinout against the interface document).
`signoff/pending` is empty.

Known weaknesses: four mutants survive in the whole draw and four in the control draw, with the
reasons in the verification document (Mutant survivors); the ECO's setup repair in a later
round can stop with a segmentation fault in the global router (seen in r11, handled by keeping
the round before); the own insertion-delay check reads rising edges with the late derate; func
setup at the slow corner has +0.028 ns of margin. The flow does not always repeat from the same
inputs: `flow/cts.tcl` orders the memories for their clock taps by OpenDB object handles, which
carry heap addresses, so the tree stage can build them in another order in another session, and
every later stage then differs (r13 and r14 differed from the tree stage on, and ended at +0.041
and +0.028 ns of func setup; r15 repeated r14 byte for byte). Ordering by instance name is the
fix; it is not made, since it needs a full run to judge (run record r15).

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
`N passed, M failed`. It took 21 min 50 s at 8 threads on a fresh clone of 40bec68 with an empty HOME (17
passed, 0 failed).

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
| `make signoff` | everything from a clean checkout to GDS, then `signoff` in full (recording `runs/signoff.csv`), `signoff` in full on the shift-workload variant, the IR reports, and the own checks (r15 took 3 h 14 min at 8 threads: flow 66 min, `signoff` on `kilim` about 58 min and on the variant about 63 min) |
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
