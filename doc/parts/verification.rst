Verification
============

The chip is verified at its pins by one self-checking testbench, ``kilim_tb``
(``tb/kilim_tb.sv`` with its two packages), written from the specification and the interface
document alone. The bench plays the controller on the input link and the register ring, and the
print engine on the output link. It rebuilds every tile from the output stream and compares it
byte for byte with the input tile turned by the setting that applies to it. It also predicts
the compressor's exact token stream from its own model of the candidate walk, so depth,
validity rules and match lengths are checked as well as the pixels. Verilator builds the bench
once, and it runs once for each entry of the bench list in ``design.json``. A run ends with
``BENCH PASS`` when no check failed, and ``signoff run signoff/kilim.toml --only design,bench``
runs them all.

Bench models
------------

================== ================================ ===========================================
model              where                            what it does
================== ================================ ===========================================
token coder        ``kilim_tb_pkg``                 packs literal, copy and flush tokens into
                                                    link words, most significant bit first,
                                                    and pads the word after a flush and the
                                                    tile's last word with zeros or random bits
decoder semantics  ``kilim_tb_pkg``, ``expand``     the 2,048 bytes the decoder must produce,
                                                    with 0x00 for source bytes before the tile
                                                    start and copies cut at byte 2,047
rotation           ``kilim_tb_pkg``, ``rotate``     the rotation table of the specification,
                                                    pixel by pixel
stream decoder     ``kilim_tb_pkg``,                rebuilds each output tile word by word,
                   ``stream_decoder_c``             drops the rest of a word after a flush,
                                                    requires a zero-padded last word and flags
                                                    any copy that reaches before the tile start
                                                    or past its end
compressor model   ``kilim_tb_compressor_pkg``      hash, head and chain tables kept since
                                                    reset, the candidate walk with its validity
                                                    rules, depth and ``COMPARE_LANES``; gives
                                                    each tile's tokens and chain reads
================== ================================ ===========================================

The tile generators cover what the decoder and compressor must handle: noise tiles of 2,048
literals, white tiles of one literal and distance-1 copies of 257 bytes, text-like tiles of
8 x 8 glyphs from a small set (deep hash chains, so depth changes the tokens), sparse tiles of a
few set pixels (every misplaced pixel shows after rotation), mixed token streams (distances 1
to 4, 5 to 33, 250 to 260 and back to the tile start, lengths 3 to 5 and 257, flush tokens),
distance sweeps that together use nearly every distance from 6 to 2,045, pattern tiles of noise
broken by repeats of every distance class and of lengths from 3 to 300 (some cut by one changed
byte, so that every match count below the lane count occurs), and malformed copies.
The bench coder was checked against the stream decoder in a round trip before the RTL existed,
including the example word 0x2D40 of the specification.

The compressor model inserts every position of every tile the chip has coded since reset, so
stale head and chain entries from earlier tiles are followed exactly as the specification
describes. It assumes that the head table is cleared to position 0; this only changes chain
reads in the first tiles after reset, never the tokens. A copy may have the distance of any
candidate with the same best count, so either reading of "the earlier on a tie" passes. The
model is run for every lane count from 4 to 8, and the run fails unless one lane count fits
every tile.

Checks in every run
-------------------

==================== ==========================================================================
check                rule
==================== ==========================================================================
tile bytes           each output tile equals the rotated input tile at a setting allowed for it
tokens               the token stream, flush tokens removed, equals the compressor model's at an
                     allowed depth
tile boundaries      a tile's last word is padded with zeros, and no copy leaves its tile
output hold          ``out_valid`` and ``out_data`` do not change while ``out_valid`` is 1 and
                     ``out_ready`` is 0 (in test mode ``out_data[15:8]``, since bits 7 to 0 carry
                     the scan outputs)
reset                ``in_ready`` and ``out_valid`` are 0 in reset, ``in_ready`` stays 0 before
                     the third ``in_clk`` edge after release
status pins          ``status_tile_in`` toggles once per decoded tile, ``status_tile_out`` within
                     3 cycles of each tile's last word, ``status_busy`` is 1 with a tile inside
                     and 0 with none, ``status_error`` follows malformed tiles and ERROR_CLEAR
register ring        ROTATION and DEPTH read back as written, TILES_OUT, BUSY and ERROR agree with
                     the pins around the sampling time, bit 7 reads 0
unknown outputs      no control output is unknown once reset has acted
watchdog             every run ends within its own time limit
==================== ==========================================================================

A setting latched at a ring_clk edge applies to a tile whose first token the decoder takes more
than 6 core cycles later, and to no tile taken before the edge. The bench cannot see the first
token, so it bounds it from the pins: after the transfer of the word that completes the tile's
first token, and before the tile's ``status_tile_in`` toggle. Every setting in force somewhere
in that window is allowed. Tiles sent after a latch while earlier ones are still in the chip
get exactly one allowed setting, and the settings run fails if fewer than six do.

