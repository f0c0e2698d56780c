The SSB detector measures how strongly the donor cell's SSBs arrive, one
average for each SSB index. Two donor streams are taken as the two
polarizations. Each is shifted in frequency so that the SSB's PSS sits at DC,
decimated by 8 to 15.36 Msps, and kept as a history of its last 128 decimated
samples. After every new decimated sample the history of both polarizations
is correlated with the time-domain PSS of the configured ``N_ID2``, and the
power of the two correlations is summed. A command with bit 20 set opens a
window of two symbols. The window holds the largest power it sees, and at its
end the average of its SSB index is updated.

Everything is in the ``clk`` domain. The sample path (mixer, decimator,
history and correlator) runs on a clock that is gated off while
``SSB_CONTROL`` enable is 0. The window logic, the averages and their read
port stay on ``clk``, so that averages can be read and cleared while the
detector is disabled. The detector is ``rtl/bfe_ssb.sv`` with its parts
``bfe_ssb_front`` (capture, mixer, decimator), ``bfe_ssb_correlator``
(history, correlator, power) and ``bfe_ssb_average``. The constant tables in
``bfe_ssb_replica`` and ``bfe_ssb_sine`` are written by
``model/gen_ssb_tables.py``. The bit-exact model is ``model/ssb_fixed.py``.

Signal path
-----------

Stream capture
~~~~~~~~~~~~~~

Polarization 0 is rx stream ``SSB_CONTROL[6:4]`` and polarization 1 is
stream ``SSB_CONTROL[10:8]`` (defaults 0 and 1). A sample is read as it
leaves the donor rx port register, and a beat that is missing, or a stream at
or above ``LANES``, reads as zero. The two fields may name the same stream.

Mixer
~~~~~

A 16-bit NCO phase ``phi`` advances by ``SSB_OFFSET`` once a processed period.
Its upper 8 bits address a sine table, and each period's samples are mixed
with the phase before the advance:

.. math::

   a = \lfloor \phi / 256 \rfloor,\quad
   s = T(a),\quad c = T((a + 64)\ \mathrm{mod}\ 256),\quad
   T(k) = \mathrm{round}\left(511 \sin\frac{2\pi (k + 0.5)}{256}\right)

.. math::

   I' = \left\lfloor \frac{I c + Q s + 256}{512} \right\rfloor,\qquad
   Q' = \left\lfloor \frac{Q c - I s + 256}{512} \right\rfloor

The mixer moves the signal down by ``SSB_OFFSET`` / 65536 of 122.88 MHz,
which is 1,875 Hz a step. To detect a PSS whose middle subcarrier lies
``f`` above the carrier centre, ``SSB_OFFSET`` is ``f`` / 1,875 Hz, so a
whole number ``k`` of 120 kHz subcarriers gives ``64 k``. For example, a PSS
100 subcarriers (12 MHz) above the centre needs 6,400, and one 37 subcarriers
below it needs -2,368 (0xF6C0). The table holds one quarter wave of 64
entries, and the half-step offset in ``T`` keeps every entry nonzero and the
quarters symmetric.

Decimator
~~~~~~~~~

Each of the four mixer outputs (I and Q of both polarizations) goes through a
third-order CIC decimator with a decimation of 8. The integrators are 22 bits
and wrap. Each processed period they are updated from their old values:

.. code-block:: text

   y  = i3                       comb input, i3 before this period's update
   i3 = i3 + i2
   i2 = i2 + i1
   i1 = i1 + x                   x is the mixer output

In a decimation period the three combs run on ``y``: ``d1 = y - y_prev``,
``d2 = d1 - d1_prev``, ``d3 = d2 - d2_prev``, each modulo 2^22, and the
decimated sample is ``floor(d3 / 256)`` with ``d3`` taken as signed.
The DC gain is 512, so a decimated sample is twice the mixer output, which
keeps one bit below the input LSB.

A period is a decimation period when its phase is 5. The phase of a period is
the number of periods since the last frame start, modulo 8, so decimation
restarts at every frame start. The default symbol lengths of 1,096 and 1,160
periods are multiples of 8, so every symbol then starts at phase 0. The
integrators delay the signal by 13.5 periods in all (10.5 of the filter and 3
of the registers), so taking the comb at phase 5 puts the correlation peak of
a PSS that is aligned with the frame strobe within half a period of a
decimated sample.

We chose the CIC because it needs no multiplier. The PSS spans 127
subcarriers, 7.62 MHz either side of its centre. The filter droops by 11.4 dB
at that edge, which costs 0.46 dB of correlation gain against white noise. In
the PSS symbol the rest of the SSB's 240 subcarriers is empty, so what folds
into the 15.36 Msps band comes from 14.4 MHz out and beyond. The CIC rejects
that by 70 dB near 14.4 MHz and by at least 38 dB anywhere out to 61.44 MHz,
half the input rate.

