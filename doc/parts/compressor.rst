Compressor design
=================

The compressor (``compressor``) codes each rotated tile into literal and copy tokens and packs
them into 16-bit output words. It has three parts. The insertion pipeline
(``compressor_insert``) hashes every position, reads and replaces the head table and writes the
chain links. The match engine (``compressor_match``) walks the candidates of each token start,
compares them against the tile window and decides the tokens. The packer
(``compressor_packer``) builds the output words, closes late literals with a flush token and
pads each tile's last word. The top level holds the input buffer, the window banks, the chain
table and the rules for taking words.

============ ================================ ===========================================
memory       wrapper                          use
============ ================================ ===========================================
head table   ``sram_2p`` 512 x 16             head position of each hash, port a reads,
                                              port b writes the held head
chain table  ``sram_2p`` 1024 x 32            link of position q in word q div 2, even q in
                                              bits 10:0, odd q in bits 26:16
window 0, 1  ``sram_2p`` 256 x 32             word w of the tile in bank w mod 2, row w div 2
============ ================================ ===========================================

Pipeline
--------

Positions are counted in 13 bits: a 2-bit tile number and the 11-bit position in the tile.
Every buffer, queue and pointer compares positions this way, so the tiles before and after a
boundary never mix.

============== ===================================================================================
stage          work in the cycle
============== ===================================================================================
take           word enters the input buffer (8 words) and the window, or the window write queue
front          bytes q to q + 5 from the buffer or straight from the offered word, hashes of
               q to q + 3, bundle size, head table read, bypass chosen, held head written
middle         old head = bypass ? held register : head table data (one 2:1 multiplexer)
link           chain links of the bundle written, bundle pushed to the queue (8 bundles)
issue          candidate of the position, chain walk, window reads of one probe
read           window words arrive and are registered straight from the macros
compare        the probe's own bytes from the input buffer, lanes, match length m
decision       best candidate, token, extension, redirect into the issue registers; token
               handed to the packer
pack           flush, token appended, full word to the output register
============== ===================================================================================

A bundle is one to four consecutive positions q, q + 1, ... with equal hashes. Only its first
position needs the head table: the old head of q + j is q + j - 1 for j of 1 or more. A bundle
never spans more than two chain words, so it holds at most four positions when q is even and
three when q is odd, and it never passes position 2,045. Over varied data bundles hold one
position, and in a run of equal bytes they hold four, which is how a white tile is inserted at
the rotator's rate.

The issue stage runs ahead of the decision on the guess that every token start is a literal.
It issues one probe a cycle, for position i, i + 1, i + 2 and so on, and the decision stage
drops the results of positions that fall inside a copy. When the guess was wrong (an
extension, a retry, or a copy whose end the issue stage has not reached yet), the decision
stage sends a redirect, raises the 2-bit epoch, and every probe still in flight with the old
epoch is dropped. The redirect is written straight into the issue stage's registers at the
edge that ends the decision, so the issue stage starts every cycle from its own flops.
Bundles stay in the queue until the decision has passed them, so a redirect can go back to
any position that is not yet decided.

Head table and bypass
---------------------

The front stage keeps the hash and position of the last bundle in a held register instead of
writing them at once. When the next bundle has the same hash, it takes its old head from the
held register, and the held position moves on. When the hash differs, port a reads the new
hash and port b writes the held head in the same cycle, to a different word. A run of equal
hashes is therefore written with its last position only. Port a reads in every bundle, and
its data is ignored when the bypass supplies the head, because the hash compare depends on
the word taken in the same cycle and must stay off the macro enables. For the same reason both
ports are enabled as soon as the bundle could go with the offered word, before the take is
known, so the held head can be written in the cycle before its bundle goes and then again,
with the same value. After reset the front
stage clears the table to zero in 256 cycles, port a writing the even and port b the odd
entries, and no word is taken meanwhile.

Chain walk
----------

At depth d the walk examines at most d candidates: the head c1 and the links c2 = chain[c1],
c3 = chain[c2] and so on. A candidate counts only while it lies below the previous one (below
the position for c1). When the old head of q is not below q (a stale head from an earlier tile,
or zero after reset at q = 0), the link stage stores q itself. The walk then stops at the same
candidate as with the stored old head, and every link read in a tile points at a position that
was written in that tile, so a walk never reads an unwritten entry, even in the first tile
after reset.

