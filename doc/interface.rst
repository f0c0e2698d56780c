==========================
Larches-BFE interface
==========================

This page gives what is seen at the ports and registers of ``larches_bfe``,
with the outcome wherever two requests can meet on one address or resource.
The function behind it is in :doc:`spec`.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south, west corner
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - compute reset, active low
   * - ``donor_rx_data``, ``donor_rx_valid``
     - in
     - 24, 1
     - clk
     - west
     - downlink samples from the donor front end
   * - ``donor_tx_data``, ``donor_tx_valid``
     - out
     - 24, 1
     - clk
     - west
     - uplink samples to the donor front end
   * - ``access_rx_data``, ``access_rx_valid``
     - in
     - 24, 1
     - clk
     - east
     - uplink samples from the access front end
   * - ``access_tx_data``, ``access_tx_valid``
     - out
     - 24, 1
     - clk
     - east
     - downlink samples to the access front end
   * - ``frame_strobe``
     - in
     - 1
     - clk
     - north
     - frame start
   * - ``fabric_clk``
     - in
     - 1
     -
     - north
     - control link clock
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - north
     - control link reset, active low
   * - ``ctl_in_data``, ``ctl_in_valid``, ``ctl_in_last``
     - in
     - 32, 1, 1
     - fabric_clk
     - north
     - request packets
   * - ``ctl_in_ready``
     - out
     - 1
     - fabric_clk
     - north
     -
   * - ``ctl_out_data``, ``ctl_out_valid``, ``ctl_out_last``
     - out
     - 32, 1, 1
     - fabric_clk
     - north
     - response packets
   * - ``ctl_out_ready``
     - in
     - 1
     - fabric_clk
     - north
     -
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - south
     - test controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk (bits 14:0), fabric_clk (bit 15)
     - south
     - scan chains

Sample bus timing
=================

Phase 0 is the cycle in which slot 0 of a period is on the rx pins.

.. list-table::
   :header-rows: 1

   * - Phase
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - rx stream (LANES = 8)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - idle
   * - tx stream (LANES = 8)
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - idle
     - 0
     - 1

Output stream ``s`` of a period leaves exactly 16 cycles after slot ``s`` of
that period was on the rx pins. The latency is the same for every period,
across direction switches, mutes and relocks.

Example: with the timebase locked, downlink, configuration 5 and shift 3, a
period whose slot 0 is on ``donor_rx`` in cycle 100 has its stream 0 on
``access_tx`` in cycle 116 and its stream 7 in cycle 123. ``donor_tx`` stays
idle.

Control packets
===============

Request header
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:24
     - length: number of data words after the header
   * - 23:16
     - tag, returned in the response
   * - 15:0
     - address

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Length
     - Address
     - Data
     - Response data
   * - 0x1
     - ``REG_WRITE``
     - 1
     - register address
     - value
     - none
   * - 0x2
     - ``REG_READ``
     - 0
     - register address
     -
     - value
   * - 0x3
     - ``CODEBOOK_WRITE``
     - 4
     - word address ``8c + j``, 0 to 1023
     - bits 31:0 first, 127:96 last
     - none
   * - 0x4
     - ``SHIFT_WRITE``
     - 1
     - configuration, 0 to 127
     - shift in bits 3:0, 0 to 12
     - none
   * - 0x5
     - ``COMMAND_PUSH``
     - 1
     - 0
     - command in bits 27:0
     - none
   * - 0x6
     - ``SSB_READ``
     - 0
     - SSB index, 0 to 63
     -
     - bit 31 loaded, bits 20:0 average
   * - 0x7
     - ``STATUS_READ``
     - 0
     - 0
     -
     - status word

Data bits outside the listed field are ignored (bits 31:4 of ``SHIFT_WRITE``,
31:28 of ``COMMAND_PUSH``).

Response header
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - the request's opcode (0 for a response made after a compute reset)
   * - 27:24
     - number of data words that follow (1 for a successful read, else 0)
   * - 23:16
     - the request's tag (0 for a response made after a compute reset)
   * - 15:4
     - zero
   * - 3:0
     - code

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - ``OK``
     -
   * - 1
     - ``BAD_OPCODE``
     - opcode not in the table
   * - 2
     - ``BAD_LENGTH``
     - length field not the opcode's, or the packet's word count not ``1 + length``
   * - 3
     - ``BAD_ADDRESS``
     - address out of range, not a register, or a write to a read-only register
   * - 4
     - ``BAD_VALUE``
     - shift above 12, or command symbol not below ``FRAME_SYMS``
   * - 5
     - ``QUEUE_FULL``
     - command pushed into a full queue
   * - 6
     - ``ABORTED``
     - the request or response was cut by a compute reset

