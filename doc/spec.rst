=============================
Larches-BFE specification
=============================

Larches-BFE is the beam-relay engine of a 5G FR2 network-controlled repeater.
It takes the sample streams of one front end, forms as many beams as weighted
sums of all of them, and sends the beams to the other front end. Each TDD
symbol is either downlink (donor to access) or uplink (access to donor). A
codebook of 128 beam configurations supplies the weights, a scheduler switches
configuration and direction at symbol boundaries, and an SSB detector measures
the donor cell's beams. Configuration and status travel as packets on a 32-bit
control link.

The block is one flat ASAP7 hard macro with ten SRAMs. The compute clock
``clk`` runs at 1105.92 MHz, nine cycles for each 122.88 Msps sample period.
The control link runs on ``fabric_clk`` at 245.76 MHz, asynchronous to ``clk``.

This document is the reference for the RTL, the fixed-point model in
``model/`` and the testbench. What is visible at the ports and registers,
with every ordering rule, is in :doc:`interface`. The six-lane derivative,
``larches_bfe6``, has a chapter of its own near the end, and the last chapter
gives what release 3.0 changes.

Parameters and sizes
====================

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 8 (6 or 8 allowed)
     - beamforming lanes, and streams per side
   * - sample period
     - 9 cycles of ``clk`` (8.137 ns)
     - one sample of every stream
   * - codebook
     - 128 configurations of 8 slot words of 128 bits
     - four 256x128 banks
   * - shift table
     - 128 entries of 4 bits
     - flip-flops
   * - command queue
     - 64 entries of 28 bits
     - one 64x28 macro
   * - SSB history
     - 128 decimated samples a polarization
     - four 64x28 macros
   * - SSB averages
     - 64 entries of 21 bits
     - one 64x21 macro

Timebase
========

A modulo-9 phase counter in the ``clk`` domain numbers the cycles of a sample
period. Phases are counted at the pins: phase 0 is the cycle in which slot 0 of
a period is on the rx pins. Behind the phase counter, a period counter counts
the periods of the current symbol, a symbol counter the symbols of the frame,
and a one-bit frame parity toggles at every frame start.

Symbol ``s`` lasts ``SYM_LONG_PERIODS`` periods (default 1,160) when ``s``
is a multiple of ``HALF_SUBFRAME_SYMS`` (default 56), and ``SYM_PERIODS``
(default 1,096) otherwise. A frame has ``FRAME_SYMS`` symbols (default 1,120).
With the defaults a frame is exactly 1,228,800 sample periods (10 ms), which
is 120 kHz subcarrier spacing with normal cyclic prefix. The testbench
shortens the lengths through these registers. The smallest legal symbol is 8
periods, and ``HALF_SUBFRAME_SYMS`` and ``FRAME_SYMS`` must be at least 1.
Smaller values are accepted, but the symbol timing they give is not defined.
The symbol counter wraps to 0 when it would reach or pass ``FRAME_SYMS``.

The wrap, and whether the coming symbol is long, are decided when a symbol's
last period begins, so a write to ``FRAME_SYMS`` or ``HALF_SUBFRAME_SYMS`` acts
from the next boundary not yet evaluated. The coming symbol's length is taken
at the boundary itself, so ``SYM_PERIODS`` and ``SYM_LONG_PERIODS`` act from
the next boundary not yet reached. For example, with 8 and 16 periods and
``HALF_SUBFRAME_SYMS`` changed from 3 to 2 in symbol 4, symbol 5 is short and
symbols 6, 8, 10 and on are long.

Locking to the frame strobe
---------------------------

``frame_strobe`` is a one-cycle pulse in the cycle that carries slot 0 of the
first period of a frame. After a compute reset the timebase is unlocked and
its phase counter runs free.

* Every strobe loads phase 0, period 0 and symbol 0 in its own cycle, and
  starts a frame. The first strobe after reset sets the frame parity to 0; any
  later frame start toggles it.
* The first strobe locks the timebase without any check.
* Once locked, a strobe is expected exactly when the counters wrap to a new
  frame by themselves. Such a strobe changes nothing. Any other strobe, on any
  phase or at any symbol, sets the sticky ``STROBE_ERROR`` status bit and
  restarts the frame as above.
* A strobe that was not expected (the first one, and every erroneous one) mutes
  its own period: that period is not forwarded. Commands for symbol 0 are
  evaluated at that boundary, and a due one acts from a later period of
  symbol 0 (see Scheduler).
* A strobe on a phase other than 0 also cancels the period that it
  interrupts. None of that period's output slots are sent. Periods before it
  leave whole.

Until the first strobe nothing is forwarded, because there is no frame timing
to apply commands with, and the period and symbol counters hold at 0. A frame
wrap without a strobe is not an error.

Sample buses
============

Each direction has one 24-bit valid-qualified bus. A sample word holds I in
bits 23:12 and Q in bits 11:0, both two's complement.

* rx: stream ``s`` is carried at phase ``s`` for ``s < LANES``, with valid
  high. The bus is idle at the other phases.
* tx: output stream ``s`` leaves exactly 16 cycles after slot ``s`` of the same
  period entered, so it is at phase ``(s + 7) mod 9``. With ``LANES = 8`` the
  idle tx cycle is phase 6. With ``LANES = 6`` the streams sit at phases 7, 8,
  0, 1, 2 and 3.
* Idle tx cycles, and the whole tx bus of the direction not in use, carry valid
  low and data zero.

Downlink (direction 0) reads ``donor_rx`` and writes ``access_tx``. Uplink
(direction 1) reads ``access_rx`` and writes ``donor_tx``.

Pattern checks
--------------

The rx buses are checked only while the timebase is locked.

* A beat with valid high at a phase at or above ``LANES`` is ignored and sets
  the sticky pattern bit of its bus (``DONOR_PATTERN_ERROR`` or
  ``ACCESS_PATTERN_ERROR``).
* During a forwarded period, a missing beat (valid low at a phase below
  ``LANES``) on the bus that the period reads is read as zero and sets that
  bus's sticky pattern bit. A beat missing before an off-phase strobe cancels
  its period still sets the bit.
* The bus that the period does not read is not checked for missing beats.

rx beats are ignored while ``rst_n`` is asserted.

Beamforming datapath
====================

Lane ``k`` forms output stream ``k`` of a period as

.. math::

   y_k = \mathrm{sat}_{12}\left(\mathrm{rhe}\left(\sum_{j=0}^{L-1} W[c][j][k]\,x_j,\ s_c\right)\right)

where ``c`` is the period's configuration, ``x_j`` the sample in slot ``j``,
``L = LANES``, ``s_c`` the configuration's shift from the shift table, ``rhe``
an arithmetic right shift with round half to even, and ``sat12`` saturation to
the 12-bit range -2048 to 2047. I and Q are treated alike.

Word lengths:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits, signed
     - Why
   * - sample part ``x``
     - 12
     - bus format
   * - weight part ``w``
     - 8
     - codebook format
   * - real product ``x * w``
     - 20
     - 12 + 8
   * - complex part ``xi*wi - xq*wq`` or ``xi*wq + xq*wi``
     - 21
     - sum of two 20-bit products
   * - accumulator
     - 24
     - eight 21-bit terms need 3 more bits
   * - output part
     - 12
     - after shift, rounding and saturation

The complex product is
``(xi*wi - xq*wq) + j(xi*wq + xq*wi)`` with the weight as stored, not
conjugated.

Round half to even with shift ``s`` (0 to 12): let ``q = floor(a / 2^s)`` and
``r = a - q * 2^s``. The result is ``q + 1`` if ``r > 2^(s-1)``, ``q + (q mod 2)``
if ``r = 2^(s-1)``, and ``q`` otherwise. With ``s = 0`` the result is ``a``.
Saturation then clamps to -2048 and 2047. Worked example, ``s = 2``:
``a = 6`` (1.5) gives 2, ``a = 10`` (2.5) gives 2, ``a = -6`` (-1.5) gives -2,
``a = -10`` (-2.5) gives -2, ``a = 11`` gives 3.

Clamped samples
---------------

A part is clamped when ``rhe`` gives a value outside -2048 to 2047, so that
``sat12`` changes it. A part that rounds to exactly -2048 or 2047 is not
clamped. For example, with ``s = 0`` a sum of 2047 leaves as 2047 unclamped,
and a sum of 2048 leaves as 2047 clamped. With ``s = 12`` no part can clamp.

The sticky status bit ``SATURATION`` (bit 13) is set when a sample that was
clamped on I or on Q, in any lane, leaves on a tx bus. Only a forwarded period
sends, so a clamped sample of a period that is not forwarded (muted, cancelled
or before the first strobe) sets nothing.

Each lane registers a clamp flag beside its result, and a second flag moves
down the output chain with the sample. The flag that leaves lane 0 sets the
bit at the edge that puts its sample on the tx pins. A status capture is the
``clk`` cycle in which the decoder executes a ``STATUS_READ``. It returns the
status word of that cycle, live bits included, and clears every sticky bit
that it returned as 1, while an event in the same cycle leaves its bit set.
A capture in the tx slot of a clamped sample (the cycle in which the sample
is on the tx pins with valid high, cycle ``16 + s`` for stream ``s`` counted
from phase 0) or later returns ``SATURATION`` as 1. A capture in the cycle
before returns it as 0, unless an earlier sample set it. A compute reset
clears the bit.

Pipeline
--------