The walk reads port a of the chain table. The read data goes through the half-word select
straight to the read address of the next cycle, and it is registered in parallel as the next
candidate, which is probed one cycle later. For position i the issue stage reads chain[c1] in
the last cycle of position i - 1 and then probes c1, c2, ... one a cycle, so every candidate
after the head costs exactly one cycle. The last cycle of i - 1 is either the last probe of
its walk or, when the head of i - 1 does not count, its only probe. This needs the bundle of
position i in the queue while i - 1 is issued, so above depth 1 the normal state takes words
further ahead (see Taking words). At depth 1 the chain table is never read.

Only the first cycle of a tile and a redirect cost a cycle without a link read, as at depth 1.
Over noise a tile at depth 8 therefore takes the depth-1 figure plus one cycle a link read,
within a few cycles (see Measured cycles).

Window compare
--------------

A probe of candidate c reads the three window words that hold bytes c to c + 7: word c div 4
on port a of its bank, the next word on port a of the other bank and the third word on port b
of the first bank. A window byte is used only below the position, where every word was
written in an earlier cycle, so port a reads in every cycle that can issue a probe and skips
only the word that port b may write in the same cycle. An extension step waits only for the
window words before the word that holds its position. Port b reads the third word only when
the probe needs it and the word was written in an earlier cycle, because a new word waits for
port b (see Same-word cases).
The probe's own bytes are fetched from the input buffer in the compare stage, two cycles after
the issue, so bytes that arrived meanwhile still count. Lane k compares byte c + k with byte
p + k, and a lane whose byte c + k lies at or past the start of the word that holds p takes
that byte from the input buffer instead of the window. This covers overlapping candidates and
window words still in the write queue. Lanes at or past byte 2,048 and lanes
whose byte has not arrived yet are masked, so two white tiles back to back never match into the
next tile.

The result m is complete when a lane differs inside the bytes at hand, or when all lanes up to
``COMPARE_LANES`` or the tile end were at hand. The decision stage keeps the largest complete m
of the walk (the earlier candidate on a tie) and stops at a candidate with m equal to
``COMPARE_LANES``. A best m of 3 or more gives a copy, a full-lane m starts the extension, and
anything else gives a literal.

An incomplete result means that every lane at hand matched. At depth 1 there is only the head
candidate, and its copy is simply as long as its match, so the decision stage continues it as
an extension from the bytes already matched. At larger depths the choice between candidates
depends on m itself, so the position is retried once all its lanes have arrived.

Extension
---------

In an extension the issue stage sends one step a cycle for the same candidate. A step reads
two window words and compares up to ``COMPARE_LANES`` bytes, at most up to the next word
boundary of the candidate, up to the tile end, up to length 257 and up to the last byte taken.
The decision stage adds the steps that matched in full and ends the copy at the first step with
a differing lane. Steps issued past the end are dropped by their epoch.

Taking words
------------

The input buffer holds 8 words, from the oldest byte still needed by the insertion or by the
decision up to the last word taken. It could hold far more look-ahead than it does, but a
literal's latency counts from the cycle its hash byte is taken, so the compressor takes a word
only shortly before the match engine needs it.

================== ==================================================================================
match engine state a word is taken when
================== ==================================================================================
normal             the issue position is at most ``TAKE_AHEAD`` bytes behind the last byte taken,
                   or the issue stage lacks bytes (``TAKE_AHEAD`` is 4, and L - 2 for
                   ``COMPARE_LANES`` L below 6). At depth 1 the insertion must also be at most
                   4 bytes behind, or need bytes, and at 6 lanes a word is taken ``TAKE_AHEAD``
                   bytes ahead only with the window write queue empty. Above depth 1 the limit
                   is ``TAKE_AHEAD_DEEP`` (8 bytes)
extension          the front stage needs bytes, the step frontier is less than 8 bytes behind, and
                   the confirmed length is at most 2 bytes behind the last byte taken, or else
                   the next step to issue is at most 2 bytes behind it and each step in the
                   read, compare or decision stage at most 3, 4 or 5 (at most L - 2)
extension in a run a distance-1 extension inside a run of one byte value takes words of that byte
                   freely, since no literal can complete its hash in them
waiting            the front stage needs bytes (3 bytes, or 6 inside a run of equal hashes)
tile's last word   as above, and at depth 1 only once the decision has passed position 2,041
                   (normal state) or has confirmed every byte taken (extension)
