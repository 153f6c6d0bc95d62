==========================
kilim-HRE specification
==========================

kilim-HRE sits between a printer's main controller and its print engine. Tiles of 128 x 128
one-bit pixels (2,048 bytes) arrive on the input link in a dictionary code. The decoder expands
them, the rotator turns each tile by 0, 90, 180 or 270 degrees, and the compressor codes the
rotated tile again for the output link. Tiles are coded independently, so neither the decoder's
history nor the compressor's window reaches back past the start of the current tile. The chip
is built flat as one level, ``kilim``, in IHP SG13G2 with its pad ring. What is seen at the
pads and through the register ring is given in the interface document.

Tile format
===========

A tile is 2,048 bytes in raster order, 16 bytes a row. Bit 7 of a byte is its leftmost pixel.
Inside the chip the tile moves as 512 words of 32 bits, and byte 4w is bits 31 to 24 of word w.
Pixel x of row y is therefore bit 31 - (x mod 32) of word 4y + x div 32. A 32 x 32 block
(br, bc) is rows 32br to 32br + 31 of word column bc.

Rotation is clockwise. With ``in`` the decoded tile and ``out`` the rotated one, both indexed
(row, column) from 0 to 127:

======== ===============================
ROTATION out(y, x)
======== ===============================
0        in(y, x)
1 (90)   in(127 - x, y)
2 (180)  in(127 - y, 127 - x)
3 (270)  in(x, 127 - y)
======== ===============================

Token format
============

Both links carry the same bit stream in 16-bit words. Bits are packed most significant first:
the first bit of the stream is bit 15 of the first word. Every field is sent most significant
bit first.

======== ============================================ ======
token    fields in order                              bits
======== ============================================ ======
literal  0, byte (8)                                  9
copy     1, length code (8), distance - 1 (11)        20
flush    1, length code 255 (8)                       9
======== ============================================ ======

Length code n from 0 to 254 stands for a copy of n + 3 bytes (3 to 257). The distance is 1
to 2,048 bytes back from the first byte that the copy writes, and a copy may overlap its own
output (distance 1 repeats one byte). Code 255 is the flush token: the decoder discards the
rest of the word in which the flush token ends. The compressor sends a flush only to push a
waiting literal out within the latency bound below.

Each tile starts at a word boundary and ends after exactly 2,048 decoded bytes. The decoder
discards the rest of the word that holds the tile's last bit, and the compressor fills it with
zeros. Random data codes to about 1,150 words a tile, so neither link limits the throughput.

Example: the bytes 5A 5A 5A 5A 5A 5A start with a literal and a copy of length 5 at
distance 1. The stream is 0 0101 1010, then 1 0000 0010 000 0000 0000 (29 bits). The first
word is 0x2D40, and the next word starts with the 13 bits 1000 0000 0000 0.

Data flow and units
===================

======================== =============== ============ ===============================================
unit                     module          clock        job
======================== =============== ============ ===============================================
input link               in_link         in_clk, core input register, asynchronous FIFO of 16 words
decoder                  decoder         core         parses tokens, writes the history, 4 bytes a cycle
rotator                  rotator         core         ping-pong tile buffer, four 32 x 32 transposes
compressor               compressor      core         hash, head and chain tables, match, token packer
output link              out_link        core         output register, skid buffer, forwarded out_clk
register ring            reg_ring        ring_clk     shift register, setting transfer, status
test clocking            test_clock_ctrl core         shift-group clock gates, stagger, test muxes
======================== =============== ============ ===============================================

The units are joined by valid/ready streams inside the core clock domain. A word moves at an
edge where both valid and ready are 1.

=================== ===================== =============================================================
stream              from, to              signals
=================== ===================== =============================================================
link words          in_link, decoder      ``word[15:0]``
tile words          decoder, rotator      ``word[31:0]``, ``first``, ``last``, ``rotation[1:0]``,
                                          ``depth[2:0]`` (tag valid with ``first``)