Edges are counted from the cycle in which slot 0 of a period is at the rx pins
(phase 0). Slot ``j`` follows ``j`` cycles later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Registers
     - Estimated slack at SS
   * - 1
     - rx port register
     - ``rx_*``
     - 300 ps (input budget 360 ps)
   * - 2
     - direction select and sample trunk, one copy for each half of the array
     - ``trunk_*``
     - 500 ps
   * - 3
     - lane sample copies (two a lane) and weight registers
     - ``lane_x_*``, ``lane_w_*``
     - 150 ps (weight path from the SRAM)
   * - 4
     - partial products, each complex part reduced to four carry-save rows
     - ``mul_a_*``
     - 160 ps after placement
   * - 5
     - complex parts as binary words (two compressor levels and a carry-propagate sum)
     - ``mul_b_*``
     - 190 ps after placement
   * - 6 to 13
     - accumulate, slot ``j`` at edge ``6 + j``, one 24-bit add a cycle, starting from a value that holds the rounding bias
     - ``acc_*``
     - 180 ps after placement
   * - 14
     - shift, settle ties to even, saturate
     - ``result_*``
     - 230 ps after placement
   * - 15
     - output chain, lane 0 first
     - ``chain_*``
     - 600 ps
   * - 16
     - tx port register
     - ``tx_*``
     - 300 ps (output budget 360 ps)

The slack column is from the placed design with ideal clocks (record r05 in
``runs/``), against 877 ps of usable period (904.2 ps less 27 ps of setup
uncertainty) with 5% derate on cells and nets. The four arithmetic stages
(``mul_a``, ``mul_b``, ``acc``, ``result``) are balanced so that their worst
slacks, each taken over all lanes, lie within 150 ps of each other. The
carry-propagate adders of ``mul_b``, ``acc`` and the rounding are parallel
prefix adders whose carry levels are kept through synthesis, because area
recovery otherwise turns them into ripple chains that use the whole period.

Rounding is split between the accumulator and the result stage. The
accumulator starts each period from ``2^(s-1)`` for shift ``s > 0`` (0 for
``s = 0``) in place of zero, so the result stage only takes
``floor(acc / 2^s)``, which is round half up. For a tie (the low ``s`` bits of
the biased sum all zero) it clears bit 0 of the quotient, which gives round
half to even, and it then saturates. The masks for the shift are decoded a
cycle ahead, since the shift is known for the whole period.

With ``LANES = 8`` the last product is accumulated at edge 13, the result is
formed at edge 14, and output slot 0 leaves at edge 16, which is the latency
bound with no stage to spare. With fewer lanes the accumulator holds its sum
until edge 14, so the latency stays 16.

Results leave the lanes through a shift chain, one lane a cycle, so no 8:1
multiplexer spans the array. The chain loads every lane's result at edge 15 and
shifts toward the tx register, lane 0 first.

Period state
------------

Direction, configuration, shift, forward enable and a valid bit are taken at
phase 0 of each period and travel with the period down the pipeline. A period
is valid when the timebase is locked, the period is not muted by a strobe, and
the scheduler's forward enable is 1. A switch or a mute at a symbol boundary
never splits a period, and the last period of the old direction leaves whole on
its own tx bus.

Each lane stage has its own clock gate, enabled by the valid bit of the slot at
that stage. The idle slot reaches each stage at a different phase, so no single
phase is idle for the whole array.

Codebook
========

The codebook holds 128 configurations of 8 slot words: 1,024 words of 128 bits
in four 256x128 banks. The word address is ``a = 8c + j``. The bank is
``a[9:8] = c[6:5]`` and the row ``a[7:0] = {c[4:0], j}``. A word holds one
slot's weight for every lane: lane ``k`` in bits ``16k+15:16k``, with I in the
upper byte and Q in the lower byte. The six-lane derivative has narrower
banks, which keep lanes 0 to 5 only (Derivative larches_bfe6).

The weights for slot ``j`` must be in the lanes' weight registers at edge
``3 + j``. The bank is therefore clocked at edge ``2 + j``, with its address
driven during phase ``1 + j``. Reads use the address cycles of phases 1 to 8,
and phase 0 is the one cycle in which no bank is read. The read is issued from
the timebase ahead of the beat and adds no latency. A bank is read only for a
valid period, and only the bank of the period's configuration has its chip
enable high.

Read data appears 218 ps after the clock in the macro's typical-only model, and
393 ps at SS with the corner derate of the memories (see Memory timing at the
corners). The bank select and the
wire to the lanes share that cycle, so the select is split into a 2:1 beside
each bank pair and a 2:1 in each lane, ahead of the weight registers.

Writes come from the control port and use the phase-0 address cycle, in which
no bank is read. The wrapper asserts that a read and a write never meet in one
cycle. A write lands in the first phase-0 cycle at or after its request
reaches the codebook, so every slot of that period sees it. A configuration
rewritten while in use changes word by word: each period uses the words that
had landed by its phase-0 cycle, so one period can hold some new words and
some old ones.

Shift table
===========

128 entries of 4 bits in flip-flops, one clock-gated row of four per entry,
written from the control port and read once a period, at phase 0, with the
period's configuration. Legal shifts are 0 to 12. A write that lands in the
same cycle as the read is not seen by that period. The table is configuration
storage like the codebook: it has no reset, and it keeps its contents through
both resets. After power-up its entries are unknown until written, and an
unwritten entry can shift by up to 15.

Scheduler
=========

The command queue is one 64x28 macro used as a 64-entry circular buffer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - symbol index in the frame, 0 to ``FRAME_SYMS - 1``
   * - 17:11
     - configuration
   * - 18
     - direction (0 downlink, 1 uplink)
   * - 19
     - forward enable (0 mutes both tx buses)
   * - 20
     - SSB window
   * - 26:21
     - SSB index
   * - 27
     - frame parity

A command's time is ``t = parity * FRAME_SYMS + symbol``, taken modulo
``2 * FRAME_SYMS``. Before each symbol boundary the scheduler compares the
head command with the coming symbol's time ``t_next``, using
``d = (t_next - t) mod (2 * FRAME_SYMS)``:

* ``d = 0``: the command is applied at that boundary and popped.
* ``1 <= d <= FRAME_SYMS``: the command is late. It is dropped, the sticky
  ``COMMAND_LATE`` bit is set, and the next command is examined in the same
  way.
* otherwise the command lies in the future and waits at the head.

A command whose time lies a whole frame after the coming symbol's may be
dropped as late or kept for the next frame.

An applied command sets the configuration, direction and forward enable of
every period from the boundary's first period on, and opens an SSB window if
its bit 20 is set. When the queue is empty, or the head waits, the state stays
as it is. After a compute reset the state is configuration 0, downlink, forward
enable 0.

Late commands are not left for the boundary. While the timebase is locked, the
scheduler also compares the head with the current symbol's time ``t_cur``
during the symbol, and drops it as late when
``(t_cur - t) mod (2 * FRAME_SYMS)`` is below ``FRAME_SYMS``, which is the
same rule as above for the coming boundary. Such a sweep drops one command
every two cycles and starts at most three cycles after a command reaches the
head, or after a symbol begins. A head is swept once in each symbol, so a
write to ``FRAME_SYMS`` that leaves the symbol of a waiting head outside the
frame does not drop it at once. Like any write to a length register it acts
from the next boundary, whose evaluation drops the head as late. A symbol of
the default length has over 9,800
cycles, so any number of late commands ahead of a due one is gone long before
the boundary. For example, with four commands acknowledged well before a
boundary, three of them for symbols already past and the fourth for the coming
symbol, the first three are dropped within a few cycles and the fourth is
applied at the boundary.

A command whose push was acknowledged (its response has left on ``ctl_out``)
at least two sample periods before a boundary is considered at that boundary, provided that the symbol leaves two
cycles for each late command ahead of it (a full queue of late commands needs
128 cycles). At most one command is applied at a boundary, so a second
command with the same time is late at the next one. While the timebase is
unlocked, commands wait.

A strobe that the timebase did not expect (the first strobe after reset, and
every one that sets ``STROBE_ERROR``) makes a boundary that is examined in the
same way, but the strobe's own period is muted, so a due command need not be
applied before the boundary. A command due at symbol 0 of the frame that the
strobe starts is applied from the second period of symbol 0 when it is the
head, and otherwise from the first period that starts after the commands
ahead of it have been dropped. With the strobe on the rx pins in cycle ``u``, a due head
is applied at the end of cycle ``u + 3``, each late command ahead of it adds
two cycles, and a period takes the state that stands in the cycle in which its
slot 0 is on the rx pins. Up to two late commands ahead therefore still give
the second period. An
examination that is still running when the last period of symbol 0 begins
gives way to that boundary's, at which a command for symbol 0 is late. This
holds wherever the strobe falls, also in the last symbol of a frame, where the
boundary that it makes has the same time as the natural one would have had.
For example, with three late commands pushed before the first strobe ahead of
one for symbol 0 of parity 0, the fourth is applied at the end of cycle
``u + 9``, so symbol 0 is forwarded with its configuration from period 2 on.

A boundary is evaluated as the last period of the symbol before it begins, and
the applied command's state is taken by every period from the boundary on. A
strobe that arrives after that evaluation and before the boundary's first
period does not undo it. A strobe on the rx pins with slot 0 or slot 1 of a
symbol's last period comes before that boundary's evaluation has decided
anything, so only the strobe's own boundary is examined. The command applied there stays applied, and the
strobe's own boundary examines the head that follows.

A push into a full queue is refused with the ``QUEUE_FULL`` error. A command
whose symbol index is not below ``FRAME_SYMS`` is refused with ``BAD_VALUE``.
Queue reads take priority over pushes for the single macro port; a push waits
in the request path.

SSB detector
============

.. include:: spec_ssb.rst

Control port
============

Requests and responses are packets of 32-bit words on valid/ready streams,
with ``ctl_in_last`` or ``ctl_out_last`` on the last word. The packet formats,
opcodes, error codes and registers are in :doc:`interface`. Every request gets
exactly one response packet, in the order of the requests.