Where several causes hold, the lowest nonzero code is returned. A request
with an error changes nothing. A request longer than its header says is read
through its last word and answered once with ``BAD_LENGTH``; so is one that
ends early.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:16 0x4C42, 15:8 revision, 3:0 ``LANES``
     - 0x4C42_0208
   * - 0x001
     - ``SYM_PERIODS``
     - RW
     - 10:0
     - 1096
   * - 0x002
     - ``SYM_LONG_PERIODS``
     - RW
     - 10:0
     - 1160
   * - 0x003
     - ``HALF_SUBFRAME_SYMS``
     - RW
     - 6:0
     - 56
   * - 0x004
     - ``FRAME_SYMS``
     - RW
     - 10:0
     - 1120
   * - 0x005
     - ``SSB_CONTROL``
     - RW
     - 0 enable, 6:4 polarization 0 stream, 10:8 polarization 1 stream,
       13:12 ``N_ID2``, 19:16 alpha
     - 0x0000_0100
   * - 0x006
     - ``SSB_OFFSET``
     - RW
     - 15:0 NCO phase increment a sample period, two's complement
     - 0
   * - 0x007
     - ``SSB_CLEAR``
     - WO
     - any write clears every SSB loaded flag
     -
   * - 0x008
     - ``TIME``
     - RO
     - 10:0 symbol, 11 frame parity, 12 locked
     - 0

Bits not listed read as zero and are ignored on write. Register reads of a
write-only register return ``BAD_ADDRESS``.

Identification
--------------

``ID`` reads a constant. Bits 31:16 hold 0x4C42, bits 15:8 the hardware
revision and bits 3:0 the lane count. Each revision bit is driven by its own
tie cell, with a tie cell of the other value placed beside it, so that a
metal-only change can raise the revision without touching a base layer.

.. list-table::
   :header-rows: 1

   * - Release
     - Macro
     - ``ID``
     - ``SATURATION`` (status bit 13)
   * - 1.0, 1.1, 1.2, 1.3
     - ``larches_bfe``
     - 0x4C42_0108
     - absent, reads 0
   * - 1.4
     - ``larches_bfe``
     - 0x4C42_0108
     - present
   * - 2.0
     - ``larches_bfe``
     - 0x4C42_0108
     - present
   * - 2.0
     - ``larches_bfe6``
     - 0x4C42_0106
     - present
   * - 3.0
     - ``larches_bfe``
     - 0x4C42_0208
     - present
   * - 3.0
     - ``larches_bfe6``
     - 0x4C42_0206
     - present
   * - 3.1
     - ``larches_bfe``
     - 0x4C42_0208
     - present
   * - 3.1
     - ``larches_bfe6``
     - 0x4C42_0206
     - present
   * - 3.2
     - ``larches_bfe``
     - 0x4C42_0208
     - present
   * - 3.2
     - ``larches_bfe6``
     - 0x4C42_0206
     - present

Revision 1 at eight lanes does not tell release 1.3 from release 1.4. On
release 1.3 bit 13 is not implemented and always reads 0, which looks the same
as a part on which no sample has clamped. A driver must therefore not take
``SATURATION`` as present on an eight-lane part of revision 1 unless it knows
the release by other means (:doc:`design_review`, finding R25). From
revision 2 on, and on every ``larches_bfe6``, the bit is present. Releases
3.0 to 3.4 all read revision 2, so ``ID`` does not tell them apart. Release
3.1 differs from 3.0 in masks and timing alone. Releases 3.2 and 3.3 also
mend scheduling rules, and release 3.4 the link's reset after a short fabric
reset (:doc:`spec`, Release 3.2 to Release 3.4), which a driver can only know
from the release.

Status word
-----------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
   * - 0
     - ``LOCKED``
     - live
   * - 1
     - ``FRAME_PARITY``
     - live
   * - 2
     - ``FORWARDING``: forward enable of the current state
     - live
   * - 3
     - ``DIRECTION`` of the current state
     - live
   * - 4
     - ``SSB_WINDOW_OPEN``
     - live
   * - 8
     - ``STROBE_ERROR``
     - sticky
   * - 9
     - ``DONOR_PATTERN_ERROR``
     - sticky
   * - 10
     - ``ACCESS_PATTERN_ERROR``
     - sticky
   * - 11
     - ``COMMAND_LATE``
     - sticky
   * - 12
     - ``SSB_WINDOW_OVERLAP``
     - sticky
   * - 13
     - ``SATURATION``: a clamped sample left on a tx bus
     - sticky
   * - 22:16
     - queue occupancy, 0 to 64
     - live