rotated words       rotator, compressor   ``word[31:0]``, ``first``, ``last``, ``depth[2:0]``
output words        compressor, out_link  ``word[15:0]``, ``last`` (last word of a tile)
=================== ===================== =============================================================

Throughput is set by the compressor, which takes one byte a cycle on literals. A random-noise
tile at chain depth 1 therefore takes about 2,048 cycles plus the pipeline fill, and the target
is 2,100 cycles a tile in steady state. White space is limited by the rotator's 4 bytes a cycle,
about 520 cycles a tile, because the compressor inserts a run of equal hashes at up to four
positions a cycle. The decoder makes one token a cycle, so it keeps pace on literals and runs
ahead on copies.

Decoder
=======

The decoder takes link words, parses one token a cycle and produces up to 4 bytes a cycle into
the rotator and its 2 KB history. A tile starts with its first literal or copy, since a flush
produces no byte. At that token the decoder samples the ROTATION and DEPTH settings, which then
travel with the tile.

A copy reads its source bytes from the history, or from the last bytes produced while those are
still on their way into the history. An overlapping copy (distance below 4) repeats its
pattern, so output byte i of a cycle equals the byte at position p - d + (i mod d).

Malformed input keeps the tile at exactly 2,048 bytes:

- a copy whose distance is larger than the number of bytes already produced in the tile
  produces 0x00 for every source byte before the tile start, and sets the error flag;
- a copy that runs past byte 2,047 is cut at the tile end and sets the error flag.

The decoder raises ``status_tile_in`` when it has produced the last byte of a tile.

Rotator
=======

The rotator packs the decoder's bytes into 32-bit words and writes each tile into one half of
a ping-pong buffer of four single-port 256 x 32 banks (banks 0 and 1 hold one tile, banks 2
and 3 the other). While one tile is written, the other is read and rotated. Each bank is
either written or read during a tile, never both.

The rotated tile leaves in raster order, 32 bits a cycle. For 90 degrees, output row y is input
column y read upward, and its four words come from the four blocks of one block column. A
whole 32-row output stripe is therefore held at once in four 32 x 32 flop arrays (4,096 flops).
The arrays are filled and drained in alternating row and column order, so that draining output
row r frees the lines into which the next stripe's words load. Each output word costs one bank
read, and the rotator sustains one word a cycle. 270 degrees walks the blocks the other way,
180 degrees reverses the word order and the bits of each word, and 0 degrees reads in order.
All four pass through the same arrays.

Compressor
==========

The compressor codes each rotated tile on its own, greedily, one token at a time. Positions
p = 0 to 2,047 are bytes of the tile. The hash of position p (p at most 2,045) is 9 bits:

    H(p) = {b[p], 0} xor {b[p+1][3:0], 00000} xor {00000, b[p+1][7:4]} xor {0, b[p+2]}

where {} is concatenation, so each term is 9 bits wide.

Tables. The head table holds, for each hash, the last position inserted with that hash. The
chain table holds, for each position q, the head that q replaced (the link). Inserting position
q sets chain[q] to head[H(q)] and head[H(q)] to q. Every position from 0 to 2,045 is inserted
exactly once, in order, whether it starts a token or lies inside a copy. Positions 2,046 and
2,047 have no third byte and are neither hashed nor inserted. The head table is cleared to 0
once after reset, so position 0 is the first candidate of every hash in the first tile. Neither
table is cleared between tiles.

Candidates. At a token start p with p at most 2,045, the candidates are c1 = head[H(p)] as it
stands before p is inserted, then c(k+1) = chain[c(k)]. A head candidate counts only if it is
below p, and a chain link only if it is below the previous candidate. The walk stops at the
first candidate that does not count, or after DEPTH + 1 candidates. Stale entries from an
earlier tile or from reset therefore cost at most a failed compare, and because the window
compare decides every match, no copy can reach outside its tile.