Requests and responses cross between ``fabric_clk`` and ``clk`` in two
asynchronous FIFOs of 16 words with Gray pointers. The decoder, the registers
and every memory are in the ``clk`` domain. Packet framing on both streams is
also tracked in the ``fabric_clk`` domain, together with a count of
outstanding requests (up at an accepted request's last word, down at an
accepted response's last word), because a compute reset does not reach that
domain.

Request timing
--------------

The decoder serves one request at a time. A ``clk`` cycle begins with its
rising edge, and a value present in cycle ``k`` is taken by the edge that ends
it, as at the sample pins. Cycle ``N`` begins with the first rising ``clk``
edge after the rising ``fabric_clk`` edge that takes a request's last word at
the pins. With the decoder idle, the edges that begin cycles ``N`` to
``N + 2`` pass the last word's pointer through the request FIFO's three
synchronizer stages, the edge that begins ``N + 3`` loads the word into the
FIFO's output register, and the one that begins ``N + 4`` loads the decoder's
header or data register. The decoder checks the request in ``N + 4`` and
carries it out in ``N + 5``:

.. list-table::
   :header-rows: 1

   * - Request
     - Acts in cycle
   * - ``STATUS_READ``
     - ``N + 5``, the capture of the status word
   * - ``REG_WRITE``
     - ``N + 7``, the first cycle in which the register holds the new value
   * - ``REG_WRITE`` to ``SSB_CLEAR``
     - ``N + 8``, the clear as the SSB detector sees it
   * - ``CODEBOOK_WRITE``, ``SHIFT_WRITE``
     - used from the first period whose slot 0 is on the rx pins in ``N + 7``
       or later
   * - any request behind a one-word read whose words wait in the request FIFO
     - its first word is taken in the cycle after that read's response data word is written, so a
       waiting ``STATUS_READ`` is captured five cycles after the read ahead of it

The FIFO's output register loads as soon as a word is there and the register is
empty, so a waiting request loses no cycle when the decoder becomes free. The
response FIFO must have room for this timing, which it has while the host
takes responses. In silicon a ``fabric_clk`` edge close to a rising ``clk``
edge can be taken one cycle later by the first synchronizer stage, so every
figure above can grow by one cycle. The zero-delay simulation gives exactly
these figures for edges at least a sixteenth of a ``clk`` period away from
both ``clk`` edges, and the bench checks the ``STATUS_READ`` and
``SSB_CLEAR`` figures there.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 1105.92 MHz (904.224 ps)
     - lanes, codebook, timebase, scheduler, SSB detector, decoder, registers
   * - ``fabric_clk``
     - 245.76 MHz (4069.01 ps)
     - control link framing and FIFO ports

``clk`` enters at the southwest corner and ``fabric_clk`` on the north edge.
Both resets are active low and asynchronous at the pins. Functional
flip-flops use a synchronous reset, because ASAP7's scan flip-flops have no
reset pin. Each reset synchronizer asserts asynchronously and releases on the
clock (three stages into ``clk``, two into ``fabric_clk``), and is followed by
two plain flip-flops, so that the reset seen by the logic also asserts on a
clock edge. A reset that arrived just before an edge could otherwise reach some
registers of an SRAM write one cycle before the others.

A low pulse of any width on ``rst_n`` or ``fabric_rst_n`` resets its domain
fully, provided it meets the minimum pulse width of the synchronizers' reset
pins in the cell library (under 50 ps at SS for input slews up to 40 ps). The
synchronizer's first stages clear at once, and the logic then sees the reset
for at least the synchronizer's length plus two edges. ``frame_strobe`` and the
rx beats are taken from the cycle that begins with the fifth rising ``clk``
edge after ``rst_n`` rises; earlier ones are ignored.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Item
     - ``rst_n`` (compute)
     - ``fabric_rst_n`` (fabric)
   * - codebook, shift table, SSB averages
     - kept
     - kept
   * - registers, status, timebase lock, SSB "loaded" flags
     - defaults
     - kept
   * - command queue
     - emptied
     - kept
   * - forwarding
     - stops at once (tx idle), resumes after a new strobe and command
     - continues
   * - request and response FIFOs, decoder's partial packet
     - flushed
     - flushed
   * - outstanding requests
     - answered with ``ABORTED`` after the reset (see :doc:`interface`)
     - forgotten, with no response

Each reset pin has a synchronizer in both domains, and each side of a FIFO is
held in reset while either pin's reset is held in its own domain.
``ctl_in_ready`` and ``ctl_out_valid`` are low while either domain is in
reset. The ``clk`` side enters and leaves a reset before the fabric side,
because its synchronizer counts the faster clock, so the request FIFO's read
side must wait for the write side. Each ``fabric_clk`` synchronizer keeps a
running flag, which its pin clears at once and which rises at the first
``fabric_clk`` edge at which the fabric logic runs after the reset. The read
side stays in reset until both flags, through three ``clk`` stages, show the
fabric side running. A word written up to the edge at which a fabric reset
reaches the logic is therefore flushed with the write side and never read,
however short the pulse and however soon after an earlier reset of either
domain it comes. The response FIFO needs no such wait, because only the
decoder writes it, and the decoder gets no request while the read side is
held.

For example, a pulse of 0.9 ns on ``fabric_rst_n`` holds the ``clk`` side in
reset from the second ``clk`` edge after the fall to the fifth after the rise,
about 4 ns. The fabric logic is reset at the third and fourth ``fabric_clk``
edges after the fall, its running flag rises at the fifth, and the request
FIFO's read side leaves reset three ``clk`` edges later, 19 to 23 ns after the
fall.

Clock gates are ICG cells behind a wrapper, with the test enable from
``scan_en``. They gate each lane stage (on the valid bit at that stage), the SSB
detector (off while disabled), the shift table rows and register rows (on
write), and the weight registers. Every gate's enable is ORed with its domain's
synchronous reset, so that every gated register sees clock edges while reset
is held. The FIFO words below are the one exception.

Registers that copy a signal changing at most once a period are gated on a
change of that signal. In each lane, the shift copy loads only when the
sequencer's shift differs from it, and the start values, second shift copy and
masks decoded from it load only in the cycle after it changed, which is when
the shift copy and the second copy differ. The lane select registers load only
when the codebook's select differs from the one they hold. Each of these
registers thus holds the value that it would have loaded from a free clock,
edge for edge. For example, a period with shift 6 after one with shift 4 opens
the shift copy's gate for one cycle and the decode gate for the next, and both
stay closed for the rest of that period and for any later period at the same
shift.

Each word of the request and response FIFOs has its own gate, in the write
domain, opened by a write to that word. These gates have no reset term, because
a word is read only after it has been written. The words stay unknown until
then.

Scan is full, with 16 chains: 15 balanced chains on ``clk`` and 1 on
``fabric_clk``. No chain crosses domains or ends on a synchronizer's first
stage. The chains are stitched again once the clock tree is built, along the
leaf clock nets, so that consecutive flip-flops share a leaf buffer wherever
they can and their links need no hold buffers against leaf-to-leaf skew. ``test_mode`` bypasses the reset synchronizers and holds every SRAM
chip enable low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``fabric_clk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 1105.92 MHz
     - 245.76 MHz
     - 0, 0
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1, 1

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
   * - codebook banks
     - ``fakeram_256x128``
     - 4
   * - SSB history, two a polarization
     - ``fakeram7_64x28``
     - 4
   * - SSB averages
     - ``fakeram7_64x21``
     - 1
   * - command queue
     - ``fakeram7_64x28``
     - 1

Each macro sits behind a wrapper. The simulation models in ``sim/`` replace the
addressed word on a write and hold ``rd_out`` while ``ce_in`` is low, because
the kit's models OR a write into the old word and drive X while the macro is not
enabled. Static IR drop takes 2.5 mW for each codebook bank and 0.4 mW for
each other macro.

Memory timing at the corners
----------------------------

Every SRAM view in the kit is typical-only: 218 ps from clock to read data, and
50 ps of setup and of hold on every input. The macros are built from the same
devices as the standard cells, so we time them at SS and FF with the ratios
that the kit's own cells show between those corners and TT, and add the 10%
that sign-off asks of a typical-only view on top.

The ratios are measured on the cells, slews and loads of the layout itself.
``flow/operating_points.tcl`` reads the routed block at TT and writes the
input slew of every cell pin and the load of every cell output.
``flow/corner_ratios.py`` then looks up each arc of each placed cell in the
kit's TT, SS and FF Liberty of the cell's threshold voltage, at that cell's own
slew and load, and divides. Delay arcs give the delay ratio, and setup and hold
arcs of the flip-flops and clock gates give the check ratios. Arcs below 10 ps
at TT are left out, because there a ratio of two small numbers follows the
input slew rather than the drive (5 ps arcs read from 0.44 to 1.71). Set and
clear arcs of the reset flops are left out too, since the macros have none.

Measured on the release 1.0 layout (45,026 cells of 168 types, input slews
30.9 ps median and 104.6 ps at the 99th percentile, loads 1.61 fF median and
25.4 fF at the 99th percentile):

.. list-table::
   :header-rows: 1

   * - Ratio to TT
     - Arcs
     - Least
     - Median
     - Largest
   * - SS delay
     - 990,001
     - 1.162
     - 1.387
     - 1.581
   * - SS setup
     - 121,971
     - 1.000
     - 1.408
     - 1.993
   * - SS hold
     - 46
     - 0.941
     - 1.408
     - 1.548
   * - FF delay
     - 990,001
     - 0.578
     - 0.747
     - 0.909
   * - FF setup
     - 121,971
     - 0.478
     - 0.791
     - 1.155
   * - FF hold
     - 46
     - 0.600
     - 0.754
     - 1.016

Each macro arc is moved the pessimistic way for the check that it serves. The
late clock-to-output delay takes the largest delay ratio and the early one the
least, never on the wrong side of 1. Setup and hold requirements take the
largest check ratio, and never fall below the typical value. The 10% then
multiplies the result (late and check derates by 1.10, early ones by 0.90), so
at every corner the derate is the ratio and the 10% together, which is more
pessimistic than the 10% alone. The figures are rounded outward to steps of
0.05, so that the small moves of the extremes from one layout to the next stay
inside the table. The table is only ever widened: the first layout with these
derates read a largest SS setup ratio of 2.013, which asked for 2.21, so that
entry went from 2.20 to 2.25. The first layout with the clock-gated lane
decode registers read a least FF delay ratio of 0.534 (0.709 at the 1st
percentile), which asked for 0.481, so the FF early entry went from 0.50 to
0.45. Release 3.0's first full-layer layout of ``larches_bfe`` (r23) read a
largest SS setup ratio of 2.204, which asked for 2.42, so the SS setup entry
went to 2.45. The rebuild then read an SS hold ratio of 1.641 and a setup
ratio of 2.256: the largest check ratio comes from a few flop arcs at extreme
slews and moved by up to 12% between two layouts of one netlist, where the
largest delay ratio moved by 2%. Both levels' tables were therefore written
from four layouts of release 3.0 (two of each level) with a 5% spread on the
setup and hold figures (``flow/corner_ratios.py --check-spread 0.05``), run
r23.

.. list-table::
   :header-rows: 1

   * - Corner
     - Late delay
     - Early delay
     - Setup
     - Hold
   * - SS
     - 1.80 (393 ps)
     - 0.90 (196 ps)
     - 2.65 (133 ps)
     - 1.90 (95 ps)
   * - FF
     - 1.10 (240 ps)
     - 0.45 (98 ps)
     - 1.35 (68 ps)
     - 1.20 (60 ps)
   * - TT
     - 1.10 (240 ps)
     - 0.90 (196 ps)
     - 1.20 (60 ps)
     - 1.20 (60 ps)

The table is ``constraints/larches_bfe_sram_derates.sdc``, written by
``make derates``, which widens it where a new layout asks for more. The
constraints pick the row from the corner that sign-off names, or from
``TIMING_CORNER`` in the project's single-corner sessions (the own checks, the
path report and the hand-off views). The layout flow loads SS and FF in one
session, which can hold only one derate for each arc. It therefore reads
corner views of the macros instead, written by ``flow/sram_views.py`` from the
typical views with each corner's row in their tables: the SS view carries the
late delay, setup and hold of the SS row, and the FF view the early delay,
setup and hold of the FF row. The constraints derate only the typical views, so
the corner views are left as they are. Release 1.1 took the bounding row in the
flow instead, which asked 87.5 ps of hold at the SRAM inputs at FF where
sign-off asks 57.5 ps. ``make check-derates`` measures the ratios again on the
final layout and fails if the committed table is less pessimistic than they
ask.