History
~~~~~~~

Each polarization keeps its last 128 decimated samples in two 64x28 macros, a
sample word holding I in bits 27:14 and Q in bits 13:0. Decimated sample
``k`` (counted modulo 128 since the last restart) goes to the even macro when
``k`` is even and to the odd one when it is odd, at row ``floor(k / 2) mod 64``,
so it overwrites sample ``k - 128``.

Correlator
~~~~~~~~~~

After sample ``k`` is written, the correlator forms, for each polarization,

.. math::

   C = \sum_{n=0}^{127} x[k - 127 + n]\,\overline{r[n]}

with ``x`` the history, oldest first. The product is
``(xi*ri + xq*rq) + j(xq*ri - xi*rq)``. The replica ``r`` is the PSS of
``SSB_CONTROL[13:12]`` (``N_ID2``) in the time domain at 15.36 Msps, quantized
to five levels a component:

.. math::

   r[n] = \mathrm{clip}_{\pm 2}\left(\mathrm{round}\left(0.17 \sum_{m=0}^{126}
          d(m)\, e^{\,j 2\pi (m - 63) n / 128}\right)\right)

where ``d(m)`` is the BPSK sequence of TS 38.211 section 7.4.2.2 (an
m-sequence of length 127, cyclically shifted by ``43 N_ID2``) and subcarrier
``m`` of the PSS sits on IFFT bin ``(m - 63) mod 128``. The scale 0.17 gives
the least loss for all three ``N_ID2``. ``N_ID2 = 3`` selects an all-zero
replica, so every power is then 0. Rounding is half to even, and no value of
the scaled replica falls on a half.

Power
~~~~~

The power of the pass is

.. math::

   P = \min\left(2^{21} - 1,\ \left\lfloor \frac{1}{256} \sum_{p=0}^{1}
       \left(\left\lfloor\frac{|C_{p,I}|}{16}\right\rfloor^2
       + \left\lfloor\frac{|C_{p,Q}|}{16}\right\rfloor^2\right) \right\rfloor\right)

which is about ``(|C_0|^2 + |C_1|^2) / 65536``. ``P`` is 0 until 131 decimated
samples have been written since the last restart of the sample path (see
below). The history macros power up unknown, and the comb delays are not
reset, so the first three samples after a restart are not used. No unknown
value can reach the peak or the averages this way.

Word lengths
------------

The word lengths come from the floating-point model ``model/ssb_float.py``
and its range analysis, ``model/range_analysis.py``. We followed the method
of "Précis: A User-Centric Wordlength Optimization Tool": an upper bound from
propagating the input ranges through each operation (section V.A,
Propagation Engine), set against the ranges that simulation of representative
and extreme data sets reaches (section V.C, Range Finding). Where the two
differ, we kept the bound, because an overflow in the correlator or the CIC
would give a false peak, and the cost of the spare bits is small. The data
sets are the SSB of a 95 MHz carrier with data on all its other resource
elements, at several offsets, levels and noise levels, and two worst cases
with a clipped full-scale input.

These word lengths are frozen. The RTL and ``model/ssb_fixed.py`` follow them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Reason
   * - donor sample I, Q
     - 12, signed
     - bus format
   * - NCO phase and ``SSB_OFFSET``
     - 16
     - 1,875 Hz steps, so every 120 kHz and 60 kHz raster point is exact
   * - NCO table address
     - 8
     - largest spur -48 dBc, well under the correlation floor
   * - sine and cosine
     - 10, signed (-511 to 511)
     - table error below the input's own quantization
   * - mixer product
     - 22, signed
     - 12 by 10 bits
   * - mixer output
     - 13, signed
     - bound 2,893 (2,048 times the square root of 2, plus rounding), kept at
       the input's LSB
   * - CIC integrators and combs
     - 22, wrapping
     - 13 + 3 log2(8) bits, for an output bound of 1,481,216, under 2^21
   * - history sample I, Q
     - 14, signed
     - CIC output / 256, bound 5,786, as the macro word gives
   * - replica I, Q
     - 3, signed (-2 to 2)
     - 0.26 dB of correlation loss, against 0.61 dB for three levels and
       0.15 dB for seven
   * - correlator pair sum
     - 17, signed
     - four products of at most 2 x 5,786
   * - correlator accumulator
     - 23, signed
     - bound 2,962,432 (128 x 2 x 2 x 5,786), of which the worst case reaches
       577,097
   * - correlation magnitude
     - 18
     - ``|C| / 16``, which keeps the PSS peak of a -40 dBFS input within 3% in
       power
   * - sum of squares
     - 38
     - four squares of 18 bits
   * - power, peak and average
     - 21
     - average macro width. Realistic inputs reach 644,508 (a -9 dBFS input
       with the SSB 6 dB above the data), and only the clipped worst cases
       saturate.
   * - peak minus average
     - 22, signed
     - difference of two 21-bit values