The ring's read word is taken as the status that the core sampled when it took the settings of
the access two before. Whether that sample shows the settings of that access or of the one
before it is left open, but it must stay the same through a run.

The bench gives ``status_tile_out`` and the fall of ``status_busy`` 3 cycles (``PIN_LAG``) after
a tile's last word, two more than the interface document allows (Status pins). It gives
``status_busy`` 16 cycles (``BUSY_LAG``) to rise, counted from the transfer of the first
token's word, one ``in_clk`` edge earlier than the interface document counts. In reset, the
pins are judged from the second ``core_clk`` edge after ``rst_n`` falls, because a simulation
that starts with a reset net already low only applies it at a clock edge. For the same reason
the power-on reset gives ``ring_clk`` three edges.

Runs
----

A run may name several tests, which follow each other in one simulation. Sign-off takes at most
twelve runs, so the latency test runs behind drain (``+test=drain,latency``) and the copies test
ahead of white (``+test=copies,white``).

Every run uses its own seed, a ``core_clk`` period from ``+period_ns``, an ``in_clk`` of its
own phase, and in four runs an ``in_clk`` period 0.7% off 10 ns. Inputs are launched 0.5 to
4.5 ns after their clock's edge (ring inputs 1 to 40 ns), and outputs are sampled just before
the next edge, as the controller and the print engine do.

============ ========================================= =========================================== ============
run          drives                                    checks                                      review rows
============ ========================================= =========================================== ============
workload     8 noise tiles at depth 1 and rotation 0,  every tile; prints ``FIGURE                 DR-3
             input always offered, ``out_ready`` 1     noise_tile_cycles``, the mean cycles
                                                       between last words in steady state, and
                                                       the power window, at least three whole
                                                       tiles while all three engines stream
white        4 noise tiles, then white tiles of 0x00   prints ``FIGURE white_tile_cycles``; white  DR-2, DR-5
             and 0xFF back to back                     at most a third of 2,100 and of the noise
                                                       tiles measured in the run; 2,048 bytes each
rotations    sparse, glyph and distance-sweep tiles    every byte at each rotation, the setting    DR-1
             at 90, 180, 270 and 0 degrees, then 16    made while the chip is idle; rotation and
             pairs of a random fast tile and a glyph   depth of every tile of the pairs
             tile at every rotation and depth 1 to 4
repeat       first tile after reset, identical glyph   tokens and bytes, no copy leaving its tile  DR-4
             tiles three times, a changed copy, two
             identical noise and two white tiles, then
             identical tiles at 180 degrees
drain        single tiles with no successor (noise, a  last word within 2,600 cycles of the last   DR-5
             match ending at byte 2,047, a run of      input word; runs ending at byte 2,047
             0xFF), then runs into white tiles         stay in their tile
latency      a noise tile whose bytes 103 to 359       the compressor's assertion that a
             repeat those 12 before (a copy of 257     literal's word leaves within 12 cycles of
             ending at byte 360), one with a copy of   its hash byte; each tile's flush count
             3 at byte 528 and a copy of 6 at 531,     (2, 2 and 4), which the take and flush
             and one with run copies of 6 and 5 at     rules fix; tokens and bytes
             693 and 700 before literals, as literals
             at depth 1, rotation 0
copies       6 noise tiles, then 4 tiles of segments   the periodic tiles take the noise tiles'
             that repeat 4 to 40 random bytes, as      cycles of the run, within one cycle for
             literals at depth 1, back to back         each redirect that the model's tokens
                                                       give (an extended copy's start, a copy's
                                                       end)
depth8       5 noise tiles at depth 1, then 4 at       each tile's cycles equal the depth-1        DR-3, DR-9
             depth 8, then 8 pattern tiles at depth    figure plus one per chain read predicted
             8, 1, 3, 5 and 7 and every rotation       by the model, within 8 cycles; pattern
                                                       tiles coded at the depth set
settings     rotation and depth changed through the    each tile at an allowed setting, read-back  DR-7
             ring at random times while tiles stream,  of every access, TILES_OUT, BUSY
             then just after a tile is decoded
backpressure two tiles starting 5A, 00 x n, 11 with    the word ending the second literal leaves   DR-8
             ``out_ready`` 1; then random              within 12 cycles of the first word;
             ``out_ready`` with stalls, ``in_valid``   every tile exact under back-pressure, and
             gaps, ``in_clk`` stops, flush tokens and  ``out_data`` and ``out_valid`` held while
             random padding in the input; then a       ``out_valid`` is 1 and ``out_ready`` is 0
             noise and a pattern tile under each of
             ``out_ready`` toggling every cycle,
             falling in the cycle a word is first
             offered and rising one cycle later, and
             held low for 100 to 800 cycles at a time
