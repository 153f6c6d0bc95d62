Pad gap: DRC of abutting I/O cells
==================================

The floorplan leaves at least 10 um of I/O filler between neighbouring pads, on the grounds
that the kit's supply pads must not abut another pad. We found no such rule in the kit. The
SG13G2 Layout Rules (Rev. 0.4), section 6.9 Pad Dimensions, has only Pad.bR (8.4 um
recommended space between pad openings), and the I/O cells hold no opening of their own.
Chapters 7.2 (Latch-up Guidelines) and 3 (General Requirements) say nothing about I/O cell
spacing either, and nor do the rule tables in the DRC deck's documentation (main and extra
rules) or the I/O library's README. The kit's own gallery cell in the I/O GDS
(``sg12g2_Gallery``) puts 20 um of filler between its pads, and the kit's LibreLane settings
for the I/O library list the fillers down to ``sg13g2_Filler200`` without a minimum gap.
Neither of these is a rule. So we ran the kit's DRC on short rows of pads instead.

What was built
--------------

``scripts/pad_row_drc.py`` reads the kit's I/O GDS as a library and builds each row as a
top cell of its own, with one GDS file per row. Each pad is placed in R0, the south-edge
orientation with the bond side at y = 0, on an 80 um pitch plus the gap. Every gap is filled
with the kit's filler cells (``sg13g2_Filler200`` for 1 um, ``Filler400`` for 2 um and
``Filler1000`` for 5 um). The cells overhang their 80 um outline by 0.62 um on each side,
and abutting them overlaps the overhangs as intended.

=================== =========================================================== ==========
rows                cells, west to east                                         gaps (um)
=================== =========================================================== ==========
supply, x4          ``IOPadIn``, gap, supply pad, gap, ``IOPadOut30mA``         0, 1, 2, 5
signal              ``IOPadIn``, ``IOPadOut30mA``                               0
signal              ``IOPadOut30mA``, ``IOPadOut30mA``                          0
signal              ``IOPadIn``, ``IOPadIn``                                    0
control             ``IOPadIn``, ``IOPadIn``, 0.1 x 0.1 um Metal1 5 um below    0
                    junction
=================== =========================================================== ==========

The supply pads were ``IOPadVdd``, ``IOPadVss``, ``IOPadIOVdd`` and ``IOPadIOVss``. The
control row must come back with markers at its junction, because a clean control means
that the deck never looked at the row.

Deck
----

Sign-off runs the kit's main and extra rules on IHP (``signoff help decks``), plus the
density rules because the limits set ``density = true``. We ran the same through the kit's
runner, ``libs.tech/klayout/tech/drc/run_drc.py``. This runs the main deck
``libs.tech/klayout/tech/drc/ihp-sg13g2.drc`` and the extra rules
``libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc`` in deep mode with
``--no_density``. The density rules were left out because a row of three pads cannot meet
the chip-level density windows, whatever the gap. Antenna rules are not part of sign-off's
set and were not run. The layout rules note that latch-up rules must be switched on
separately, but in these decks they are on by default. LU.b is in the main deck and LU.a to
LU.d1 are in the extra rules, and every report lists all six among the rules checked. The kit carries no release number for the decks, so we identify them
by checksum. KLayout was 0.30.8 (the kit names 0.30.3).

==================================== ====================================================
file under the kit                   sha256
==================================== ====================================================
``ihp-sg13g2.drc``                   ``0620b737538af7c86dfb7c6ca0ba3a38f8410b0d51412978ca977ea3df3fb693``
``sg13g2_maximal.drc``               ``9516612355c2d96aaffd15281727816b52cda43beffbcc54df42488aaac812db``
``sg13g2_io.gds``                    ``aafb713ba3cd547ca48e919ec68eb6a8ed0f09051fed0fad813d3fdb043a4fa5``
==================================== ====================================================

In deep mode a marker that lies wholly inside one kit cell is reported in that cell, and
anything that the placement of neighbours creates is reported in the row's top cell. The
script counts the two separately. It also checks that the markers inside the kit cells are
the same at every gap of a pad.

Reproduce with::

   $PYTHON_EXE scripts/pad_row_drc.py --out /var/cache/kilim/pads/rows

This runs four rows at a time with one KLayout thread each. A row took 48 to 113 s, and the
whole set of 20 rows took 7 min 44 s of wall time (29 min of CPU time).

Results
-------

================== ======= ======= ======= ======= ==================================
row                0 um    1 um    2 um    5 um    inside the kit cells, every gap
================== ======= ======= ======= ======= ==================================
Vdd                0       0       0       0       metal1_pin_Offgrid 12
Vss                0       0       0       0       metal1_pin_Offgrid 12
IOVdd              0       0       0       0       metal1_pin_Offgrid 12
IOVss              0       0       0       0       metal1_pin_Offgrid 12
In, Out30mA        0                               metal1_pin_Offgrid 12
Out30mA, Out30mA   0                               metal1_pin_Offgrid 12
In, In             0                               none
control            3                               none
================== ======= ======= ======= ======= ==================================

The gap columns count the markers in the row's top cell. No rule fired at any gap in any
pad row. Only the control row has markers there, three at its Metal1 sliver::

   control_m1_sliver      gap 0 um    53 s  junction: M1.a=2 M1.d=1  row: M1.a=2 M1.d=1  kit cells: clean
   rule M1.a: 5.16. M1.a: Min. Metal1 width: 0.16 μm.
   rule M1.d: Min. Metal1 area (µm²) = 0.09

Every row that contains ``IOPadOut30mA`` has 12 markers of one rule inside the kit's clamp
cells ``sg13g2_Clamp_N15N15D`` and ``sg13g2_Clamp_P15N15D``::

   rule metal1_pin_Offgrid: 3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
   (All features are on a drawing grid of 5 nm)

These are pin shapes of the kit's output pad off the 5 nm grid. They are the same at every
gap and appear whether the pad abuts its neighbour or not. The chip's ring uses this pad for
its outputs, so they would show in the chip's run too, and the floorplan gap cannot change
them.

Conclusion
----------

By the kit's main and extra rules, every supply pad may abut a signal pad, and signal pads
may abut each other. The smallest legal gap is 0 um for both. The 10 um in the floorplan is
therefore a choice that the kit does not require. With abutting pads the west and east rows
would need 2 x 320 + 21 x 80 = 2,320 um, less than the 2,431 um that the logic needs (Floorplan
and power grid, Die and core), so the die would no longer be pad-bound. The 70 um bond pads
would then stand 10 um apart on the 80 um pitch, which still meets Pad.bR.

The following were not checked:

* rows with the corner cell
* the density rules
* rows with bond pads
* pads in other orientations than R0
* rows with pad masters other than those listed above

The gap between a pad and a corner is still covered by the chip's own DRC run.

Negative tests
--------------

Each of three bad inputs made the script exit 1:

* With the runner's path pointed at a missing file, every row ended with ``ERROR ...: no
  merged report ... (exit 2)``, followed by ``FAIL: 2 deck run(s) failed or could not be
  read``.
* With the control row built without its sliver, the run ended with ``FAIL: control row
  control_m1_sliver came back clean, so the deck did not check the rows``.
* A report cut short at 3,000 characters gave ``ERROR ...: unclosed token: line 94,
  column 2``.