A ``STATUS_READ`` returns the word and clears every sticky bit that it
returned as 1. An event in the same cycle as the clear leaves its bit set.
Sticky bits are cleared by a compute reset. A request with an error clears
nothing.

The live bits follow their own sources. ``FORWARDING``, ``DIRECTION`` and the
queue occupancy change when the scheduler evaluates a boundary, up to eight
cycles before the boundary's first period, and ``FRAME_PARITY`` changes one
cycle after the frame starts. A ``STATUS_READ`` captured in the cycle in which
the frame's first slot 0 is on the rx pins, which is the cycle of an expected
``frame_strobe``, returns the old parity, and one captured in the next cycle or
later returns the new parity. A strobe that restarts the frame changes the
parity one cycle later than that, so a read captured in the cycle after such a
strobe still returns the old parity. A status word read in the cycles before
the parity changes can show the new state with the old parity. After a strobe
that was not expected, the first one after reset included, the state changes
when the scheduler reaches the command due at symbol 0 (:doc:`spec`,
Scheduler).

A status word returns the other bits from these cycles on, counted from the
cause at the pins (cycle ``P``):

.. list-table::
   :header-rows: 1

   * - Bit
     - Cause in cycle ``P``
     - Returned from
   * - ``LOCKED``
     - the first ``frame_strobe``
     - ``P + 1``
   * - ``STROBE_ERROR``
     - a strobe that was not expected
     - ``P + 3``
   * - ``DONOR_PATTERN_ERROR``, ``ACCESS_PATTERN_ERROR``
     - a beat at a phase at or above ``LANES``, or a missing beat
     - ``P + 3``
   * - ``COMMAND_LATE``
     - slot 0 of a symbol's last period, whose boundary finds a late head
     - ``P + 5``, and two cycles later for each late command ahead of it
   * - ``COMMAND_LATE``
     - a late command reaches the head, or its symbol begins
     - within seven cycles (the sweep)
   * - ``SSB_WINDOW_OPEN``
     - slot 0 of the window's first period, or of the first period after it
     - ``P + 2``, rising or falling
   * - ``SSB_WINDOW_OVERLAP``
     - slot 0 of the first period that takes an ignored window command's state
     - ``P + 3``

The capture cycle follows from the pins. A ``clk`` cycle begins with its
rising edge, and let cycle ``N`` be the one that begins with the first rising
``clk`` edge after the rising ``fabric_clk`` edge that takes the read's last
word. A ``STATUS_READ`` that finds the decoder idle returns the status word of
cycle ``N + 5``, or of ``N + 6`` where that ``fabric_clk`` edge falls so close
to the ``clk`` edge that the synchronizer takes it one edge later. A read that waits behind
another read is captured five cycles after it (:doc:`spec`, Request timing).
At the nominal rates ``fabric_clk`` is exactly ``clk`` divided by 4.5, so
every second ``fabric_clk`` edge falls at the same point of a ``clk`` cycle,
and reads taken by those edges are captured at the same rx phase, one sample
period of nine cycles apart.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - codebook write against a read of the same bank
     - never in one cycle: writes take the phase-0 address cycle, in which no
       bank is read
   * - codebook write to the configuration in use
     - the new word is used from its next read; one period can mix old and new
       words
   * - shift-table write against the period that reads the entry
     - a write in the period's phase-0 cycle is not seen by that period; a
       later one is seen by the next period
   * - command push against the pop at a boundary
     - the pop reads the macro first; the push waits and is acknowledged after
       it
   * - command push into a full queue
     - refused with ``QUEUE_FULL``, nothing stored
   * - push of a command that is already late
     - stored, then dropped at the head with ``COMMAND_LATE``
   * - SSB average update against ``SSB_READ`` of the same index
     - the update takes the macro first; the read returns the updated value
   * - SSB window command while a window is open
     - ignored, ``SSB_WINDOW_OVERLAP`` set; the open window runs on
   * - write to a length register mid-symbol
     - ``FRAME_SYMS`` and ``HALF_SUBFRAME_SYMS`` act from the next boundary not
       yet evaluated, ``SYM_PERIODS`` and ``SYM_LONG_PERIODS`` from the next
       boundary not yet reached (:doc:`spec`, Timebase)
   * - write to ``FRAME_SYMS`` below the current symbol
     - the counter wraps at the next boundary
   * - ``STATUS_READ`` against a sticky event
     - the event's bit stays set

Resets and the control link
===========================

