Output link, register ring and test clocking
============================================

Output link
-----------

``out_link`` sits at the east pads on group 3. It has two word registers: the pad register,
whose flops drive ``out_data`` and ``out_valid`` through the pads with nothing in between, and
a skid register behind it. The pad register loads a new word at every edge where it is empty
or where ``out_ready`` is 1, taking the skid register's word first if there is one, and the
compressor's word otherwise. A compressor word that arrives while the pad register is full and
stalled goes into the skid register. ``cmp_ready`` is simply "skid register empty", straight
from a flop, so ``out_ready`` never reaches back into the compressor.

``out_ready`` arrives late: 4.5 ns after ``out_clk`` at its pin and about 1.3 ns more through
the input pad at the slow corner, which leaves about 1.5 ns before the capturing edge. So each
of the 20 registers that it controls (the pad register's word, last flag and full flag, the
skid full flag and ``tile_sent``) takes its next value through one kept kit multiplexer
(``g_select[k].u_select``) selected by ``out_ready``. Both inputs of each multiplexer, the value
for ``out_ready`` at 1 and at 0, are computed from registered state and the compressor's
outputs, so they settle early in the cycle. The skid word register loads whenever a word is
accepted behind a full pad register, whatever ``out_ready`` does. With ``out_ready`` at 1 that
copy is never read, because the skid full flag stays 0. The placement stage puts the 20
registers and their multiplexers beside the ``out_ready`` pad.

=================== ====== ==========================================================
register            reset  contents
=================== ====== ==========================================================
pad register        0      word on ``out_data``, its last flag, ``out_valid``
skid register       none   one word and its last flag, with a full flag (reset 0)
``tile_sent``       0      last word of a tile was transferred at the previous edge
=================== ====== ==========================================================

A word is transferred at each edge where ``out_valid`` and ``out_ready`` are both 1, and with
``out_ready`` held at 1 the link sends one word a cycle with no gaps. The pad register is reset
too, so the pins are defined in reset and ``out_valid`` is 0 for as long as the core reset is
asserted. ``tile_sent`` is a one-cycle pulse in the cycle after the transfer of a word that
came with ``cmp_last``. The register ring counts it.

Scan outputs
~~~~~~~~~~~~

Bits 7 to 0 of ``out_data`` pass through a kit multiplexer (``sg13g2_mux2_2``, kept) that
selects the scan output of chain k when ``test_mode`` is 1. In the RTL the scan input of each
multiplexer is a kept ``sg13g2_tielo`` (``u_scan_tie`` in ``g_scan_out[k]``), and the DFT stage
reconnects it to the last flop of chain k. In test mode the RTL therefore shows 0 on those eight
pins. Bits 15 to 8 and ``out_valid`` have no multiplexer.

out_ready in test mode
~~~~~~~~~~~~~~~~~~~~~~

``out_ready`` reaches the pad register through a second kept multiplexer. Its functional input
is the pad net itself, and its test input is the same net through ``delay_line`` with
``READY_DELAY_STAGES`` kit delay cells, selected by ``test_mode``. We need the branch because
in capture the pin budget counts from the test clock at the pin, so ``out_ready`` can change
right after the edge, while the capturing flops sit behind the full core tree. That needs about
3 ns of hold delay at the fast corner, which the functional path (4.5 ns input delay against
``out_clk``) cannot carry. ``READY_DELAY_STAGES`` is 8 for now. It is set from the fast-corner
hold timing in capture mode, and only the test branch changes with it.

Input link pins in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_data`` and ``in_valid`` get the same kind of branch at the top level (``hold_branch``,
instances ``g_in_data_hold[k].u_hold`` and ``u_in_valid_hold``): eight kit delay cells and a
kept multiplexer that ``test_mode`` switches to the delayed input. The input link sees only the
multiplexer outputs. In capture the input register hangs on the ``in_clk`` domain's tree
behind the group 0 test clock, about 1.6 ns after the test clock's pin at the fast corner,
while the functional budget (4.5 ns against ``in_clk``, with the input register clocked one
buffer below the ``in_clk`` multiplexer) has no room for that much delay. The scan chains
start at the same multiplexers, so the first flop of each chain gets the delay in shift too,
and the flow adds no hold buffers on the pins' functional paths.

Register ring
-------------

The ring has three parts: the 16-bit shift register and the holding register on ``ring_clk``,
and the settings, status snapshot and status flags in the core on group 3. The two sides talk
through a request toggle and an acknowledge toggle, and everything else that crosses is held
still while it is read.

Shift register and latch
~~~~~~~~~~~~~~~~~~~~~~~~