malformed    copies reaching before the tile start     0x00 fill and cut at byte 2,047,            DR-5, DR-7
             (first token included) and past byte      ``status_error`` and ERROR_CLEAR, the next
             2,047, ERROR_CLEAR through the ring;      tile exact; then the status checks below
             then the status sequence below
resets       random start, all domains at 30 ns, a     pins in reset, the first access after each  DR-4, DR-7
             ring access 20 ns after release, reset    reset, a tile exact after every reset,
             in mid-traffic, ``in_clk`` held stopped,  ``in_ready`` 0 while its domain is held,
             ``core_clk`` held stopped, no clock at    a latched setting lost with the reset
             all, ``out_valid`` waiting, the reset
             edge swept over 4 cycles of an
             ``in_clk`` to core transfer and of a
             setting transfer
shift        ``test_mode`` 1, ``scan_en`` 1, 50 MHz    no output unknown; on a netlist with        DR-6
             test clock, 0x55 and 0xAA alternating     chains, each ``out_data[k]`` toggles at
             every 4 cycles on ``in_data[7:0]``, 900   every shift of its group through the
             shifts a group and then 1,800 more        window, the groups in order; prints the
                                                       power window (the 1,800 shifts); the
                                                       shift workload for power
capture      func reset, then capture: 50 MHz test     ``in_ready`` rises two test-clock edges     DR-6
             clock, ``in_clk`` at 13.3 ns and          earlier than ``in_clk`` edges in func, and
             ``ring_clk`` at 0, inputs and ring on     at the fourth of the capture count or
             the test clock, tiles held at the output  later in shift; the settings apply; the
             with ``out_ready`` 0, then read in func;  output holds; the tiles are exact; in
             a shift burst in mid-tile with random     shift ``ring_dout`` moves on one edge in
             ``ring_din`` and ``in_data[7:0]``, and a  four and ``in_ready`` one group later;
             reset in shift; every test-mode reset is  ``ring_dout`` follows ``ring_din`` 16 of
             made with the test clock stopped low      those edges later, or, on a netlist with
                                                       chains, ``in_data[6]`` through chain 6
                                                       (and ``in_ready`` ``in_data[0]``)
============ ========================================= =========================================== ============

The status sequence (a daisy chain through 32 ring edges, tiles with reads between them, and a
second latch before the acknowledge) runs at the end of the malformed run. It checks that bits
pass the ring, TILES_OUT and BUSY after idle, the toggle counts of the status pins, and that
the second latch is ignored. The run ``+test=status`` still runs it alone.

In capture the chip is one synchronous design, so the bench drives ``in_data`` and the ring from
the test clock, while ``in_clk`` toggles at its own period and ``ring_clk`` is held at 0. Traffic
and settings therefore only move when both domains take the test clock. The ring register
shifts at every test-clock edge in this mode, so the ring accesses follow each other with no
gap and ``ring_din`` is 0 between them. Only ``out_data[15:8]`` carry data in test mode, so the
tiles wait at the output with ``out_ready`` at 0, which checks the output hold through the
test-mode branch of ``out_ready``. The bench then returns to func and reads them with every
check. Since shift scrambles the core's state, a reset follows every shift burst.

DR-8 (same-word accesses of the two-port macros) is covered in every run by the wrappers'
assertions and the macro models named in the sign-off configuration, which fail on such an
access. DR-10 is a timing row and is not covered here.

Figures
-------

================== ========= ==============================================================
figure             run       meaning
================== ========= ==============================================================
noise_tile_cycles  workload  mean cycles between the last words of successive noise tiles at
                             depth 1, tiles 3 to 7 (counted from 0)
white_tile_cycles  white     the same for white tiles 6 to 9
depth8_tile_cycles depth8    the same for the last three noise tiles at depth 8
power_from_ns      workload, start and end of the power window, in ns of the run, which sign-off
power_to_ns        shift     reads as ``power.from_ns`` and ``power.to_ns``
================== ========= ==============================================================

The decoder and the compressor settle into step by the third tile of a stream, since the
decoder must wait for a free half of the ping-pong buffer, so the first two intervals of a
stream are left out of every figure. The depth-8 check allows 8 cycles a tile. The depth-1 figure can be set by the decoder, which
also makes one token a cycle, rather than by the compressor alone, and a tile's start and end in
the compressor differ by a few cycles from tile to tile.

The memory enables in shift are checked inside the bench rather than at the pins, since a
memory left enabled in shift changes only its own contents while the core's state is scrambled
anyway. Every memory model fails on a port enabled while ``test_mode`` and ``scan_en`` are both 1.
The shift run covers idle memories after reset, and the capture run's shift burst starts while
the compressor codes one tile and the next streams in, so it covers all nine memories in
mid-tile.

What the bench does not check
-----------------------------