next tile          the first word of a tile waits until the decision has passed position 2,045 of
                   the tile before, because it overwrites window word 0
================== ==================================================================================

Every literal whose hash byte is in a word must be decided within ten cycles of that word's
take, so the packer can close its word in time. A position is decided three cycles after its
probe, and the issue stage starts one position a cycle, so the last literal of the word must be
issued within seven cycles. Three delays that the issue stage cannot see at the take set the
rules.

- A probe issued in the cycle before a take can turn into an extension. Its first step is issued
  in the cycle after the decision and decided three cycles later, and the literal behind a
  copy of L bytes is decided 11 cycles after the probe. The word taken may therefore hold no
  hash byte behind that copy, which limits ``TAKE_AHEAD`` to L - 2. The first step needs the
  window words before its own word, and at 6 lanes these are all written when the take finds
  the write queue empty.
- After a redirect the issue stage waits for the bundle of its position, which the lookup
  sees two cycles after the front stage passes it. With the insertion at most 4 bytes behind
  the frontier, the last literal of the word is still issued in time.
- An extension step that differs at its first byte sends the issue stage back to its own
  position. Any step in flight can be that step: a step issued over fewer bytes than the
  lanes, because fewer had been taken, can match all of them and leave the copy's end to the
  next step, which is a stage further back. The reach is therefore counted from every step in
  flight and from the next step to issue. Each pipeline stage a step has passed brings its
  redirect a cycle closer, so its reach grows by a byte a stage. The position after the
  redirect can itself start a full-lane copy, which caps the reach at L - 2 as in the normal
  state.

Over varied data an extension then takes a word every four cycles, a byte a cycle in step with
the insertion (see Measured cycles). Above depth 1 no bound applies, and the words are taken
early enough for the next position's bundle to reach the queue before the walk ends.

Tile boundary
-------------

Positions 2,046 and 2,047 have no hash. The decision stage emits their literals together with
the token that ends at 2,046 or 2,047, from the tile's last word, which always sits in buffer
slot 7. The token then carries up to 38 bits, and its last word is padded with zeros and marked
with ``cmp_last``. The decision stage moves to position 0 of the next tile in the same cycle and
redirects the issue stage there. The next tile's first word is taken as soon as the decision
has passed 2,045, and the insertion starts on it in the cycle it is taken, so a tile costs about
ten cycles more than its 2,048 bytes. The head and chain tables keep their contents, and stale
entries only ever cost a failed compare.

Packer and flush
----------------

The packer keeps a 96-bit accumulator. Tokens arrive left-aligned in the cycle they are decided,
and one full word a cycle goes to the output register. The match pipeline stops as a whole while
the accumulator holds more than 49 bits.

A flush is sent only in the last cycle in which the word that holds a waiting literal can
still leave within the bound, and only when the token of that cycle does not close the word.
In detail, the flush is due when the first open word of the accumulator holds the last bit of
a literal of a depth-1 tile whose hash byte was taken 11 or more cycles earlier and
``cmp_ready`` is high. The token of the cycle closes the word when the word already holds 7
bits or more, or when the token is longer than a lone literal (9 bits). If it does not, the
packer appends a flush token (1 11111111) ahead of it and pads the word in which the flush ends
with zeros, and the word with the literal leaves at the next edge.

Ages count only cycles in which ``cmp_ready`` is high, because the bound holds only with the
output link ready. The cycle stamp ``now`` stops while ``cmp_ready`` is low, so back-pressure
never makes a literal look late. A flush is needed when the next token comes late, for example
a copy that is still being extended, a position that is being retried, or a byte that the
rotator has not delivered yet. Two literals in a row need one only when the word holds fewer
than 7 bits before the second.

The flush is due from the packer's own registers, but whether it is sent depends on the late
token. To keep the token in front of one shifter, the token is placed both behind the current
fill and behind the padded flush (bit 16 or 32), and the flush only selects one of the two.

Latency
-------

The rules for taking words are chosen so that a literal is decided within ten cycles of the
cycle its hash byte is taken, and its word reaches the output link within twelve, with
``cmp_ready`` high. The literals of a depth-1 tile
are checked by an assertion in the packer, and the tile's last word leaves at most 64 cycles
after the tile's last rotated word is taken (an assertion in ``compressor``). At larger depths a
literal waits behind the walks of the positions before it, and no bound applies.