Match. Each candidate c is compared over ``COMPARE_LANES`` bytes: m(c) is the number of
leading bytes with b[c+k] = b[p+k], counting only bytes p+k up to 2,047 and at most
``COMPARE_LANES``. The best candidate is the one with the largest m, the earlier in the walk on
a tie. A later candidate can at best tie with one that matched in every lane, so the walk never
needs to stop early for the choice to be right. If the best candidate's m equals
``COMPARE_LANES``, its match is extended ``COMPARE_LANES`` bytes a cycle until a byte differs,
the length reaches 257 or the tile ends. A best length of 3 or more gives a copy of that length
at distance p - c, and the next token starts after it. Otherwise p is sent as a literal. Token
starts 2,046 and 2,047 are always literals.

Cycles. Depth 1 examines the head only and reads no chain link. At a larger depth the walk
reads the link of each candidate that counts until it holds DEPTH + 1 candidates, and every link
read costs exactly one cycle, also the read whose link does not count and so ends the walk. A
token start at depth D therefore costs 1 + min(n, D - 1) cycles, where n is the number of
candidates that count. Positions are inserted one a cycle, except in a run of equal hashes: there
the head is held in a bypass register through the run and written once with the run's last
position, and up to four links a cycle are written through both chain-table ports. Matches over
varied data therefore advance one byte a cycle, and runs advance at up to ``COMPARE_LANES``
bytes a cycle while the look-ahead buffer holds them, then at the rotator's 4 bytes a cycle.