- Unknown values. Verilator simulates two states, so the checks for unknown outputs only act
  in a four-state simulator. Start states are covered by the gate-level runs from random and
  all-ones starts.
- Scan. The RTL has no chains, so there the shift run only keeps the pins known. On a netlist
  with chains it checks that each scan output toggles at every shift of its group through the
  window, which shows that the pattern fills every chain but not the order of its cells. A
  netlist whose scan outputs all stay at 0 passes as one without chains. The chains are checked
  cell by cell by the scan shift simulation on the final netlist. In the capture run the shift cadence is seen
  only on the ring (group 3) and on ``in_ready`` after a reset (group 0).
- The in_clk domain's reset path in test mode. ``in_ready`` rises at the same edge whether or not
  that domain's reset passes its synchronizer, so only the two extra edges in func are seen.
- The settings carried in the decoder's output queue for any entry other than the one that holds
  a tile's first word. Every tile is exactly 512 words, so in every run its first word enters
  the same entry and the bench has no way to move it.
- Where flush tokens go, apart from the latency tiles' counts, and how much link bandwidth they
  take.
- The compressor's extension step position outside an extension, which is reloaded before any
  use, and the window bank busy flags for a probe's third word, which only move a window write
  by a cycle in which no probe needs it. Neither changes a pin in any bench run or in 180 more
  tiles of every kind.
- Pin timing. The simulation has no delays, so only the order of events at clock edges is
  checked.
- TILES_OUT past 255 tiles, an ERROR_CLEAR in the same cycle as an error, and the status sampled
  at a double latch.
- The first token's cycle, which only bounds the settings window from the pins; tiles sent while
  a latch is near may take either setting.
- The literal latency bound in general. It is checked on two tiles at the ports, the latency
  tiles' flush counts show a word taken ahead of the rule, and the compressor's own assertion
  covers the rest. The mutants item simulates without assertions.

Mutant survivors
----------------

The sign-off run's mutants item draws 30 mutants over the whole design and 20 in control logic.
In r23 (the bench and RTL of release 1.6) it catches 26 of 30 (86.7%, 85% needed) and 17 of 20
in control (85%, 70% needed, 2 more proved equivalent by the command). The survivors are listed
here, each with the reason the bench cannot see it.

========== =============================================== =========================================
mutant     change                                          why the bench misses it
========== =============================================== =========================================
5 (all)    decoder queue tag bit 9 stuck at 1              a tile's first word always sits in entry
                                                           0, so entry 1's tag is never read
19 (all)   in_clk reset bypass select inverted             ``in_ready`` waits for the core-running
                                                           synchronizer either way; only the
                                                           release's metastability guard is lost
27 (all)   window bank 0 busy for a probe's third word     a bank 0 write waits one cycle, and
                                                           every compare stays exact
28 (all)   extension step condition stuck at 1             every extension reloads the step
                                                           registers, and a step adds 0 lanes then
100        constant bit in the retry branch                the retry branch was never reached in
(control)                                                  the 12 runs or 320 exploration tiles
108        compressor input take stuck at 1                the slot written without a take holds a
(control)                                                  word that is never read again
111        match epoch increment bit stuck at 1            successive epochs still differ, and only
(control)                                                  the current and previous one are seen
========== =============================================== =========================================

These arguments come from reading the RTL and from simulation (the 12 runs and an exploration of
320 tiles at random depths and ``out_ready`` patterns, which found the window bank 0 fault of
design review DR-19), not from a proof. No proof of equivalence can be handed to the command, which accepts only its own. They stay
survivors, inside the four that the whole draw's limit allows and the six of the control
draw's.

RTL freeze
----------

The RTL is frozen at commit ``d3b271a``, the last change that the first full pass through
layout called for (the test-mode hold branches on the input link's pins). From there on an RTL
change needs a reason from a sign-off report, a review row or a failing test, and the commit
that makes it names that reason. The bench, coverage and mutants items stay in ``make test``
for every landing. These changes followed.

============================================ ======== ==============================================
change                                       commit   reason
============================================ ======== ==============================================
output link's ``out_ready`` path             08c699d  design review DR-18, from the setup report of r08
window bank 0 row 0 near a tile's end        f811fbc  design review DR-19, from a failing bench case
compressor's rule for taking rotated words   0d5c3b3  a literal left 13 cycles after its hash byte,
                                                      against the 12-cycle bound, and copies over
                                                      varied data ran at 0.8 bytes a cycle (the runs
                                                      ``drain,latency`` and ``copies,white`` and the
                                                      compressor unit test fail before the change)
compressor's reach in an extension           acf7d88  at 8 lanes a literal left 13 cycles after its
                                                      hash byte behind a copy whose full-lane probe
                                                      left a one-byte extension step (the compressor
                                                      unit test fails before the change)
============================================ ======== ==============================================