These derates are still estimates of the real macros, whose own SS and FF views
the kit does not have. Power and IR drop take the typical view as it stands.

Size
====

The first synthesis (record r01 in ``runs/``) gave 36,338 cells at
``LANES = 8``, against the 48,000 first planned. The plan's figures by unit,
corrected:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - First synthesis, logic cells
   * - lane array, 8 lanes, with trunk and output chain
     - 29,000
     - 19,178
   * - sequencer, codebook, shift table
     - 3,000
     - 2,849
   * - SSB detector with mixers
     - 8,500
     - 7,961
   * - scheduler
     - 1,000
     - 456
   * - control port, FIFOs, registers
     - 2,500
     - 5,205
   * - ports, resets, synchronizers, glue
     - 4,000
     - 661
   * - total
     - 48,000
     - 36,310

Eight lanes come nearest the planned size, since each lane is about 2,400
logic cells. Scan, clock tree and repair add about 6,000 cells in the layout.
Sign-off's size check holds the synthesized netlist to 1.5 times the planned
48,000 cells, 72,000 logic cells.

Floorplan
=========

The die was derived from the netlist at RTL freeze (r05): 5,576 um2 of cells,
575 um2 more for the scan flip-flops and 6,118 um2 of macros needed a core of
22,720 um2 at 54% starting utilization. At 1.6:1 with a 2.16 um core margin,
and snapped to the rows (2.16 um) and the placement grid, that gave a core of
191.808 by 118.800 um and a die of 196.128 by 123.120 um (1.593:1), 53.8%
utilized at the start. The outline is frozen at RTL freeze and no longer
derived. ``flow/floorplan.mk`` gives it as fixed numbers, the floorplan
reports the starting utilization that the netlist gives in it, and the
floorplan check fails on any other die.

.. code-block:: text

    north pins: ctl_in_*, ctl_out_*, fabric_clk, fabric_rst_n, frame_strobe
   +---------------------------------------------------------------------+
   | SSB history and        | control, scheduler    | keep-out (soft)    |
   | average SRAMs          | queue SRAM            |                    |
   +-----+-----------+-----------------------------+-----------+---------+
   |donor| B0  |  B1 |  lane array                 | B2  |  B3 | access  |
   | pins| MY  |  MY |  eight lanes, trunk halves, | R0  |  R0 |  pins   |
   |     |pins |pins |  output chain               |pins |pins |         |
   |     | east| east|                             |west |west |         |
   +-----+-----------+-----------------------------+-----------+---------+
    clk at the south-west corner, rst_n, test_mode, scan_en, scan_in/out: south