The ranges reached, as the largest magnitude of a component:

.. list-table::
   :header-rows: 1

   * - Node
     - Bound
     - Realistic sets
     - Worst cases
   * - mixer output
     - 2,893
     - 2,692
     - 2,892
   * - CIC output
     - 1,481,216
     - 573,752
     - 1,131,503
   * - history sample
     - 5,786
     - 2,241
     - 4,420
   * - correlation component
     - 2,962,432
     - 173,069
     - 577,097
   * - power before saturation
     - 535,644,736
     - 644,508
     - 10,868,378

Detection
---------

The range analysis also runs the detection. Eight symbols of a 95 MHz carrier
carry data at equal power on every resource element outside the SSB, with the
SSB in symbol 4. The margin is the PSS peak over the largest power anywhere
else in the eight symbols, which is set by the data, not by the noise.

.. list-table::
   :header-rows: 1

   * - Input (rms per component, SNR over 122.88 MHz, PSS centre)
     - Floating point
     - Fixed point
   * - -15 dBFS, 20 dB, +12 MHz
     - 11.7 dB
     - 11.7 dB
   * - -15 dBFS, 0 dB, +12 MHz
     - 11.3 dB
     - 10.6 dB
   * - -15 dBFS, -6 dB, +12 MHz
     - 7.3 dB
     - 7.0 dB
   * - -40 dBFS, 0 dB, -36 MHz
     - 10.1 dB
     - 8.8 dB
   * - -25 dBFS, 0 dB, centre
     - 9.6 dB
     - 9.2 dB
   * - -9 dBFS, 0 dB, +30 MHz, SSB 6 dB above the data
     - 12.4 dB
     - 12.0 dB
   * - -15 dBFS, 0 dB, +12 MHz, 500 periods late
     - 8.4 dB
     - 8.1 dB

The fixed point costs at most 0.7 dB between -25 and -9 dBFS, and 1.3 dB at
-40 dBFS, where the peak power is only about 160. A donor timing that is not a
multiple of 8 periods off the frame strobe puts the peak between two
decimated samples and costs up to about 2.5 dB (the last row is 4 periods off).

Windows and averages
--------------------

A window opens with the first period in which the state of a command with
bit 20 set is in force, which is the first period of the command's symbol
(after an unexpected strobe, the period of symbol 0 from which the command
acts, as the Scheduler chapter gives it). The window takes
the command's SSB index, starts with a peak of 0, and closes at the second
symbol boundary after it opened, so in normal operation it covers the
command's symbol and the next one. Later commands neither close nor extend it.
A window command that comes while a window is open is ignored and pulses
``ssb_window_overlap``. A window that closes at a boundary and a command for
that boundary do not overlap: the old window closes first.

A power is delivered at a period start, 14 period starts after its pass was
launched (see the timing below). It counts toward the window that is open
until that period start, so the power delivered at the closing period start
still counts, and the one delivered at the opening period start does not.

The PSS peak of a symbol comes after that symbol ends. With the donor aligned
to the frame strobe, the decimated sample that completes the PSS of symbol
``s`` is taken in period 5 of symbol ``s + 1``. Its pass is launched at the
start of period 6, and its power is delivered at the start of period 20 of
symbol ``s + 1``. The window runs to the end of symbol ``s + 1``, so it
catches the peak of a donor that is up to about 1,070 periods (8.7 us) late.

When the window closes, the average ``A`` of its index is updated with its
peak ``P``:

.. math::

   A \leftarrow A + \left\lfloor \frac{P - A}{2^{\alpha}} \right\rfloor

with ``alpha`` from ``SSB_CONTROL[19:16]`` (0 to 15) and the floor taken
on the signed difference. When the index's loaded flag is clear, ``A`` is set
to ``P`` instead, and the flag is set. The 64 loaded flags are cleared by a
compute reset and by any write to ``SSB_CLEAR``. The averages themselves are
kept through both resets. ``SSB_READ`` returns the flag in bit 31 and the
average in bits 20:0, and the average reads as 0 while the flag is clear.

Example: with ``alpha = 2``, a first window on index 5 with a peak of 48,949
loads 48,949. A second window with a peak of 57,594 gives
48,949 + floor(8,645 / 4) = 51,110.

