# kilim-HRE

kilim-HRE is a lossless halftone tile codec and rotator for office printers, built as a whole
chip in IHP SG13G2 at a 100 MHz core clock. It sits between a printer's main controller and its
print engine: tiles of 128 x 128 one-bit pixels arrive on a 16-bit input link in a dictionary
code, the decoder expands them, the rotator turns each tile by 0, 90, 180 or 270 degrees, and
the compressor codes the rotated tile again for the output link. A daisy-chained register ring
sets rotation and chain depth and reads status. The chip has nine SRAMs, 64 pads and four
staggered scan shift groups.

![Routed layout with its fill cells, run r08](runs/pictures/r08_final.png)

## Targets and results

Every figure names the run that made it (records in `runs/runs.rst`). Timing figures come from
`signoff`, which extracts the routed layout and times each mode and corner in a session of its
own.

| target | specification | result | run, commit |
|---|---|---|---|
| noise tile at depth 1 | at most 2,100 cycles | 2,056 cycles (bench `workload`) | r08, f7fef92 |
| white tile | at most a third of the noise tile | 566 cycles (bench `white`) | r08 |
| testbench | every run passes | 12 of 12 runs on the RTL; coverage 98.8% of lines, 98.4% of branches | r08 |
| gate-level bench | every run on both netlists, random and all-ones starts | 24 of 24 (12 runs on each netlist) with the bench of 2b1b25a; the earlier bench failed the capture run on the final netlist | r08 netlists |
| final netlist against RTL and synthesis | proved equal | rtl 7 of 7 items, equiv 6 of 6 (with the two registers that synthesis renames named in `signoff/kilim.toml`) | r08 netlists, cf989b6 |
| mutants | 85% of 30, 70% of 20 in control | 24 of 30 (80%, listed); control 17 of 20 (85%) | r08 |
| instances | about 31,000 (ceiling 62,000) | 47,659 synthesized, 34,872 without synthesis buffers; 50,157 placed | r08 |
| die and core | square core, pad-bound | die 2,530 x 2,530 um (6.40 mm2), core 1,819.7 x 1,818.2 um (3.31 mm2) | r08 |
| starting utilization | about 50% | 45.2% (cells and memories) | r08 |
| func setup, slow | 10 ns, 0.3 ns uncertainty, 5% OCV | WNS -0.318 ns, TNS -3.56 ns (19 endpoints, all out_ready into the output link) | r08 |
| func setup, typical and fast | met | +1.571 ns, +2.470 ns | r08 |
| shift and capture setup | 20 ns test clock | +2.382 ns slow, +5.576 typical, +7.306 fast | r08 |
| hold, every mode | met at every corner | func +0.107 / +0.057 / +0.006 ns (slow, typical, fast); shift +0.179 / +0.066 / +0.006; capture +0.107 / +0.057 / +0.006 | r08 |
| insertion delay | at most 3.5 ns from the pad, slow | 3.636 ns at the output link's lagged registers (late-derated), 2.889 ns at every other clock pin; miss listed | r08, own check |
| hold buffers | under 8% of cell area | 0.19% (102 cells) | r08, own check |
| shift groups | no edge over 30% of flops | 25.0% (1,720 or 1,721 flops a group) | r08, own check |
| scan chains | eight, lengths within 2% | 861 and 7 x 860 flops, 0.12% apart, 2 lockup latches | r08, own check |
| global route overflow | none | 0 | r08 |
| router and antenna violations | none | 0 and 0 | r08 |
| DRC | clean | one marker: Metal2 density 24.37% in the 800 um window at (400, 400) beside the keep-out, against 25% (GDS streamed with an intermediate fill); the committed fill gives 0 density markers on the same DEF in the kit's density deck run alone; pad-to-bond-pad markers inside the kit's cells are not counted | r08 |
| LVS | clean | clean (memories and pads as black boxes) | r08 |
| IR drop, func workload | at most 1.6% | VDD 0.55%, VSS 0.48% (fed at the supply pads) | r08 |
| IR drop, shift workload | at most 1.6% | VDD 0.10%, VSS 0.09% | r08 |
| power | reported | func workload 137 mW (57 mW of it in the output pads in r07), shift workload 29.2 mW | r08 |