A reset reaches the logic on the second edge of its own clock after the pin
falls (through the synchronizer's two plain flip-flops), and the other domain
sees it two or three edges of its clock later. From then on, and until both
domains have left reset, ``ctl_in_ready`` and ``ctl_out_valid`` are low.
Transfers in the cycles before the reset reaches the logic are ordinary
transfers. In the same way, rx beats are ignored and forwarding stops from the
third ``clk`` edge after ``rst_n`` falls.

Fabric reset alone
   Both FIFOs and the decoder's partial packet are flushed, and the count of
   outstanding requests is cleared. No response is sent for a request that was
   in flight. Configuration, codebook, queue and forwarding are unchanged. The
   host resets its own link state with it.

Compute reset alone
   After the reset ends, the fabric domain first closes a response that was cut
   in mid-packet with one word 0x0000_0006 carrying ``ctl_out_last``. It then
   drops the rest of a request that was cut in mid-packet, through its
   ``ctl_in_last``. It then sends one ``ABORTED`` response (0x0000_0006, with
   ``ctl_out_last``) for each request still outstanding, including a cut one.
   Only then does it accept new requests. So the host always sees one whole
   response for each request. A request answered with ``ABORTED`` may or may
   not have been carried out.

Example: the host sends three one-word ``STATUS_READ`` requests and holds
``ctl_out_ready`` low. ``rst_n`` is pulsed. After the reset the link returns
three words 0x0000_0006, each with ``ctl_out_last``, and then accepts new
requests.

Derivative larches_bfe6
=======================

``larches_bfe6`` has the ports of ``larches_bfe``, with the same names,
widths, edges, clocks and budgets, so the two macros are pin-compatible by
name. Everything above holds for it except what follows.

Sample buses
------------

.. list-table::
   :header-rows: 1

   * - Phase
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - rx stream (LANES = 6)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - idle
     - idle
     - idle
   * - tx stream (LANES = 6)
     - 2
     - 3
     - 4
     - 5
     - idle
     - idle
     - idle
     - 0
     - 1

Each sample bus carries six slots in every nine cycles. A beat with valid high
at phase 6, 7 or 8 is ignored and sets the sticky pattern bit of its bus.
Output stream ``s`` leaves exactly 16 cycles after slot ``s`` was on the rx
pins, as on ``larches_bfe``.

Example: with the timebase locked and the direction downlink, a period whose
slot 0 is on ``donor_rx`` in cycle 100 has its stream 0 on ``access_tx`` in
cycle 116 and its stream 5 in cycle 121. ``access_tx`` is idle in cycles 122
to 124, and the next period's stream 0 follows in cycle 125.

Codebook write
--------------

``CODEBOOK_WRITE`` has the header, length, word address (``8c + j``, 0 to
1023) and error codes of ``larches_bfe``, so a host driver written for
``larches_bfe`` runs unchanged. Only the use of the data words differs.

.. list-table::
   :header-rows: 1

   * - Data word
     - Bits
     - Lanes
     - ``larches_bfe6``
   * - 1
     - 31:0
     - 0, 1
     - stored
   * - 2
     - 63:32
     - 2, 3
     - stored
   * - 3
     - 95:64
     - 4, 5
     - stored
   * - 4
     - 127:96
     - 6, 7
     - dropped

A write to a row with ``j = 6`` or ``j = 7`` is accepted and answered exactly
as on ``larches_bfe``. It lands in a row that no period reads, so it changes
no output.

Example: to give lane 4 the weight I = 0x40, Q = 0 in slot 2 of
configuration 5, with every other lane zero, the host sends the header
0x3401_002A (tag 1, word address 42) and the data words 0x0000_0000,
0x0000_0000, 0x0000_4000 and 0x0000_0000, and gets the response
0x3001_0000. ``larches_bfe`` takes and answers the same packet in the
same way, and also stores the zero weights of lanes 6 and 7.

Registers
---------

``ID`` reads 0x4C42_0206 from release 3.0 on, and read 0x4C42_0106 in
release 2.0. Its low nibble is the lane count, 6, which tells a driver that
the weights of lanes 6 and 7 are dropped.

The polarization stream fields of ``SSB_CONTROL`` still take 0 to 7. Streams
6 and 7 carry no samples on ``larches_bfe6``, so a polarization set to either
sees zeros.

Memories
--------

The derivative has fourteen SRAM macros. Each of its four codebook banks is
one ``fakeram_256x64`` and one ``fakeram7_256x32`` behind one address, chip
enable and clock, and the other six macros are those of ``larches_bfe``
(:doc:`spec`, Derivative larches_bfe6). What a reset keeps is the same as on
``larches_bfe``.