The update reads the average in the cycle of the closing period start, and
writes it back four cycles later.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``SSB_READ`` of the index being updated
     - a read that reaches the detector in the closing cycle or later waits
       for the write and returns the new value; one that came earlier returns
       the old value
   * - ``SSB_CLEAR`` against an update
     - a clear in the closing cycle or later acts after the update, so the
       flag ends clear; the value written is the one chosen at the closing cycle
   * - window command while a window is open
     - ignored, ``SSB_WINDOW_OVERLAP`` set, the open window runs on

Enable, restarts and resets
---------------------------

``SSB_CONTROL`` and ``SSB_OFFSET`` are sampled once a period, at its period
start. The streams sampled at a period start select that period's samples.
The offset and ``N_ID2`` sampled there are used for the samples of the
period that has just ended, which are processed from that period start, and
``alpha`` for an update that closes there.

While enable is 0 the sample path is stopped, no window is open, window
commands are ignored without an overlap event, and powers are not delivered.
Clearing enable drops an open window without an update.

The sample path restarts when enable is set, after a compute reset, and at a
period start that ends a period shorter than nine cycles (a strobe on a phase
other than 0). A restart clears the NCO phase, the integrators and the count
of decimated samples, and drops every power not yet delivered. The period that
was cut, and the period that was under way when enable was set, are not
processed. A restart does not touch the window, its peak or the averages.
After a restart the first power that can be nonzero comes 131 decimated
samples later, about 1,050 periods. A window command for a boundary is taken
only if the detector was enabled at the start of the period before it.

Timing in the RTL
-----------------

The donor rx port register holds slot 0 of a period in the cycle of its period
start, so the samples of period ``p`` are caught from ``p``'s period start up
to the cycle before the next one. The streams are matched against the values
sampled at ``p``'s period start. The next period start launches a token for
period ``p``. Counting cycles from that launch cycle ``T``:

.. list-table::
   :header-rows: 1

   * - Cycles after ``T``
     - Step
   * - 1 to 8
     - mixer operands and one 12 by 10 product a cycle (NCO advances after 8)
   * - 5, 7, 9, 11
     - integrators of I0, Q0, I1, Q1
   * - 5 to 13
     - combs, one stage a cycle, decimation periods only
   * - 14
     - both history words written
   * - 15 to 78
     - history read, two samples of each polarization a cycle
   * - 18 to 81
     - accumulation
   * - 83 to 118
     - four squares, nine cycles each
   * - 120
     - power ready
   * - 126
     - power due, 14 period starts after ``T``

Tokens of successive periods overlap by five cycles, and passes are at least
72 cycles apart, so no step needs a second unit. Because a cut period restarts
the sample path, the power is always ready six cycles before it is due.

Fixed-point model
-----------------

``model/ssb_fixed.py`` works at period granularity with this API:

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``SsbDetector()``
     - averages unknown (``None``), then as after a compute reset
   * - ``compute_reset()``
     - window closed, loaded flags cleared, sample path restarted; averages kept
   * - ``clear()``
     - ``SSB_CLEAR``
   * - ``step_period(regs, donor, frame_start, symbol_start, open_index, cut=False)``
     - one period, called after its last cycle
   * - ``read(index)``
     - ``(loaded, average)``, with 0 while not loaded
   * - ``window_open``, ``overlap_events``
     - window status, and the number of overlap events so far

``step_period`` does what the RTL does at the period's start, then takes the
period's samples. Its arguments are:

* ``regs``: ``enable``, ``pol0``, ``pol1``, ``nid2``, ``alpha`` and
  ``offset`` (0 to 65535) as sampled in the period-start cycle.
* ``donor``: the eight ``(i, q)`` samples of the period as caught, with
  ``(0, 0)`` for a missing beat or a slot at or above ``LANES``.
* ``frame_start`` and ``symbol_start``: the period starts a frame or a symbol.
* ``open_index``: the SSB index of a window command whose state is in force
  from this period, or ``None``.
* ``cut``: a strobe ended this period before its ninth cycle.

The model lines up with the RTL as follows. The power that the model queues
in ``step_period`` for period ``p`` is the one the RTL launches at ``p``'s
period start, and it is delivered 14 calls later. An update that the model
makes in ``step_period`` for ``p`` is the one the RTL starts in ``p``'s
period-start cycle. A ``read`` or ``clear`` made after the call for ``p`` and
before the call for ``p + 1`` stands for a request that reaches the detector
during period ``p``, so a model that runs cycle by cycle holds such a request
until it has made the call for the period in which the request arrived. The
model assumes that enable does not change twice within one period.