The design is not signed off. The items that fail stand in `signoff/pending` with their
figures and causes.

## RTL freeze

The RTL is frozen at commit d3b271a (see the specification, RTL freeze). Later RTL changes need
a reason from a sign-off report, a review row or a failing test.

## What is closed and what is open

Closed: specification, interface and review table (`doc/`), reference model, RTL of every unit
at full size with all nine memories and 64 pads, the top-level testbench (all 12 runs pass,
coverage passes), constraints for func, shift and capture, and the whole flow from synthesis
to the filled GDS with its seal ring: floorplan with the pad ring and the process-monitor
keep-out, scan replacement, power grid, placement, the DFT stage (four shift groups, eight
chains), clock trees, repair, routing, ECO, fill and hand-off views.

Open (each stands in `signoff/pending` with its figure):
- out_ready's setup at the slow corner, -0.318 ns on 19 endpoints. The output link's registers
  are already clocked past the 3.5 ns insertion limit (3.636 ns late-derated, the own
  insertion check's miss) for it; the load-select logic behind the pad needs to be shallower.
- slew at 23 memory input pins at the slow corner (worst 1.94 ns against 0.595 ns), and at two
  clock pins at the typical corner (160 ps against 150 ps).
- Metal2 density beside the keep-out in r08's GDS (24.37% against 25%), fixed in the fill but
  not yet read by a sign-off run.
- mutants 24 of 30 (80% against 85%); no survivor changes a pin that the specification
  defines.
- the chip's pins on TopMetal2 bond pads, which the routing check counts as routing above
  Metal5 (a `tool:` row).

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2
kit (`$PDK_ROOT`), and `signoff`, the installed sign-off command, which is the project's
sign-off: only its SIGNOFF PASS is signed off. Where `signoff` cannot judge an item for this
design, the pending row's reason starts with `tool:`, and the smallest own check that stands
in is named there.

## Use

The test command is `make test`. `.ci/run` installs what it needs and calls it. It runs the
function checks of `signoff` (lock, design, bench, coverage, mutants), the model and unit
tests, the flow from synthesis through detailed placement, the floorplan and scan checks and
their negative cases, an early sign-off of the placed database, the scan shift simulation and
the own sign-off checks on made-up inputs, and ends with a line `N passed, M failed`. It takes
about 18 minutes at 8 threads.

| command | does |
|---|---|
| `make place` | synthesis through detailed placement, into `build/kilim` |
| `make placed-timing placed-modes picture` | placed timing per group and per mode, layout picture |
| `make check` | floorplan and scan targets on the placed database |
| `make scan-check` | shift groups, chain definition for the tester, scan shift simulation |
| `make early` | `signoff run --early` on the placed database |
| `make cts repair global-route detail-route eco finish views` | clock tree to the filled GDS and the hand-off views (netlist, SDC, LEF, SPEF and Liberty per corner) |
| `make own-checks` | the own sign-off checks on the final views |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` in full, the shift workload's power and IR drop, and the own checks (about 3 hours) |
| `make test` | the CI items |

A stage is rerun only when the content of its inputs changes. `THREADS` (default 8) is passed
to every tool. The chip is flat, one level, so flat timing across a hierarchy does not apply.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memories, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | top-level testbench and our own SRAM models, which fail on a same-word access |
| `model/` | Python reference model of the token format, decoder, rotator and compressor |
| `tests/` | model tests, unit tests, scan and own-check tests, and the project's own cases |
| `constraints/` | SDC for func, shift and capture, and the flow's SDC |
| `flow/` | synthesis settings and our own OpenROAD stages |
| `scripts/` | floorplan, scan, own sign-off checks and CI scripts |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
