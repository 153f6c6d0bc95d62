=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each row gives the failing case, its severity, the
fix that the plan now carries, and the test or run that covers it. Rows DR-11 to DR-14 come from
a second reading of the plan, and DR-15 to DR-17 from the first pass through layout. The coverage column names only tests and runs that exist; where a
check is still missing, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - A 90 degree tile in raster order needs input column 0, whose four words lie in four
       different blocks. One 32 x 32 transposer either scrambles the tile or reloads blocks at
       about 85 reads a row.
     - Four 32 x 32 arrays hold a whole output stripe and are filled and drained in alternating
       row and column order, one bank read per output word.
     - Bench run ``rotations`` (every rotation, word for word); rotator unit test.
   * - DR-2
     - serious
     - A white tile inserted one position a cycle takes as long as a noise tile.
     - A run of equal hashes keeps the head in the bypass register, writes it once and writes up
       to four links a cycle through both chain-table ports.
     - Bench run ``white`` asserts white-tile cycles at most a third of the noise figure.
   * - DR-3
     - minor
     - Reading one chain link at depth 1 costs a cycle at most positions of a noise tile.
     - Depth counts candidates, the head included; depth 1 reads no chain link.
     - Bench runs ``workload`` (noise figure at depth 1) and ``depth8`` (cycles a tile equal
       the depth-1 figure plus one cycle a link read, within 8 cycles); compressor unit test.
   * - DR-4
     - serious
     - Back-to-back identical tiles find heads left by the previous tile and copy from before
       the tile start; after reset the tables hold anything.
     - Candidates count only below the current position and below the previous candidate; the
       window compare decides every match; the head table is cleared once after reset.
     - Bench run ``repeat``; model tests of identical tiles and the first tile after reset.
   * - DR-5
     - serious
     - The last two positions never complete a hash, so the last tile never drains; a match
       near the tile end compares into the next tile.
     - The last word is marked, lanes at or past byte 2,048 are masked, the last two positions
       are literals, and the tile-end bound is stated.
     - Bench runs ``drain`` and ``white``; compressor assertion on the tile-end bound.
   * - DR-6
     - serious
     - The in_clk and ring_clk domains on their own test clocks reload between their group's
       shifts, and shallow trees miss capture and chain-hop hold.
     - Each of those domains belongs wholly to one group, its test mux takes that group's gated
       clock, and chains that cross trees get lockup latches.
     - Not yet covered: the scan shift simulation and test-mode hold need the stitched chains.
   * - DR-7
     - serious
     - Two setting bits crossing through separate synchronizers give a wrong rotation for a
       cycle, and a setting can land mid-tile.
     - One synchronized request, a copy of all bits at once with an acknowledge, and sampling at
       a tile's first token.
     - Bench run ``settings``.
   * - DR-8
     - serious
     - The kit's two-port model hides a same-cycle read and write of one word, which the macro
       turns into undefined data.
     - Every wrapper asserts against it, our own macro models fail on it, and the specification
       lists each case with its schedule or bypass.
     - Every bench run with the wrapper assertions in; macro model unit test.
   * - DR-9
     - serious
     - With the chain table's output registered first, each probe takes two cycles.
     - The read data feeds the read address in the same cycle through the half-word select.
     - Bench run ``depth8``; the placed timing of the chain loop at the slow corner (the read
       address arrives with 1.26 ns to spare at placement). Routed timing is not run yet.
   * - DR-10
     - serious
     - The plan's in_clk tree budget ignored the pad, mux and clock-to-output delays, so a FIFO
       two tree levels deep misses the in_ready budget.
     - An input register with the in_ready flop, one buffer level after the mux, placed between
       the in_clk and in_ready pads; the FIFO is written from it.
     - Not yet covered: sign-off port budgets need the clock tree.
   * - DR-11
     - serious
     - A literal followed by a long copy: the literal's last bits wait in the packer until the
       copy's length is known, far past the 12-cycle bound.
     - Length code 255 is a flush token; the packer sends it when a waiting literal would miss
       the bound, and the decoder discards the rest of that word.
     - Compressor latency assertion in every bench run; bench run ``backpressure`` (a tile
       starting 5A, 64 bytes of 00, 11); model tests of flush tokens.
   * - DR-12
     - serious
     - In capture, out_ready needs about 3.2 ns of hold delay against the test clock, which the
       functional setup path cannot afford.
     - The hold delay sits on a branch that a multiplexer selects only in test mode.
     - The multiplexer and its delay branch are in the RTL (``out_link``). Not yet covered:
       capture hold at the fast corner needs the clock tree.
   * - DR-13
     - serious
     - The first ring access after reset loses its first two bits while the ring domain's reset
       is released through a synchronizer on the stopped ring_clk.
     - The shift register is reset straight from rst_n; only the setting handshake keeps the
       synchronized release.
     - Bench run ``resets`` (a ring access right after reset).
   * - DR-14
     - serious
     - Metal fill is added after routing, where the keep-out's blockages do not apply, so fill
       would land in the process-monitor square.
     - The kit's no-fill layers are drawn over the square for every layer below TopMetal1, and
       the keep-out check reads the filled GDS.
     - Own check ``check_gds.py`` (keep-out on the filled GDS) in ``make signoff``, with its
       negative cases in ``tests/checks``.
   * - DR-15
     - serious
     - In capture the input register hangs behind the group 0 test clock, about 1.6 ns after
       the test clock's pin at the fast corner, so ``in_data`` and ``in_valid`` need hold delay
       that their functional budget (4.5 ns against ``in_clk``) cannot carry. The r06 trial
       ended at -0.325 ns there.
     - A test-mode hold branch like ``out_ready``'s on each of the 17 pins (``hold_branch``),
       with the scan chains starting behind it.
     - Capture and shift hold at the fast corner in the sign-off run.
   * - DR-16
     - serious
     - ``out_ready`` arrives 4.5 ns after ``out_clk`` at its pin and ``out_clk`` leaves ahead
       of the core tree, so with the output link's registers at the tree's mean the load
       select misses setup by about 0.6 ns.
     - The clock tree stage clocks the output link's registers at 3.4 ns, as late as the
       insertion limit allows, and sign-off lists them as registers clocked apart.
     - Func setup at the slow corner in the sign-off run, and the insertion delay check.
   * - DR-17
     - serious
     - The tile banks block Metal1 to Metal4 and carry their supply on Metal4, so the bank
       island is a wall to vertical routing. With 40 um between its columns the global route
       overflowed by 992 around it.
     - 120 um between the bank columns.
     - Global route overflow in every flow run (0 since).
   * - DR-18
     - serious
     - After DR-16, sign-off still missed func setup at the slow corner by 0.318 ns on 19
       endpoints from ``out_ready`` (r08). The load select behind the pad took 1.73 ns, of which a
       three-input gate driving five loads took 0.48 ns, and the lagged registers were already
       past the insertion limit at 3.64 ns.
     - Post-freeze RTL change in ``out_link``: each register that ``out_ready`` controls takes
       its next value through one kept multiplexer whose inputs are computed from registered
       state, the registers sit beside the ``out_ready`` pad, and the lag comes down under the
       insertion limit. The protocol at the pins is unchanged.
     - Unit test ``run_out_link.sh`` and the bench on RTL (signoff bench 17 of 17), func setup
       at the slow corner and the insertion delay check in the next sign-off run.
   * - DR-19
     - serious
     - Window bank 0's port a skipped its read whenever the probe's row was the row of the next
       bank 0 write. Once all 512 words of a tile are written, that next write is the next
       tile's word 0, which waits until the decision passes byte 2045, so a probe of candidates
       0 to 3 near the tile's end compared against a stale word and missed a copy (bench:
       "token 2044 at byte 2044 is literal 19, expected copy 4 at 2044").
     - Post-freeze RTL change in ``compressor_match``: the skip applies only while the probe's
       tile is not yet fully written.
     - Bench run ``repeat`` with tiles whose bytes 2044 to 2047 repeat bytes 0 to 3, at depth 1
       and 8: it fails on the RTL before the change and passes after, and every memory model's
       same-word check stays clean in all 12 runs.
