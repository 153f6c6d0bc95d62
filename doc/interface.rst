===================
kilim-HRE interface
===================

kilim-HRE is a single chip that takes dictionary-coded 128 x 128 one-bit tiles on its input link,
rotates each tile by 0, 90, 180 or 270 degrees and sends it, coded again, on its output link.
This document gives everything that is seen at the pads and through the register ring.
The token format that both links carry is defined in the specification (Token format).

Ports
=====

All signal pads are 3.3 V I/O cells of the kit: inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut30mA``. Every output drives a 10 pF board load.

=============== ===== ======= ========== =====================================================
port            dir   width   clock      function
=============== ===== ======= ========== =====================================================
core_clk        in    1       (clock)    100 MHz core clock; 50 MHz test clock in test mode
rst_n           in    1       async      chip reset, active low
test_mode       in    1       static     1 selects the scan modes
scan_en         in    1       core_clk   1 shifts the scan chains (test mode only)
in_clk          in    1       (clock)    input-link clock forwarded by the controller
in_data         in    16      in_clk     input-link word; scan inputs on bits 7 to 0
in_valid        in    1       in_clk     input-link word valid
in_ready        out   1       in_clk     chip can take a word
out_clk         out   1       (clock)    output-link clock, core_clk forwarded
out_data        out   16      out_clk    output-link word; scan outputs on bits 7 to 0
out_valid       out   1       out_clk    output-link word valid
out_ready       in    1       out_clk    print engine can take a word
ring_clk        in    1       (clock)    register-ring clock, period 100 ns or longer, not
                                         necessarily regular, runs only during accesses
ring_din        in    1       ring_clk   register-ring serial data in
ring_latch      in    1       ring_clk   register-ring latch strobe
ring_dout       out   1       ring_clk   register-ring serial data out
status_busy     out   1       level      a tile is inside the chip
status_error    out   1       level      sticky malformed-input flag
status_tile_in  out   1       level      toggles when a tile has been decoded
status_tile_out out   1       level      toggles when a tile's last word has left
=============== ===== ======= ========== =====================================================

In functional mode ``test_mode`` is held at 0 and ``scan_en`` is ignored. ``core_clk``,
``in_clk`` and ``ring_clk`` are asynchronous to one another.

Input link
==========

The controller drives ``in_clk`` and launches ``in_data`` and ``in_valid`` on its rising edge.
The chip samples them on the rising edge of ``in_clk`` and drives ``in_ready`` from a register
clocked by the same edge. A word is transferred at every rising edge of ``in_clk`` at which
``in_valid`` and ``in_ready`` are both 1. The controller holds ``in_data`` and ``in_valid``
until the word is transferred. The chip never withdraws a word that it has accepted, and
``in_ready`` may change at any edge.

``in_clk`` may stop only while ``in_valid`` is 0, and only after the four rising edges that
follow the last transfer.

Timing at the pins: ``in_data`` and ``in_valid`` arrive between 0 and 4.5 ns after the
``in_clk`` edge. ``in_ready`` is valid 4.0 ns before the next ``in_clk`` edge, into 10 pF.

Output link
===========

``out_clk`` is ``core_clk`` forwarded from the root of the core clock tree. The chip launches
``out_data`` and ``out_valid`` on the rising edge of ``out_clk``, and the print engine samples
them on the next rising edge. The print engine launches ``out_ready`` on the rising edge of
``out_clk``. A word is transferred at every rising edge of ``out_clk`` at which ``out_valid``
and ``out_ready`` are both 1. Once ``out_valid`` is 1, the chip holds ``out_data`` and
``out_valid`` until the word is transferred. ``out_valid`` may rise while ``out_ready`` is 0.
The chip can present a new word after every transfer.

Timing at the pins: ``out_data`` and ``out_valid`` meet a 4.0 ns output delay against
``out_clk`` into 10 pF, and ``out_ready`` arrives between 0 and 4.5 ns after ``out_clk``.

The output words carry the rotated tiles in the token format. Every tile starts in a new word,
and the last word of a tile is padded with zeros.

Register ring
=============

The ring is a 16-bit shift register clocked by ``ring_clk``. Several chips can be
daisy-chained from ``ring_dout`` to the next chip's ``ring_din``.

An access is a number of ring_clk cycles with ``ring_latch`` at 0, then one with
``ring_latch`` at 1:

- On every rising edge of ``ring_clk`` with ``ring_latch`` at 0, the register shifts by one
  bit toward bit 0. ``ring_din`` enters at bit 15, and ``ring_dout`` shows bit 0 from a
  register. The controller therefore sends bit 0 first.
- On a rising edge with ``ring_latch`` at 1, the register's write fields are taken as the new
  settings, and at the same edge the register is loaded with the status fields. The status is
  then shifted out during the next access.

Timing at the pins: ``ring_din`` and ``ring_latch`` arrive up to 40 ns after the ``ring_clk``
edge, and ``ring_dout`` is valid 40 ns before the next edge.

Write fields
------------

====== ============ ======= =====================================================
bits   field        reset   meaning
====== ============ ======= =====================================================
1:0    ROTATION     0       clockwise turn: 0 = 0, 1 = 90, 2 = 180, 3 = 270 degrees
4:2    DEPTH        0       chain depth minus one (depth 1 to 8)
5      ERROR_CLEAR  0       1 clears the sticky error flag
15:6   reserved     0       write 0
====== ============ ======= =====================================================

Read fields
-----------