The codebook banks stand upright on the south edge, two on each side of the
lane array, with their pins (all on the macro's left edge, on M4) facing the
array. Every macro has a 2.16 um halo. The north-east corner carries a soft
placement keep-out, so that clock-domain logic does not settle at the point
farthest from the clock entry. Signals use M1 to M7. The power grid has M1
rails, M5 and M6 straps, M7 straps, and an M8 and M9 mesh (1.6 um straps at a
10.8 um pitch) whose straps are the block's supply pins on M8 and M9. Each SRAM has its
own M5 straps.

Clock tree
==========

``clk`` enters at the south-west corner. Two large buffers carry it on M6 and
M7 to the centre of the lane array, where most flip-flops sit, and the tree
builder balances the leaves below that trunk with a skew bound of 40 ps. Its
leaves aim at a clock-pin slew of 60 ps at SS, which gives about 44 ps at TT
against sign-off's limit of 60 ps there. At the libraries' own aim of 37.5 ps
the tree had a fifth more buffers, and their power took ``larches_bfe``'s
standard cells over the bar (run r30). The
trunk's rule is double spacing at minimum width, because ASAP7's M6 and M7
allow no width between 0.032 um and 0.16 um, and the router draws a wider
non-default width as a tapered wire without its spacing. The SRAM clock pins
are left off the tree while it is built and are then each given a buffer off
the register tree, so that the macros are clocked with the registers rather
than ahead of them. Each SRAM's buffer is tried on every net from the input of
the register leaf nearest the macro up to the last tree buffer below the trunk
or clock gate, and it stays on the net that gives the macro the arrival nearest
that leaf's mean. A fixed climb of two levels served until release 2.0, but the
tree's depth differs from branch to branch, and on ``larches_bfe6`` it clocked
codebook bank 0 about 30 ps ahead of its registers (run r21). The targets are at most 350 ps of insertion delay and 80
ps of skew over every register and SRAM clock pin at SS, and port registers
within 5% or 30 ps of the mean arrival.

Spare cells
===========

The block carries spare cells, so that a later release can change a small
piece of logic (a gate in a status term, a select, an inverted enable, one
more register) by changing metal and vias only, with every base layer kept.
They are placed by ``flow/spare_cells.tcl`` before the first placement, are
never in a functional path, and are named ``spare_cNN_KIND``, so that a change
and the sign-off's frozen check can name each one.

A full cluster holds 16 cells in two adjacent rows, all in the LVT flavour,
which is the flavour of most of the logic a spare would join. A spare taken
into a path then times like the cells around it, and a change can't swap the
threshold, because the implant is a base layer. Over the lane array the
block also carries lane clusters of five cells in one row (a TIELO, an INVx1,
a NAND2x1, an AO22x1 and an SDFHx1), which are the kinds that a change to
every lane takes. Release 1.4's clamp flags are the example: two flops, a
NAND2, an AO22 and an inverter beside each lane's result and chain
registers.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Kind
     - Cell
     - Use in a change
   * - ``inv_x1``, ``inv_x4``
     - INVx1, INVx4
     - inverted enables and polarity fixes; the strong one drives a long net
   * - ``buf_x2``, ``buf_x4``
     - BUFx2, BUFx4f
     - delay on a hold path, or a repeater on a rerouted net
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - one more term in a condition
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - a term with a qualifier, in one stage
   * - ``xor2``, ``xnor2``
     - XOR2x1, XNOR2x1
     - parity and compare bits
   * - ``ao22``
     - AO22x1
     - a two-way select with an inverter (the kit has no MUX2)
   * - ``dff``
     - SDFHx1
     - one more register, scannable like the others
   * - ``icg``
     - ICGx1
     - a clock gate for a new register group
   * - ``tielo_a``, ``tielo_b``, ``tiehi``
     - TIELOx1, TIEHIx1
     - the cluster's constants

Every input of a full cluster is tied low through its two TIELO cells:
``tielo_a`` drives the lower row's inputs and ``tielo_b`` the upper row's, at
most 15 pins each. A change reuses these nets for a constant 0 and the
``tiehi`` cell for a constant 1, so it needs no tie cell of its own. A lane
cluster has ``tielo_a`` alone, on 11 pins, and no ``tiehi``. Outputs are
left unconnected. The full clusters are numbered first and the lane clusters
after them. A lane cluster holds one flop, like a full one, because the scan,
hold-buffer and power checks know a spare flop by its name
``spare_cNN_dff``, so the array gets its extra flops from more clusters.

The spare flop has its clock, scan enable and scan input tied as well, so it
is neither a sink of the clock tree nor on a scan chain. It then costs no
clock power and no skew, and the tree and the chains are the same as without
spares. A change that takes it joins its CLK to the nearest leaf clock net and
stitches it into the nearest chain, which is also metal only, so every
functional flop and every flop that a change adds is scanned. The spare clock
gate has its clock and enable tied for the same reason.

The full clusters stand on a checkerboard lattice with an 18 um pitch (a
point on every other crossing of an 18 um grid), whose farthest point lies 18
um (Manhattan) from the nearest lattice point. A point that falls on a macro,
a halo or a tap moves to the nearest free spot within 12 um. Where that
leaves rows farther than 20 um from every cluster (along the core's north and
south edges, between the lattice's outer points, and beside the SSB SRAMs),
the script adds a cluster at the free spot nearest to the farthest row point,
until none is left. The lane clusters stand on a checkerboard of their own
with an 8 um pitch over the lane array, which the script finds between the
halos of the inner codebook macros, from the core's south edge to the top of
the banks, and over the strips between the outer codebook macros and the
core's west and east edges, where the output chain's last registers stand
beside the sample-bus pins. A lane point whose spot lies within 4 um of a
cluster already placed is skipped. The strips were added in release 3.3. On
its first layout (run r30) a chain register of lane 5 of ``larches_bfe6``
stood in the east strip, the trial took the full cluster's AO22 beside it, and
a cell of the lane array was then 25.9 um from the next AO22.

The targets are that no functional cell lies more than 25 um from the
nearest spare of each logic kind and more than 40 um from the nearest spare
flop, and that the spares are 1 to 3% of the placed standard cells. A second
bar comes from design-review finding R22 and holds for the lane array. In a
trial, each lane in turn takes the spare flops nearest to its result register
(``result_q``) and to its chain register (``chain_q``), the NAND2 nearest the
first flop, and the AO22 and INVx1 nearest the second. After the trial has
taken its spares (40 at ``larches_bfe``, 30 at ``larches_bfe6``), every
functional cell of the lane array must still lie within 25 um of a spare of
each logic kind and within 40 um of a spare flop among those left. The trial
is a report and changes nothing in the layout. ``make report-spares``
measures all three on the final layout, and ``checks/README.rst`` gives the
rule in full.

The lane lattice is sized from the trial. Placement puts every lane's result
and chain registers in the middle of the array, at ``larches_bfe`` inside
about 33 by 45 um around (97, 62) um. A change to every lane then takes 16
flops and eight each of the three gates from some 1,500 um2, where the full
lattice has two or three clusters. On the final layout of run r22 with the
lane clusters removed, the trial leaves a cell of the lane array 77.2 um from
the nearest flop and 49.2 um from the nearest NAND2, much as release 1.4 left
71.0 and 53.9 um. We judged the pitch at placement, with ideal lane lattice
points over a placement of the current RTL that had only the full clusters.
The flops left after the trial then lay within 41.0 um at a 12 um pitch, 35.0
um at 10 um, 34.7 um at 9 um and 31.3 um at 8 um. We took 8 um, which keeps
about 9 um of the 40 um in hand for the registers' moves from one placement
to the next, and costs about 260 cells.

.. list-table:: Spare cells in run r22, final layouts
   :header-rows: 1

   * - Figure
     - ``larches_bfe``
     - ``larches_bfe6``
   * - spares, in full and lane clusters
     - 948, in 43 and 52
     - 806, in 36 and 46
   * - share of the placed standard cells
     - 2.25% of 42,161
     - 2.21% of 36,461
   * - reach over all spares, logic kind and flop
     - 20.6 um (INVx4), 19.8 um
     - 21.7 um (OAI21x1), 21.4 um
   * - reach from the lane array after the trial, logic kind and flop
     - 20.5 um (ICGx1), 30.9 um
     - 19.1 um (XOR2x1), 25.6 um
   * - the same for the kinds the trial takes, AO22, NAND2 and INVx1
     - 16.1, 16.0 and 15.9 um
     - 17.9, 17.8 and 19.1 um
   * - farthest spare the trial takes from its register or flop
     - 23.6 um
     - 22.6 um
   * - unused spares' power on the workload at TT, and leakage at SS
     - 1.08 uW, 9.25 uW (2.87% of the standard cells' leakage)
     - not measured

Against the same flow with the full clusters alone, the lane clusters at
``larches_bfe`` raise the unused spares' power on the workload from 0.86 to
1.08 uW and their leakage at SS from 7.38 to 9.25 uW. The standard cells drew
12.697 mW on the workload in run r22 against 12.787 mW without the lane
clusters, a difference that lies within what one placement gives against
another.

Spares are fixed when they are created and marked dont_touch, so placement
works around them and no repair resizes, moves or removes one. The scan
stitch, the scan enable tree and the floorplan check name them apart.

A metal-only change may touch the metals M1 to M9 and the vias V1 to V9. A
signal change in practice adds V1 vias on the spares' M1 pins and wires on M2
to M7, because M8 and M9 carry the supply mesh. V0 and every layer below it
are base layers and must not change: wells, fins, gates and gate cuts, active
areas, the select and threshold implants, and the local interconnect (LIG,
LISD). So every cell, tap and filler stays where it is, with its master.
``doc/integration.rst`` gives the procedure and how the sign-off judges it.

Verification
============

The fixed-point model in ``model/`` is the reference. It generates the cases
in ``tests/cases``, each a stimulus with the tx words, responses and status
words that the model gives, and its own tests hold it to the worked examples
of this specification. The testbench runs the cases against the RTL and adds
directed runs that check the rules above cycle by cycle with a reference of
its own (``tb/runs.txt`` lists the runs). The sign-off command runs the same
bench on the RTL, on the synthesized netlist and on the routed netlist, from
several start states, measures line and branch coverage, and draws mutants
of the RTL that the bench must catch.

One drawn mutant cannot be caught by any test. It is the lost reset of the
scheduler's ``ssb_open`` register, which then takes its next value from the
apply logic at every edge, reset edges included. ``ssb_open`` is a one-cycle
pulse that only the SSB detector reads. In the design a reset edge clears it.
In the mutant, the first edge of a compute reset that meets the apply of a
command with its SSB bit set raises it for one cycle, and the next edge clears
it, because that first edge has already put the scheduler back to idle. The
detector ignores this pulse, because the same edge has cleared its
``running`` flag, and a window is requested only by ``ssb_open`` together
with ``running``. The pulse also loads the detector's pending index with
``ssb_index``, which the same edge has cleared to 0, but every pulse that
requests a window loads the index again in its own edge, so no window opens
from that value. So no pin differs in any cycle. The ``resets`` run drives
compute resets at four phases around the pulse, and every bench run passes
with the mutant in place.

Two further draws of the mutation check (``--seed 1`` and ``--seed 2``) were
run after release 1.0. They left eight mutants alive on the bench of that
release. Four are caught by tests added since (a shift-table row that loads
during a reset, a frame start taken at every symbol start, an SSB enable edge
lost after a reset, and ``COMMAND_LATE`` lost in the cycle of the status
read). The same two draws on release 1.1 left only the other four, and those
cannot reach a pin:

* The SSB front end's second integrator restarted from a nonzero value. A
  constant there only adds a ramp to the third integrator, and the combs'
  second and third differences remove it exactly, because every sum wraps at
  22 bits. Only the first three decimated samples after a restart differ, and
  the correlator gives no power until 131 samples are written, reading
  samples 3 to 130 in its first valid pass.
* The clock gate of trunk half 0 held open. The trunk register then loads in
  every cycle, but the lane input registers that read it load only on
  ``lane_enable``, which is the trunk's own enable one cycle later, so every
  sample that a lane takes was loaded by the trunk with its gate open in both
  designs.
* The cancel of an off-phase strobe ignored for the token entering
  ``mul_b``. That token is slot 0 to 5 of the cut period, so the mutant makes
  one extra accumulator load. The result register loads only on slot 7, and
  the next period starts its sum from the bias at its slot 0, so the extra sum
  is overwritten before it is read.
* The bank-select registers' clock gate closed during a compute reset. The
  selects then keep their old values through the reset, but a bank read starts
  only at a period end while locked and forwarding, and the selects load at
  every period end, so every read uses selects loaded in its own start cycle.

Release 1.1 gave the scheduler a second compare, which judges a head as its
word returns from the queue macro, and the bench was locked for that release.
The bench reaches the new compare only in sweeps at frame lengths of 7, 8 and
40 symbols with current symbols up to 7, so 18 of the 22 variants that force
one bit's below term to 0 pass every bench run, and one of them survived the
sign-off's own draw. ``make check-scheduler`` covers that gap outside the
bench. It drives the scheduler alone through 25 cases, each a late head swept
while the command behind it returns, with the first difference of the
compared symbols at one bit of the frame length or of the current symbol, and
every variant fails its own case. The same draw left a second survivor that no
test can catch: ``~sweep_q`` forced to 1 in the apply condition. The decision
register that the condition reads was written in the examination just before,
from a term that already holds ``~sweep_q``, and ``sweep_q`` changes only
when the scheduler leaves the idle phase or takes a boundary, neither of which
can fall between that examination and the apply.

Release 1.2 gated the lanes' shift decode and select registers on a change of
their input. The two further draws on its build caught 28 of 30 mutants each.
Beside the four unreachable mutants above, two in each draw, they left two new ones,
both of which hold a lane's select gate open: its ``scan_enable`` pin forced
to 1, and ``select_change`` forced to 1. An open gate makes the select
registers load at every edge, and each register then loads the value that it
holds whenever the codebook's select has not changed, so the outputs are the
same in every cycle. This is so for every gate that opens on a change of its
register's input, by the way such a gate is built. The locked bench also
never reaches the reset term of the decode gate: a period at shift 0 would
have to be forwarded before the first shift change after power-up.

Release 1.4 added ``SATURATION`` and a bench run for it. Release 2.0 times
that run's status reads from the pins alone, by Request timing above. The last
word of each timed read is taken by a rising ``fabric_clk`` edge in the low
half of a ``clk`` cycle, clear of both ``clk`` edges, so the read is
captured in cycle ``N + 5``, where cycle ``N`` begins with the first rising
``clk`` edge after it (Request timing). The bench's two clocks drift slowly against each other, so it predicts
the ``clk`` cycle and position of each coming ``fabric_clk`` edge from the
last two, and sends a read only where the edge it needs is usable. With the
capture cycle given, the run checks:

* a read captured in the cycle of an expected strobe returns the old frame
  parity, and one captured in the next cycle the new one
* after a strobe that restarts the frame, a read captured one cycle later
  returns the old parity and one two cycles later the new parity
* a read captured in the tx slot of a clamped sample in lane 0 or the last
  lane returns ``SATURATION`` as 1 and clears it, and one captured a cycle
  before the tx slot of a clamped sample in lane 1 or the lane before last
  returns 0 and leaves it set
* two reads sent back to back, the second taken by the next ``fabric_clk``
  edge: the second, which waits in the request FIFO, is captured five cycles
  after the first, in the tx slot of a clamped sample in lane 2 (1, and the
  first read 0) or one cycle before it (0, and the bit left set)

Until release 2.0 the run measured the capture cycle against the parity's own
change and then used that measurement for the other reads. A design whose
parity and ``SATURATION`` were both late by the same number of cycles passed
it, because the measurement moved with them. ``make check-bench-faults``
plants exactly that fault in a copy of the RTL, both bits registered once
more in the status word, and the run now fails at the first parity read
(checks/README.rst gives the target). The release 1.4 bench passes the same
copy.

The run also forwards its first periods at shift 0, before any other shift
has reached the lanes, so a decode gate without its reset term gives wrong
outputs there in a simulation that starts from zeros, as the mutation check's
does. A four-state simulation loads the decode registers from the unknown
shift copies in any case. Two further draws of the mutation check on the
release 1.4 bench (``--seed 1`` and ``--seed 2``) left survivors only of the
kinds described above, and none in the clamp flags, the clamp chain or the
status bit.

Release 2.0's draw of the mutation check on ``larches_bfe6`` (run r18) left
five survivors, all in logic that ``larches_bfe`` shares. The eight-lane draw
takes other expressions and drew none of them. Tests added since catch three:

* the flag clear lost inside the four-cycle update of an SSB average
  (``cleared`` stuck at 0). The ``ssb`` run times an ``SSB_CLEAR`` by Request
  timing so that it clears in a closing window's update cycle, where the index
  must end unloaded, and in the cycle before, where the update loads it.
* the request FIFO's output register loading only while the decoder is ready
  (its preload stuck off). The ``saturation`` run's queued read is then
  captured one cycle late.
* the scheduler's flag that marks the head as checked cleared in every cycle
  (``symbol_start_q`` inverted), so the head is swept again and again. The
  ``boundary`` run lowers ``FRAME_SYMS`` below the symbol of a waiting head in
  mid-symbol, where the head must stay queued without ``COMMAND_LATE`` until
  the boundary drops it.

Two are left, and we found no test that can catch them. The mutation check
proves neither, because its proofs work on the mutated module alone:

* The lost reset of the scheduler's configuration register. After a compute
  reset the state keeps the old configuration with forward enable 0, so no
  period is forwarded and no bank is read. A command is the only way to set
  forward enable, and it writes the configuration in the same edge, so the
  old value never reaches a forwarded period. Its other readers, the shift
  table read and the codebook's bank selects, are taken again at the start of
  every period, and the lanes' shift copies and selects hold what a free clock
  would load, so the first forwarded period finds its own shift and bank in
  time. In the scheduler alone the register is an output, and the proof stops
  undecided at its frame limit.
* The clock gate of the lanes' ``mul_b`` stage held open
  (``next_slot_valid[3]`` stuck at 1). ``mul_b`` then loads in every cycle,
  but the accumulator loads only for valid slots, at the edge after ``mul_b``
  took the same slot, so it adds the same words as with the gate. This is the
  case of trunk half 0 above. The proof on the sequencer fails at once,
  because its ``mul_b_enable`` output differs.

With these tests the six-lane draw catches 29 of 30 mutants over all modules
and 19 of 20 in control. The eight-lane draw catches 29 of 30 and 18 of 20,
before and after them. Its survivors are the two scheduler mutants of release
1.1 (a below term of the returning compare forced to 0, and ``~sweep_q``
forced to 1) and the lost reset of ``ssb_open``.

No pin can show the lost reset of ``ssb_open``, for the reason given at the
start of this section, but the mutation check no longer proves it. The check
reports it as ``survivor 5 (all)`` and lists it as survived. Both of its
proofs stop at their limits of CPU time without an answer. The first, an
induction to a depth of two frames after bounded checks of eight, is stopped
at 20 s before it prints a result. The second, a reachability proof, has
reached frame 8 to 10 within its first 3 to 5 s and is stopped at 17 s. The
records of releases 1.0 to 1.4 count this mutant as proved, but neither the
RTL nor the draw explains the change. The scheduler and the SSB detector are
as in release 1.4, and release 1.4's own commit, run again with the same
version of the sign-off command, draws the same mutants and leaves the same
three survivors with the same outcome. The proofs also end the same way on a
single core and on an otherwise idle machine. So the mutant stays listed as a
survivor with this outcome and no test, because a test cannot catch it.

In release 3.4 (r33) the eight-lane draw catches 29 of 30 mutants over all
modules and 18 of 20 in control. The lost reset of ``ssb_open``, proved
equivalent in release 3.3 (r32), survives again: its proof reaches its limit
of eight time frames with no difference and no answer. The check sets aside
one mutant at a macro pin (a codebook bank address bit inverted), as in
releases 3.2 and 3.3, and the two scheduler mutants of release 1.1 survive,
for the reasons above. The six-lane draw catches 29 of 30 and 19 of 20, and
its survivors are the two described for release 2.0. The short fabric reset
sweep of the ``resets`` run fails on release 3.3's RTL at both lane counts,
and ``make check-bench-faults`` plants release 3.3's read-side reset and
requires ``test=link_reset`` to name the late response.

The bench never checked the ``clk`` side of the test-mode reset bypass, at
either lane count. Its test-mode trials looked at ``ctl_in_ready``, which
follows the ``fabric_clk`` synchronizers, and a ``clk`` side that kept its
synchronizer only delayed the decoder. With ``test_mode`` tied low at the
``clk`` synchronizer of ``rst_n`` in a copy of the RTL, all twelve runs passed
at both lane counts. The ``resets`` run now releases ``rst_n`` in test mode
and drives a strobe in the next cycle, which the timebase must take, and it
fails on that copy at both lane counts (at six lanes the link first stops
answering). ``make check-bench-faults`` plants this fault and the three above,
beside the status fault.

Derivative larches_bfe6
=======================

``larches_bfe6`` is a six-beam version of the engine for a lower-cost repeater
whose front ends carry six streams per side. It is the same RTL at
``LANES = 6``. The top, ``rtl/larches_bfe6.sv``, holds one instance
(``u_bfe``) of ``larches_bfe`` with ``LANES = 6`` and has the same ports. Its
codebook memories are cut to the 96-bit word that six lanes read, and it has
its own, smaller outline. In release 2.0 ``larches_bfe`` stayed as release
1.4 and was built beside it, and from release 3.0 both are built from the
current RTL (Release 3.0). ``make TOP=larches_bfe6`` builds the derivative in
``build/larches_bfe6/``, and it is signed off with
``signoff/larches_bfe6.toml``.

The chapters above hold for the derivative with ``LANES = 6``, except for the
codebook memories, the size, the outline and the floorplan, which this chapter
gives. The status word, timebase, scheduler, SSB detector, control port,
resets and scan are those of ``larches_bfe``, ``SATURATION`` included.

Sample buses and latency
------------------------

Each rx bus carries six slots in every nine cycles, stream ``s`` at phase
``s`` for ``s < 6``, and is idle at phases 6 to 8. A beat at phase 6, 7 or 8 is
ignored and sets the pattern bit of its bus, by the rule of Pattern checks.
Lane ``k`` forms its output as the weighted sum of six inputs, which is the
formula of Beamforming datapath with ``L = 6``. Six 21-bit terms fit the same
24-bit accumulator. Their sum stays within 3 x 2^20 in magnitude, so at shifts
11 and 12 no output can reach the rails, and samples clamp (and set
``SATURATION``) only at shifts 0 to 10.

The latency is that of ``larches_bfe``. The model puts output stream ``s`` of
a period on the tx bus in cycle ``16 + s``, counted from the cycle in which
slot 0 of that period was on the rx pins. So the latency from a period's first
input slot to its first output slot is 16 cycles, the same for every period,
and the tx bus is idle at phases 4, 5 and 6. The last product is accumulated
at edge 11, and the accumulator holds the sum until the result stage at edge
14. The bench measures the latency in every run and prints it as
``FIGURE latency_cycles``, and the derivative's first bench run records the
figure.

Codebook
--------

The codebook holds 128 configurations of six slot words of 96 bits, with lane
``k`` in bits ``16k+15:16k`` and I in the upper byte, as on ``larches_bfe``.
Bank and row are taken as on ``larches_bfe``, bank ``c[6:5]`` and row
``{c[4:0], j}``. Only
rows with ``j`` from 0 to 5 are read, so the rows with ``j = 6`` and ``j = 7``
(64 in each bank) are never read. Reads take the address cycles of phases 1
to 6, and writes keep the phase-0 address cycle.

Each bank is one ``fakeram_256x64``, which holds lanes 0 to 3, and one
``fakeram7_256x32``, which holds lanes 4 and 5. The bank wrapper
``bfe_sram_256x96`` gives the two macros one address, one chip enable and one
clock, so they are always read and written together, and ``test_mode`` holds
the chip enable low. Both macros are 42 um tall, half a ``fakeram_256x128``,
and the kit's typical views give them the read timing of ``fakeram_256x128``
(218 ps from clock to read data, 50 ps of setup and hold). The memory derates
of Memory timing at the corners apply by the same rule, from the derivative's
own table (``constraints/larches_bfe6_sram_derates.sdc``). Measured on its
first layout, its SRAMs' read delay at SS moves by 1.7516 and their hold by
1.7846 against typical, above the eight-lane table's 1.75, so its table gives
1.80 for both (review finding R20). On its layout of release 3.3, whose
clock tree aims at 60 ps of slew, the flops' hold moves by up to 1.142 at FF,
which asks for 1.26, so its FF hold entry went from 1.20 to 1.35 with the 5%
spread (run r31). The split bank select applies as it stands.
The simulation models in ``sim/`` replace the addressed word on a write and
hold ``rd_out`` while ``ce_in`` is low, like those of the other macros.

The codebook write is the ``CODEBOOK_WRITE`` request of ``larches_bfe``, with
four data words and the word address ``8c + j``, so one host driver serves both
macros. The derivative stores the first three data words (lanes 0 to 5) and
drops the fourth (lanes 6 and 7). A write to a row with ``j = 6`` or ``j = 7``
is accepted and answered exactly as on ``larches_bfe``, and lands in a row
that no period reads. The low nibble of the ``ID`` register reads the lane
count, 6, which tells a driver that lanes 6 and 7 are dropped.

Memories and IR drop
--------------------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
   * - codebook banks, lanes 0 to 3
     - ``fakeram_256x64``
     - 4
   * - codebook banks, lanes 4 and 5
     - ``fakeram7_256x32``
     - 4
   * - SSB history, two a polarization
     - ``fakeram7_64x28``
     - 4
   * - SSB averages
     - ``fakeram7_64x21``
     - 1
   * - command queue
     - ``fakeram7_64x28``
     - 1

The requirements name four ``fakeram_256x128`` codebook SRAMs and ten macros
for Larches-BFE, and ``larches_bfe`` keeps them. The derivative is a separate
product whose codebook is sized to its own word, so its fourteen macros differ
by design.

Static IR drop takes 2.5 mW for each codebook macro, counting both halves of a
bank, and 0.4 mW for each other macro. That is 22.4 mW of macro load against
12.4 mW on ``larches_bfe``, on a smaller die. A ``fakeram7_256x32`` draws its
2.5 mW from a quarter of the area of a ``fakeram_256x128``, so four times the
power density. Every macro must be crossed by at least two M5 straps of each
rail, and the floorplan check counts them. The macros' own M5 straps stand
1.35 um apart, which puts about six of each rail over an 8.36 um wide
``fakeram7_256x32``.

Both halves of a bank are read together, and the kit's typical views give
each of the two macros the energy per access of a ``fakeram_256x128``. On the
workload the codebook therefore draws about twice the power of
``larches_bfe``'s (24.87 against 12.45 mW in r18), while the standard cells
draw 8.74 mW against 12.79 mW. The block's power on the workload, 62.79 mW
with the macros' IR loads, is above the eight-lane block's 44.42 mW
(review finding R18).

Targets
-------

Every target of ``larches_bfe`` holds for ``larches_bfe6``:

* ``clk`` at 1105.92 MHz and ``fabric_clk`` at 245.76 MHz, with 27 ps of
  setup and 8 ps of hold uncertainty, timed with the memory derates, hold
  also at FF
* both modes, ``func`` and ``shift``, with full scan and the clock gates
* port budgets of 360 ps on the sample buses and ``frame_strobe``, 1.8 ns on
  the control link and 2 ns in ``shift``
* one period in nine cycles, and a constant latency of 16 cycles
* clock insertion delay at most 350 ps and skew at most 80 ps, port registers
  within 5% or 30 ps of the mean arrival
* SLVT at most 25% of the cells
* signals on M1 to M7, the supply mesh on M8 and M9
* static IR drop within 3% on each rail
* at most 16 loads on every broadcast register after routing
* lane stage slack spread within 150 ps
* spare cells at 1 to 3% of the placed cells, within 25 um of every functional
  cell for each logic kind and within 40 um for the flop

Size
----

The first synthesis of the derivative (run r16) by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Registers
     - Macros
   * - SSB detector
     - 7,980
     - 1,655
     - 5
   * - clock gates, synchronizers, resets
     - 46
     - 18
     - 0
   * - control port, FIFOs, registers
     - 3,029
     - 1,482
     - 0
   * - lanes
     - 17,563
     - 2,808
     - 0
   * - ports, trunk, output chain
     - 166
     - 111
     - 0
   * - scheduler
     - 517
     - 98
     - 1
   * - sequencer, codebook, shift table
     - 2,876
     - 779
     - 8
   * - top level
     - 415
     - 0
     - 0
   * - total
     - 32,592
     - 6,951
     - 14

25 buffers and 8 ties come on top, and SLVT cells are 2.4% of the standard
cells.

The plan was about 31,500 logic cells: the eight-lane count of the first
synthesis of ``larches_bfe`` (36,310, r01) less two lanes of about 2,400 cells
and their share of trunk and output chain. The first synthesis came out 3.5% over
the plan (r16), because the plan started from an old eight-lane count. At eight
lanes, the RTL of release 2.0 synthesized to release 1.4's netlist byte for
byte (38,448 cells with buffers and ties in r14), which holds 38,413 logic cells,
23,203 of them in the lanes. Against that, the six lanes are 5,640 cells
smaller (2,820 a lane), and the rest of the block is 181 cells smaller.
Sign-off's size check holds the synthesized netlist to 1.5 times the planned
31,500 cells, 47,250 logic cells.

Outline
-------

The outline is derived from r16's netlist by ``flow/outline.py``, with the
rule of ``larches_bfe``, and written to ``flow/larches_bfe6_outline.mk``. The
netlist has 4,675.4 um2 of cells, 506.0 um2 more once its 6,941 flip-flops
become scan flip-flops, and 4,714.1 um2 of macros, so 9,895.5 um2 are placed.
At 54% starting utilization that asks for a core of 18,324.9 um2, which at
1.6:1 would be about 171 by 107 um. The height is snapped down to whole rows
(49 of 2.16 um, 105.840 um), and the width up to a multiple of 0.864 um, two
steps of the macro grid, so that the core's centre line falls on the grid and
mirrored macros stand alike. That gives a core of 173.664 by 105.840 um and,
with the 2.16 um margin, a die of 177.984 by 110.160 um (19,606.7 um2,
1.616:1), 53.8% utilized at the start.

The outline is frozen at the derivative's first full pass. From then on the
floorplan check and a die-area goal in the derivative's locked limits
(``signoff/larches_bfe6.limits.toml``) hold it.

Floorplan
---------

The floorplan follows the data flow as on ``larches_bfe``. Donor pins are on
the west edge, access pins on the east, the control link and
``frame_strobe`` on the north, and the clock enters at the south-west
corner. The SSB detector and its memories take the north-west, the control
path and the queue the north centre, and the lane array the middle, with the
output chain's tap at mid-height. The codebook stands beside the array with
its pins facing it, and the same floorplan, pin, power-grid and clock scripts
place both levels by query.

On each side of the array the two ``fakeram_256x64`` are stacked in the outer
column and the two ``fakeram7_256x32`` in the inner column, the lower bank of
each pair at the bottom. A side then takes 25.08 by 84 um, where
``larches_bfe`` takes 33.44 by 84 um. Stacking one bank's two halves in one
column would keep the 16.72 by 84 um box of a ``fakeram_256x128`` and save
nothing.

The first floorplan places the macros as follows (lower-left to upper-right,
um). Every macro has a 2.16 um halo.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - x
     - y
   * - bank 0 and bank 1, ``fakeram_256x64``
     - MY
     - 19.872 to 36.592
     - 2.160 to 44.160 and 45.360 to 87.360
   * - bank 0 and bank 1, ``fakeram7_256x32``
     - MY
     - 42.768 to 51.128
     - 2.160 to 44.160 and 45.360 to 87.360
   * - bank 2 and bank 3, ``fakeram7_256x32``
     - R0
     - 126.576 to 134.936
     - 2.160 to 44.160 and 45.360 to 87.360
   * - bank 2 and bank 3, ``fakeram_256x64``
     - R0
     - 141.264 to 157.984
     - 2.160 to 44.160 and 45.360 to 87.360
   * - SSB history 0 and 2
     - MY
     - 2.160 to 16.790
     - 101.520 to 107.520 and 90.720 to 96.720
   * - SSB history 1 and 3
     - MY
     - 21.168 to 35.798
     - 101.520 to 107.520 and 90.720 to 96.720
   * - SSB averages
     - MY
     - 40.176 to 45.686
     - 95.040 to 106.240
   * - command queue
     - MY
     - 81.648 to 96.278
     - 95.040 to 101.040

.. code-block:: text

    north pins: ctl_in_*, ctl_out_*, fabric_clk, fabric_rst_n, frame_strobe
   +-----------------------------------------------------------------------+
   | SSB history and       | control, scheduler    | keep-out (soft)       |
   | average SRAMs         | queue SRAM            |                       |
   +-----+-------+----+-----------------------------+----+-------+---------+
   |donor| B1    | B1 |  lane array                 | B3 | B3    | access  |
   | pins| low   |high|  six lanes, trunk halves,   |high| low   |  pins   |
   |     | MY    | MY |  output chain tap at        | R0 | R0    |         |
   |     +-------+----+  mid-height                 +----+-------+         |
   |     | B0    | B0 |                             | B2 | B2    |         |
   |     | low   |high|                             |high| low   |         |
   |     | MY    | MY |                             | R0 | R0    |         |
   +-----+-------+----+-----------------------------+----+-------+---------+
    clk at the south-west corner, rst_n, test_mode, scan_en, scan_in/out: south

The columns reach y = 87.36 um and the core ends at 108.0 um, so the north
band over them is only about 20 um high, against about 35 um on
``larches_bfe``. The SSB detector, the control path and the queue do not
shrink with the lanes, so the band has less room for the same logic. What
does not fit in the north band at about 70% takes the north end of the lane
region. The first floorplan's record (r17) reports the fill of each region
(north band, lane region and the strips beside the codebook columns) and the
placed density map.

Release 3.0
===========

Release 3.0 builds ``larches_bfe`` again on every layer from the current RTL,
``SATURATION`` included, through the whole flow from synthesis. Release 1.4
was a metal-only change on release 1.3's base layers, so its flip-flops for
``SATURATION`` came from spare cells wherever a spare stood. In release 3.0 the
same logic is synthesized and placed like any other, and every mask is made
anew. ``larches_bfe6`` is built by the same scripts in the same release.

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 3.0
   * - layers
     - every layer is new, base layers included, and the cells are placed
       from the current netlist rather than kept at release 1.3's places
   * - ``ID``
     - bits 15:8 carry the hardware revision, 2 (:doc:`interface`,
       Identification)
   * - spare plan
     - a per-lane trial selection, which takes in each lane what release
       1.4's change took there (review finding R22)
   * - layout digests
     - the digests of both final layouts are committed in ``digests/`` at the
       release, and every later build is held to them
   * - lane count
     - ``LANES`` must be 6 or 8, and elaboration stops at any other count,
       because the codebook has banks for those two widths alone

The revision is the parameter ``REVISION`` of the top (``rtl/larches_bfe.sv``
and ``rtl/larches_bfe6.sv``), 2 in this release. ``rtl/bfe_revision.sv`` gives
each of its eight bits one ``TIEHIx1`` and one ``TIELOx1``, and the bit's net
leaves the one that the parameter names. The other cell, its twin, is placed
beside the cell in use before legalization (``flow/revision_ties.tcl``),
because it has no net and global placement would leave it wherever it
started. Synthesis keeps both cells, and the flow's tie repair leaves them
as they are. A later release raises the revision in metal alone by moving a
bit's net from the tie cell in use to its twin. From 2 to 3 that is one net,
on bit 0.

``make signoff`` makes a metal-only trial of that bump on each macro,
starting from its final layout. The trial is judged by the layer report, which
must find no change on V0 or below, by its planted faults, and by a sign-off
configuration of its own with ``[frozen]`` against the final DEF
(``signoff/larches_bfe_trial.toml``, ``signoff/larches_bfe6_trial.toml``). So
every release shows that its revision can still be raised in metal alone
(review finding R21).

The digest of a final layout holds each component (cell, spare, filler, tap
and macro) by its master, status, place and orientation, the die area and
rows by record, and the other sections of the DEF, the wiring among them, by
sum. Once the digests are
committed, CI builds both layouts on every landing and checks them, so a
change to a shared script or constraint that moves a cell or a wire of a
released layout fails at once.

What stays
----------

The function at the pins is release 1.4's, apart from ``ID``. Every
register, status bit, packet and timing rule of :doc:`interface` holds as in
release 1.4, with ``SATURATION`` as in Clamped samples. The eight-lane RTL
with ``REVISION`` at 1 is proved equivalent to release 1.4's RTL, of which
``release_1_4/rtl`` keeps the files that changed since. Of the locked
expected responses, only the two that read ``ID`` (the ``pre`` and ``post``
responses of the ``control`` case) change, each in that one word, from
0x4C42_0108 to 0x4C42_0208 (review finding R23).

The outline is release 1.4's, 196.128 by 123.120 um, with its pins and its
macro places. The abstract's pins and size are held to release 1.3's, which
release 1.4 kept, so a top built around release 1.4 takes release 3.0 in the
same place. Every target of release 1.4 holds, the die-area goal of at most
24,150 um2 among them. The standard cells of ``larches_bfe`` must draw no
more on the workload than release 1.4's 12.791 mW, and the power report
counts the ``SATURATION`` logic (the clamp flags, bit 13 and the cells that
feed only them) as a group of its own.

Both macros
-----------

Both macros are built from the one RTL by the same floorplan, pin,
power-grid, clock, scan, spare-cell and ECO scripts, which find each level's
macros by query. ``make signoff`` takes each level from its RTL to its final
layout and judges it by the same steps. ``larches_bfe6`` has settings of its
own only for its outline, its macros and its clock trunk
(``flow/larches_bfe6.mk``), and a memory derate table of its own (Derivative
larches_bfe6). ``larches_bfe6`` reads revision 2 as well, from the
same tie cells. :doc:`build` gives the targets and what each step runs.

Release 3.1
===========

Release 3.1 keeps release 3.0's RTL, function, ``ID`` and bench, and lays
both macros out again with one change to the flow's timing. The router's
timer takes the inputs of a gate that carry one signal as switching together,
where sign-off's timer takes each alone (review finding R29). About one cell
in eight has two pins on one net, because synthesis fills a larger cell's
spare inputs that way. Every layout session and the hand-off sessions now
time such inputs one by one.

Two results follow. The hand-off models' early clock-to-output arc of
``ctl_out_valid`` agrees with the layout, where release 3.0's was 13.6 ps
(``larches_bfe``) and 15.0 ps (``larches_bfe6``) below it at SS, because the
port's path passes an OA331 with two pins on one net (run r26). And the
flow's hold repair no longer buffers early paths that sign-off finds met,
which took ``larches_bfe6`` from 1,462 hold buffers to 1,351 and
``larches_bfe`` from 775 to 716 (run r27).

Most of ``larches_bfe6``'s hold buffers stand at the inputs of its fourteen
memories, above all the codebook banks' fakeram_256x64 and the SSB memories.
Release 2.0 clocked the memories up to 30 ps ahead of the registers that
write them, and release 3.0 clocks them with their leaves (Clock tree), which
gives those inputs less hold slack. That share stays, as does the memory
derate table, which sign-off applies.

Every cell and wire may move against release 3.0, so release 3.1 commits new
layout digests, and CI holds both layouts to them. The outline, pins and
macro places of ``larches_bfe`` stay release 1.4's, and the die of
``larches_bfe6`` stays as frozen.

Release 3.2
===========

Release 3.2 mends two rules of the timebase and the scheduler at the pins of
both macros and lays both out again from the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule
     - Release 3.1
     - Release 3.2
   * - a command due at symbol 0 behind late commands, at a strobe that
       restarts the frame
     - the late head was dropped alone, and the sweep of symbol 0 then
       dropped the due command as late too
     - the late commands are dropped and the due command is applied
       (Scheduler)
   * - long symbols after a ``HALF_SUBFRAME_SYMS`` write inside a frame
     - long every ``HALF_SUBFRAME_SYMS`` symbols counted from the last long
       one, so off the multiples until the next frame
     - long exactly at the multiples of the new value, from the next
       boundary not yet evaluated (Timebase)

Everything else at the pins stays as in release 3.1. ``ID`` keeps revision 2,
because the locked expected responses read it, so ``ID`` does not tell
release 3.2 from 3.1. Every cell and wire may move against release 3.1, so
release 3.2 commits new layout digests. The outline, pins and macro places of
``larches_bfe`` stay release 1.4's, and the die of ``larches_bfe6`` stays as
frozen.

Release 3.3
===========

Release 3.3 mends the scheduler's examination at the first strobe after
reset and lays both macros out again from the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule
     - Release 3.2
     - Release 3.3
   * - a command due at symbol 0 behind late commands, at the first strobe
       after reset
     - the late head was dropped alone, and the sweep of symbol 0 then
       dropped the due command as late too
     - the late commands are dropped and the due command is applied, as at
       any strobe that restarts the frame (Scheduler)

Everything else at the pins stays as in release 3.2. The eight-lane RTL with
``REVISION`` at 1 is still proved equivalent to release 1.4's RTL, with the
scheduler and the timebase taken from release 3.3 on both sides, so the proof
covers every other module. ``ID`` keeps revision 2, because the locked
expected responses read it. Every cell and wire may move against release 3.2,
so release 3.3 commits new layout digests. The outline, pins and macro places
of ``larches_bfe`` stay release 1.4's, and the die of ``larches_bfe6`` stays
as frozen.

Release 3.4
===========

Release 3.4 mends the request FIFO's read-side reset after a short reset pulse
and lays both macros out again from the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule
     - Release 3.3
     - Release 3.4
   * - a request taken up to the edge at which a fabric reset reaches the
       logic, when the pulse comes within about 20 ``clk`` cycles after an
       earlier reset of either domain
     - the read side took the end of the earlier reset for the end of this
       one, so the request was answered after the reset and the count of
       outstanding requests was left one short
     - the read side waits for the fabric side's running flags, which the
       pin clears at once, so the request is flushed and never answered
       (Clocks, resets and test)

Everything else at the pins stays as in release 3.3. The eight-lane RTL with
``REVISION`` at 1 is still proved equivalent to release 1.4's RTL, with the
scheduler, the timebase, the reset synchronizers and the request FIFO's
read-side reset taken from release 3.4 on both sides, so the proof covers
every other module. ``ID`` keeps revision 2, because the locked expected
responses read it. Every cell and wire may move against release 3.3, so
release 3.4 commits new layout digests. The outline, pins and macro places of
``larches_bfe`` stay release 1.4's, and the die of ``larches_bfe6`` stays as
frozen.