On a ``ring_clk`` edge with ``ring_latch`` at 0 the register shifts toward bit 0 and
``ring_din`` enters at bit 15. ``ring_dout`` is bit 0 of the register, so it changes only on
``ring_clk`` edges. The register is reset straight from the ``rst_n`` pad, because ``ring_clk``
runs only during accesses and a synchronized release would lose the first bits of the first
access.

On an edge with ``ring_latch`` at 1, when the previous request has been acknowledged:

- bits 5 to 0 (ROTATION, DEPTH, ERROR_CLEAR) go into the holding register,
- the request toggle flips,
- the shift register loads the core's status snapshot.

A latch edge while the previous request is still open is ignored. The holding register and the
request stay as they are, and the shift register neither shifts nor loads, so the bits shifted
in before that edge stay in it and come out during the next access.

Setting transfer
~~~~~~~~~~~~~~~~

The request passes a two-stage synchronizer into the core. When the synchronized request
differs from the acknowledge, the core, at one edge, copies the holding register into
``cfg_rotation`` and ``cfg_depth``, applies ERROR_CLEAR, captures the status snapshot and flips
the acknowledge. The acknowledge passes a two-stage synchronizer on ``ring_clk``, reset by the
ring handshake reset. With a 10 ns core clock the settings are in force at most four core
cycles after the latch edge (three, plus one where the first synchronizer stage goes
metastable), well inside the six cycles that the interface allows. The acknowledge flips in
the same cycle, so it is back before the next ``ring_clk`` edge, which comes at least 100 ns
after the latch, and its synchronizer passes it on that edge and the one after. A latch on the
next edge or the one after is always ignored, and one from the third edge on is taken while
``core_clk`` runs and the core is out of reset.

Status snapshot
~~~~~~~~~~~~~~~

The snapshot register is in the core and changes only at a transfer. At a latch the shift
register loads the snapshot of the previous transfer, so the fields that an access shifts out
were captured when the core took the settings of the access two before it. All fields are 0
until the second access after reset has started shifting.

======= =========== ======================================================================
bits    field       value captured at the transfer
======= =========== ======================================================================
1:0     ROTATION    the rotation just copied
4:2     DEPTH       the depth just copied
5       ERROR       the error flag as it is after this transfer's ERROR_CLEAR
6       BUSY        ``status_busy`` at that edge
7       reserved    0
15:8    TILES_OUT   the ``status_tile_out`` toggles made before that edge, modulo 256
======= =========== ======================================================================

For example, a controller writes rotation 1 in access A, then runs accesses B and C with the
same fields. C shifts out ROTATION 1 and the status at A's transfer, and B shifts out the
fields of the transfer before A.

Status flags
~~~~~~~~~~~~

Every status pin is a core flop on group 3.

=================== =====================================================================
flag                behaviour
=================== =====================================================================
``status_busy``     1 while a 4-bit tile counter is not 0. ``tile_started`` adds one,
                    ``tile_sent`` takes one away, both in one cycle leave it unchanged.
                    The counter holds up to 15 tiles, far more than the chip can hold.
``status_error``    set by ``token_error``, cleared by a transfer with ERROR_CLEAR at 1.
                    An error in the cycle of the clear keeps it set.
``status_tile_in``  toggles on ``tile_decoded``
``status_tile_out`` toggles on ``tile_sent``
TILES_OUT           8-bit counter of ``tile_sent``, read through the snapshot only
=================== =====================================================================

Crossings
~~~~~~~~~

==================================== ============== ============== =================================
signal                               from           to             scheme
==================================== ============== ============== =================================
request toggle                       ring_clk       core, group 3  two-stage synchronizer
acknowledge toggle                   core, group 3  ring_clk       two-stage synchronizer
holding register (6 bits)            ring_clk       core, group 3  held data, read only after the
                                                                   synchronized request arrives
status snapshot (16 bits)            core, group 3  ring_clk       held data, loaded only once the
                                                                   synchronized acknowledge is back
``tile_started``, ``tile_decoded``,  core, group 0  core, group 3  none, one clock domain
``token_error``
status pins                          core, group 3  board          level, the board synchronizes
==================================== ============== ============== =================================

The holding register changes only at an accepted latch, which needs the acknowledge of the
previous transfer, so it is still while the core copies it. The snapshot changes only at a
transfer, which needs a new request, so it is still while a later latch loads it.

Test clocking
-------------

``test_clock_ctrl`` builds the four shift-group clocks from ``core_clk`` at the root of the
core tree, one ``clock_gate`` each with its test enable tied to 0. A free-running 2-bit
stagger counter on the ungated ``core_clk`` decides which gates are open:

=========== ===================== ============================================
mode        ``shift_mode``        gate g enabled
=========== ===================== ============================================
func        0                     always
capture     0                     always
shift       1                     when the stagger counter equals g
=========== ===================== ============================================