====== ============ =====================================================
bits   field        meaning
====== ============ =====================================================
1:0    ROTATION     rotation setting in force
4:2    DEPTH        depth setting in force, minus one
5      ERROR        sticky error flag
6      BUSY         a tile was inside the chip
7      reserved     reads 0
15:8   TILES_OUT    ``status_tile_out`` toggles since reset, modulo 256
====== ============ =====================================================

The ring cannot wait for the core at the latch edge, because ``ring_clk`` may stop right after
it. At the latch edge of access N the register therefore loads the status that the core
captured when it took the settings of access N - 1, and that status is shifted out during
access N + 1. A controller that wants the status as of now makes two more accesses with the
same settings and reads the second. The first two accesses after reset read all zeros.

Setting transfer
----------------

The latch edge raises a request that is synchronized into ``core_clk``. The core then copies
every write field at once and acknowledges, while the ring holds the fields. A setting
therefore never changes in part. The decoder samples ROTATION and DEPTH when it takes the
first token of a tile, and the tile keeps them through the rotator and compressor.

A setting latched at a ring_clk edge applies to every tile whose first token the decoder
takes later than 6 core_clk cycles after that edge, and to no tile whose first token was taken
before the edge. For a tile that starts between the two, either setting can apply.

A latch is accepted only when the previous transfer has been acknowledged. A latch that
arrives earlier is ignored: the settings stay as they were and the shift register keeps its
contents. Because an access shifts 16 bits first, this never happens in normal use. The
specification gives the ``ring_clk`` edges on which a latch is ignored or taken (Register ring,
Setting transfer).

ERROR_CLEAR takes effect when the core copies the settings. An error in the same cycle keeps
the flag set.

Status pins
===========

The status pins change on ``core_clk`` and the board samples them through its own
synchronizers. Every status pin is 0 while the core is in reset.

=============== ====================================================================
pin             meaning
=============== ====================================================================
status_busy     1 from the cycle the decoder takes a tile's first token until that
                tile's last word is transferred on the output link
status_error    1 after a malformed token, until ERROR_CLEAR or reset
status_tile_in  toggles when the decoder has produced the last byte of a tile
status_tile_out toggles when the last word of a tile is transferred on the output link
=============== ====================================================================

``status_busy`` is 1 at the latest 16 ``core_clk`` cycles after the first ``in_clk`` edge that
follows the transfer of the word that completes a tile's first token. ``status_tile_out``
toggles, and ``status_busy`` falls with the chip's last tile, at the first ``core_clk`` edge
after the edge that transfers the tile's last word.

A malformed token is a copy whose distance reaches before the start of the tile, or whose
length runs past the end of the tile. The specification (Decoder) gives what the decoder
produces in either case. Both keep the tile at exactly 2,048 bytes, so the link stays in step.

Reset
=====

``rst_n`` is asserted asynchronously and resets every domain at once. It must be held low for
at least 30 ns, and no clock needs to run meanwhile. Each clock domain leaves reset on its own
clock through a two-stage synchronizer:

================ ================================================================
domain           after ``rst_n`` rises
================ ================================================================
core_clk         in reset until the second core_clk edge; then the compressor
                 clears its head table for 256 cycles before taking a tile
in_clk           in reset until the second in_clk edge; ``in_ready`` is 0 in reset
                 and can rise at the earliest at the third edge
ring shift       leaves reset directly with ``rst_n``; the first ring_clk edge may
register         follow ``rst_n`` by 20 ns
ring handshake   in reset until the second ring_clk edge
================ ================================================================

While one domain is still in reset the others work normally. No port accepts a transfer while
the logic behind it is in reset: ``in_ready`` is 0 while the in_clk domain is in reset, and
``out_valid`` is 0 while the core domain is in reset. A tile that was inside the chip when
``rst_n`` fell is lost, and the controller starts again with a new tile.

A settings access made while the ring handshake is still in reset (the first two ring_clk
edges of the first access) loses nothing, because the shift register is already out of reset.

Test modes
==========

================ =========== ========= ===============================================
mode             test_mode   scan_en   clocks
================ =========== ========= ===============================================
func             0           x         core_clk 100 MHz, in_clk, ring_clk
shift            1           1         50 MHz test clock on core_clk; one shift group a cycle
capture          1           0         50 MHz test clock on core_clk; all groups clocked
================ =========== ========= ===============================================

In test mode the in_clk and ring_clk domains are clocked from the test clock, and every
reset comes straight from ``rst_n``. The flip-flops form eight scan chains in four shift
groups. Chain k shifts in from ``in_data[k]`` and out on ``out_data[k]`` (k = 0 to 7). In shift,
one group is clocked on each test-clock cycle in the order 0, 1, 2, 3, so each chain moves one
bit every four test-clock cycles. The memories are disabled while ``scan_en`` is 1. Every scan
pin has 8 ns at the test clock. The chain and group definition for the tester is generated
from the final netlist.

Pinout
======

Pads are listed south to north on the west and east edges and west to east on the north and
south edges.

====== =====================================================================================
edge   pads
====== =====================================================================================
west   in_data[0..7], in_valid, VSS, in_clk, VDD, in_ready, in_data[8..15]
east   out_data[0..7], out_valid, VSS, out_clk, VDD, out_ready, out_data[8..15]
north  ring_clk, ring_din, ring_latch, ring_dout, rst_n, VSS, core_clk, VDD, test_mode,
       scan_en, status_busy, status_error, status_tile_in, status_tile_out
south  IOVDD, IOVSS, IOVDD, VSS, VDD, IOVSS, IOVDD, IOVSS
====== =====================================================================================

There are 64 pads: 50 signal pads, four core VDD and four core VSS pads (one pair on each
edge), and three IOVDD and three IOVSS pads on the south edge.