Every assertion of the compressor is enabled by ``check_on``, which needs ``rst_n`` high, a
flag that reset clears and the next edge sets, and a 16-bit key (0x5a3c) that only reset
loads. The clocks can run before the first reset, when any start state would set the flag
alone. From an all-zeros or all-ones start the key never matches before reset, and from a
random start once in 65,536. These flops drive nothing but the checks and are removed in
synthesis.

Same-word cases
---------------

================ ================================================ =================================================
memory           case                                             schedule or bypass
================ ================================================ =================================================
head table       read of a hash while the held head is written    port b writes only when the hash differs from
                                                                  the held one, so read and write never meet one
                                                                  word
head table       run of equal hashes                              held register carries the head, written with
                                                                  the run's last position only
head table       clear after reset                                256 cycles, port a even and port b odd entries,
                                                                  no word taken meanwhile
chain table      two links in one chain word                      a bundle writes whole words with half-word masks,
                                                                  one bundle at a time
chain table      bundle's second word against a walk read         port a is used only at depth 1 or during an
                                                                  extension, otherwise port b in the next cycle
chain table      walk read against a link write                   a walk for position i starts a cycle after i's
                                                                  bundle is written; later bundles lie above i and
                                                                  every read lies below i
window           candidate bytes in a word still being filled     port a skips the word written in the same cycle,
                                                                  port b reads only words written earlier; bytes at
                                                                  or past the position come from the input buffer
window           third word read against a new word               the new word waits in a two-entry write queue
window           next tile's word 0 against the current tile      taken only after the decision passed 2,045
================ ================================================ =================================================

Timing
------

The compressor closes at 100 MHz at the slow corner with a macro output followed by logic in
two places only, the head-table bypass multiplexer and the chain walk's half-word select. Inside
a cycle the long work is kept apart from the signals that arrive late. These are the take
(``rot_valid`` and ``rot_ready``), the offered word itself and the outcome of the decision.

- ``rot_ready`` is built from flops of the match engine and the insertion. Only the run test
  of the offered word (``run_word``) comes from ``rot_word``, and it enters at the last gate.
- The front stage hashes the offered word whether or not it is taken, since bytes at or past
  the frontier never count without a take. The take then picks one of two bundle sizes, and
  the head table's ports are enabled before the take is known (see Head table and bypass).
- Port b of a window bank takes its address and write enable from the probe's busy flag, so
  the take reaches only its enable. Every word taken is copied into the tail entry of the
  write queue, which counts only when the word could not go in.
- A redirect is loaded straight into the issue registers. The bundle lookup compares word
  numbers for equality instead of subtracting positions, and the test that a head lies below
  its position is made once in the link stage and kept with the bundle.
- The late head lookup only picks the window row. Port a's enables depend only on the issue
  state and the write address (see Window compare), and port b's test is made for every
  bundle head in parallel, one flag per bank, which the lookup's hits then select.
- The decision works out, from flops, the end position, tile-end marks and length code of
  each token it could send in the cycle (a copy that ends an extension, a copy of the best
  match, a literal), and its outcome only selects one. The end of the confirmed bytes, the
  extension's room to its cap and the position and candidate of the next extension step are
  registers of their own.

None of this changes the compressor's outputs in any cycle. It costs about 710 instances in
the synthesized chip at 8 lanes (48,125 against 47,416) and the extra reads of the head table
and the window.

The figures below predate three later changes, which have not been through synthesis and
placement yet. The pre-read under a head that does not count and the take rule above depth 1
start from flops (``depth_one`` is a tag multiplexer of the issue position), and the take
rule only adds terms beside the existing ones, which have about 2 ns of slack into
``rot_ready``. The flush choice adds a 6-bit compare and two gates behind the token length
and a 2:1 multiplexer on the placed token, on the decision-to-packer paths.

The worst setup slack at the slow corner after detailed placement of the whole chip (estimated
parasitics, ideal clocks) is given below by group of paths. The first version of the same
design had -3.17 ns, from ``u_match.redirect_valid`` through the issue stage, the take rule and
the window write queue to ``pend_data``. Between placement runs the figures move by about
0.3 ns.