``shift_mode`` is ``test_mode`` and ``scan_en``. The kit gate latches its enable while the
clock is low, and the counter is a flop that settles right after the rising edge, so the decode
of its output goes to the gates without a register. After the counter has been reset the first
shift edge clocks group 0, and the groups then follow in the order 0, 1, 2, 3. The counter is
the only flop outside the four groups.

Two clock muxes (``clock_mux``) feed the other domains. ``in_clk`` takes the ``in_clk`` pad in
func and ``group_clk[0]`` in test mode, and ``ring_clk`` takes the ``ring_clk`` pad in func
and ``group_clk[3]`` in test mode. The delay that matches these trees to the core tree is
added in the clock tree stage.

Top level and resets
--------------------

``kilim`` holds the 64 pads, ``test_clock_ctrl``, three reset synchronizers and the six units,
and no other logic. Pad instances are named after their pin (``u_pad_in_data_0``,
``u_pad_out_valid``) or their supply and edge (``u_pad_vdd_west``, ``u_pad_iovss_south_2``),
and the 14 supply pads are kept. ``out_clk`` is driven by the output of the ``core_clk`` input
pad, so it leaves from ahead of the core tree. The only parameter is ``COMPARE_LANES`` (6),
which goes to the compressor.

Each synchronizer is a ``reset_sync``: two flops released on the domain's clock, with a kept
multiplexer that passes ``rst_n`` straight through when ``test_mode`` is 1.

==================== ============================ ==========================================
reset                released on                  used by
==================== ============================ ==========================================
core                 ``group_clk[0]``             every core unit and the stagger counter
in_clk domain        ``in_clk`` after its mux     in_link's input side
ring handshake       ``ring_clk`` after its mux   reg_ring's holding register, request and
                                                  acknowledge synchronizer
ring shift register  none (``rst_n`` pad)         reg_ring's shift register
==================== ============================ ==========================================

The core synchronizer runs on ``group_clk[0]`` rather than on the ungated root so that its
flops belong to a shift group like every other flop. The group 0 gate is open in func and
capture, and in shift the synchronizer is bypassed.

Unit groups in the RTL: in_link's core side and the decoder on group 0, the rotator on group 1,
the compressor on group 2, out_link and reg_ring's core side on group 3.

Macro models
------------

The gate-level simulation uses our own models of the five kit macros in ``tb/models``. Each
module has the kit cell's name and ports and behaves like the kit's functional model: the read
is synchronous, the bit mask selects the written bits, the read data holds until the next read
of that port, ``A_DLY`` and ``B_DLY`` are ignored and the BIST pins take over the port when
``*_BIST_EN`` is 1. Unlike the kit's model, the two-port models fail on an access to one word
from both ports in one cycle where at least one port writes. The model calls ``$error`` with the
macro's instance path and the address, the reading port's data becomes unknown, and a word
written by both ports becomes unknown.

Unit tests
----------

Each test runs on Verilator (``--binary --timing``) with the kit's cell models, from its
script in ``tests/unit``, and prints ``PASS`` on success.

========================== ========================= ==========================================================
script                     testbench                 checks
========================== ========================= ==========================================================
``run_out_link.sh``        ``out_link_tb.sv``        every word in order under random ``out_ready`` and
                                                     ``cmp_valid``, no word changed or withdrawn while stalled,
                                                     500 words back to back at full rate, ``tile_sent`` on each
                                                     last word, 0 on bits 7 to 0 in test mode, ``cmp_ready``
                                                     still while ``out_ready`` moves between edges,
                                                     ``out_valid`` 0 in reset
``run_reg_ring.sh``        ``reg_ring_tb.sv``        first access right after reset, 60 random accesses with
                                                     core events running (10 ns core clock, 100 ns ring clock),
                                                     settings in force 60 ns after the latch and never before
                                                     it, readback against a model of the flags and snapshot,
                                                     latches on the next edge and the one after ignored,
                                                     latches on the third and fourth edges taken, a whole
                                                     access ignored while the core clock is stopped, reset in
                                                     mid-access
``run_test_clock_ctrl.sh`` ``test_clock_ctrl_tb.sv`` one group per edge in shift in the order 0 to 3, starting
                                                     with group 0 after reset, all four groups on every edge in
                                                     capture and func, no gated edge away from a ``core_clk``
                                                     edge, the ``in_clk`` and ``ring_clk`` sources in each mode
``run_macro_model.sh``     ``macro_model_tb.sv``     clean random traffic on all five models (Verilator and
                                                     Icarus), and each same-word case (write and read, two
                                                     writes, read and write) on each two-port model, which must
                                                     stop Verilator with the error and give unknown data in
                                                     Icarus; an enable on each port in scan shift fails
========================== ========================= ==========================================================