Latency bounds. Without a chain probe, a literal's token leaves the compressor at most 12
cycles after the compressor takes the byte that completes its hash (for positions 2,046 and
2,047, the tile's last byte), measured to the cycle in which the output link takes the word
that holds the literal's last bit, with the output link ready. Where the next token is a long
copy, the literal's last bits would wait in the packer for the copy's length. The packer then
sends a flush token, which costs at most 24 bits of link bandwidth (the token and the padding
to the end of the word in which it ends). A tile's last word leaves the compressor at most 64
cycles after the compressor takes the tile's last rotated word at depth 1, whether or not
another tile follows.

``COMPARE_LANES`` is a parameter of the compressor from 6 to 8. It is set after the first
synthesis so that the chip comes nearest 31,000 instances.

Memories
========

All nine memories are the kit's macros. Each sits behind a wrapper that ties ``A_DLY`` and
``B_DLY`` to 1 and the BIST pins to their inactive values, and forces the memory enables low
while ``scan_en`` is 1 in test mode.

============== ================================== ========== ======================== =============
memory         kit cell                           unit       wrapper                  clock to Q
============== ================================== ========== ======================== =============
history        RM_IHPSG13_2P_512x32_c2_bm_bist    decoder    ``sram_2p`` 512 x 32     6.6 ns
tile banks 0-3 RM_IHPSG13_1P_256x32_c2_bm_bist    rotator    ``sram_1p`` 256 x 32     5.1 ns
head table     RM_IHPSG13_2P_512x16_c2_bm_bist    compressor ``sram_2p`` 512 x 16     6.4 ns
chain table    RM_IHPSG13_2P_1024x32_c2_bm_bist   compressor ``sram_2p`` 1024 x 32    7.4 ns
window 0, 1    RM_IHPSG13_2P_256x32_c2_bm_bist    compressor ``sram_2p`` 256 x 32     5.3 ns
============== ================================== ========== ======================== =============

In shift the wrapper holds ``A_MEN`` and ``B_MEN`` at 0 on every port of all nine memories, so
no word is read or written and each output keeps the last word read. In capture and in func the
enables come from the units. The testbench's memory models fail on any port enabled while
``test_mode`` and ``scan_en`` are both 1.

======== ======================== ==============================================
mode     ``A_MEN``, ``B_MEN``     contents and outputs
======== ======================== ==============================================
func     from the unit            read and written as the unit asks
shift    0 on every port          unchanged, outputs hold the last word read
capture  from the unit            read and written as in func
======== ======================== ==============================================

A read gives its word after the clock edge and holds it until the next read of that port.
Every macro output is registered with no logic in front of the flop, except in the two loops
that need the data in the same cycle: the head-table bypass and the chain walk.

The kit's two-port macros have no conflict handling: a read and a write, or two writes, of one
word in one cycle give undefined data, while the kit's simulation model returns the old word.
No unit makes such an access. Each wrapper asserts against it, and the gate-level simulation
uses our own macro models, which fail on it. The cases where the data flow can meet one word,
and the schedule or bypass that avoids each, are listed below.

Same-word cases
---------------

================= ================================================ ===========================
memory            case                                             avoided by
================= ================================================ ===========================
history           overlapping copy reads the word being written    Decoder design
window            candidate bytes in a word still being filled     Compressor design
chain table       two links in one chain word                      Compressor design
head table        back-to-back equal hashes                        Compressor design
head table        clear after reset against the first tile         Compressor design
================= ================================================ ===========================

Clocks, resets and modes
========================

=========== ===================== ======================================= ==============================================
clock       source                period                                  relation
=========== ===================== ======================================= ==============================================
core_clk    pad ``core_clk``      10 ns in func, 20 ns in shift, capture  main clock and test clock
in_clk      pad ``in_clk``        10 ns                                   asynchronous to core_clk; the input FIFO works
                                                                          at any frequency ratio, and the pin timing is
                                                                          given for a 10 ns period
ring_clk    pad ``ring_clk``      100 ns or longer, not necessarily       asynchronous to core_clk
                                  regular
out_clk     port ``out_clk``      that of core_clk                        forwarded from the root
=========== ===================== ======================================= ==============================================

Every flop except the stagger counter belongs to one of four shift groups, each with its own
clock gate at the root of the core tree. In shift, a free-running 2-bit counter on the ungated
test clock enables one group per test-clock cycle, so no edge clocks more than about 25% of the
flops. In capture and in func all four gates are open. The in_clk domain belongs wholly to
group 0 and the ring_clk domain wholly to group 3: in test mode each domain's clock mux takes
that group's gated clock. The RTL gives each unit a group (in_link and decoder 0, rotator 1,
compressor 2, out_link and reg_ring 3), and the DFT stage after global placement reassigns the
other flops by location so that the groups hold equal numbers of flops and each gated tree is
compact. Each group has two chains, eight in all, with lengths within 2%.

``rst_n`` is the only reset pin. It is asserted asynchronously and released through a
two-stage synchronizer in each clock domain, so each domain can be in reset alone, for example
while the controller holds ``in_clk`` stopped. The ring's shift register is reset straight
from ``rst_n``, because ``ring_clk`` runs only during accesses and a synchronized release would
lose the first two bits of the first access. In test mode every reset bypasses its synchronizer.

Settings cross from the ring as a whole. ``ring_latch`` toggles a request that is synchronized
into the core, which then copies every setting bit at once while the ring holds them until the
acknowledge returns. The decoder samples rotation and chain depth when it takes a tile's first
token, and both travel with the tile.

``out_ready`` is sampled by the core clock. In test mode its pin budget counts from the test
clock's pin, which needs about 3 ns of hold delay that the functional path cannot afford. The
hold delay therefore sits on a branch that a multiplexer selects only when ``test_mode`` is 1.

The sections below describe how each part is built, and how it is verified.

.. include:: parts/in_link.rst

.. include:: parts/decoder.rst

.. include:: parts/rotator.rst

.. include:: parts/compressor.rst

.. include:: parts/links_ring_test.rst

.. include:: parts/constraints.rst

.. include:: parts/floorplan.rst

.. include:: parts/dft.rst

.. include:: parts/backend.rst

.. include:: parts/model.rst

.. include:: parts/verification.rst