=================================================== ============ ============
paths                                               lanes 8      lanes 6
=================================================== ============ ============
any path ending at a compressor flop                +0.25 ns     +0.52 ns
chain read data to ``issue_cand`` (walk loop)       +0.76 ns     +0.81 ns
chain read data to the chain read address           +1.26 ns     +1.24 ns
window macro pins                                   +1.20 ns     +0.44 ns
head table pins                                     +0.62 ns     +1.23 ns
decision to packer                                  +0.65 ns     +1.05 ns
``rot_ready`` into the rotator                      +2.16 ns     +2.05 ns
=================================================== ============ ============

Measured cycles
---------------

The unit test (``tests/unit/run_compressor.sh``) sends tiles back to back with ``rot_valid`` and
``cmp_ready`` always high and reports the mean cycles between the first words of consecutive
tiles. It also reports the longest time from a literal's hash byte to its word on the output
(``LATENCY``), which is 12 cycles with 6 and 8 lanes, at the bound, and the longest time from
a tile's last rotated word to its last output word, 11 or 12 cycles depending on the seed.
The figures below are from the unit test on the current RTL (seed 1).

============================== ============ ============ ============
workload                       lanes 8      lanes 6      lanes 4
============================== ============ ============ ============
noise, depth 1                 2,058        2,056        3,076
white, depth 1                 566          566          572
noise, depth 8                 6,353        6,346        6,261
white, depth 8                 572          572          580
periodic, depth 1 (4 tiles)    2,051.0      2,051.0      2,588.8
============================== ============ ============ ============

A periodic tile repeats a pattern of 4 to 40 bytes for stretches of 300 to 700 bytes, so most of
it goes out as copies over varied data with about 18 redirects a tile. Its figure must not
exceed the noise tile's by more than a cycle a redirect, and it comes out a few cycles below.
The unit test also sends the tiles that once left a literal at age 13: a 257-byte copy that
ends on a word boundary before literals, a 6-byte full-lane copy taken one cycle after its
probe, and a 9-byte copy starting at 3 mod 4 whose full-lane probe at 8 lanes leaves a one-byte
extension step (at four starts in four tiles). Two more tiles hold runs of one byte in which, at
6 lanes, the extension step in the read stage bounds the take.

A noise tile at depth 8 costs what its chain walks cost. The testbench counts the link reads of
every tile in its reference coder, one for each candidate that counts and at most depth - 1 a
token start, and checks each noise tile at depth 8 in steady state against the depth-1 figure
plus its link reads, within 6 cycles. A noise tile at depth 1 itself varies by about 3 cycles
between tiles. With 6 and 8 lanes the tiles come out 5 cycles below to 1 cycle above (for
example 6,283 cycles for 4,226 reads at 6 lanes). With 4 lanes the check
fails, because the depth-1 figure includes the late taking of words that the latency bound
needs there, which depth 8 does not.

With fewer than 6 lanes the normal state takes words later, to keep the latency bound, and a
noise tile then costs more than the target of 2,100 cycles. With 4 lanes the unit test also
delivers literals up to 16 cycles after their hash bytes. ``COMPARE_LANES`` is therefore 6 to 8.

The testbench also counts flush tokens per tile and fails on a needless one. A flush counts as
needless when the token after it, put in its place, would have closed the word that holds
the waiting literal, and the packer took that token early enough for the word to leave within
the bound. The cycle in which the packer takes each token is read from the interface between
the match engine and the packer. The figures below are totals over the unit test's 64 tiles
(seed 1), before and after the flush rule above. The tiles differ a little between the two
runs, because the stimulus draws its random numbers in step with the handshakes.

=================================== ============ ============
flush tokens                        lanes 8      lanes 6
=================================== ============ ============
flush on the packer state alone     186 (46      235 (47
                                    needless)    needless)
flush only when the token is late   131 (0)      134 (0)
=================================== ============ ============

Halftone tiles at depth 1 went from 20 to 27 flush tokens to 17 to 20, four-symbol tiles from 1
to 8 to 1 or 2, and a noise tile from 2 (up to 6) to 1. Noise tiles with random gaps on
``rot_valid`` or random ``cmp_ready`` went from 4 to 7 to 0 to 2.

Decisions on the algorithm
--------------------------

The head table is cleared to zero, so after reset position 0 is the head candidate of every
hash until the tile writes it. The walk examines DEPTH + 1 candidates, where DEPTH is the
register field (depth minus one). Storing q for a stale old head gives the same tokens as
storing the old head. The flush token goes ahead of the token that is appended in the same
cycle, which the flush rule of the token format allows.
