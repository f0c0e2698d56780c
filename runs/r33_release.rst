====================================
r33: release 3.4 from a clean clone
====================================

Commit 01d5402, in a clean clone beside the lock folder, with ``build/``
empty: ``make signoff``, which builds both macros from their RTL and judges
each in full, then ``signoff run signoff/LEVEL.toml --release`` on each
level in the same build.

Cause and fix
=============

The request FIFO's read side used to leave a link reset once the fabric
side's link reset had been seen to rise and fall through three ``clk``
stages. After a reset ends, that synchronized flag stays high for about four
``fabric_clk`` edges and three ``clk`` edges more. A short ``fabric_rst_n``
pulse in that window found the flag still high from the earlier reset, so
the read side left reset as soon as the old flag fell, before the fabric side
had entered the new reset. It then read a request taken at the edge where the
fabric reset reached the logic, the decoder answered it after the reset, and
the framer's outstanding count, cleared by the reset after counting the
request, was left one short. A later compute reset sent 63 ``ABORTED`` words
with nothing outstanding, or none for a request that was.

Each ``fabric_clk`` reset synchronizer now keeps a running flag, cleared by
its pin at once and set at the first edge at which the fabric logic runs
after the reset. The read side stays in reset while ``clk_link_reset`` is
high or either flag, three ``clk`` stages on, is low. The flag is low on
``clk`` within four edges of the pin's fall, and ``clk_link_reset`` lasts
from the second edge after the fall to the fifth after the rise, so there is
no gap, and no flag from an earlier reset can end this one.

The ``resets`` run gains a sweep of 0.9 ns ``fabric_rst_n`` pulses 5 to 30
``clk`` cycles after ``rst_n`` rises and after an earlier pulse ends, at
three ``fabric_clk`` phases, with reads waiting and responses matched by tag,
each point followed by compute resets with one request and with none
outstanding (``test=link_reset`` runs it alone). On release 3.3's RTL it
fails at both lane counts:

.. code-block:: text

   BENCH FAIL link_reset: 41 errors, first: fabric_rst_n falling 16 clk cycles after rst_n rose
   (rst_n rose 1.49 ns and fabric_rst_n fell 0.09 ns after a rising fabric_clk edge): response to
   a request taken as the fabric reset reached the logic (request 70de0000 taken at fabric_clk
   edge 2, reset at edge 2), word 71de0000 (last 0) at fabric_clk edge 7

Where two requests were taken on the two edges up to the reach edge, both
were answered late and the next compute reset with one request outstanding
sent 62 ``ABORTED`` words too many. With the mend the sweep and all twelve
runs pass at both lane counts, and ``make check-bench-faults`` plants
release 3.3's read-side reset and requires ``test=link_reset`` to fail on it.

Results
=======

.. code-block:: text

   equiv-release-1-4: Verdict: EQUIVALENT (exit 0) ...
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold_buffers: PASS 1306 hold buffers (limit 1876), 242 on scan links, 1048 spares apart and 0 used, on final.def
   power_groups: PASS standard cells 12.554 mW, hold buffers 0.071 mW, SATURATION 0.0121 mW, 1048 unused spares 0.001 mW ... of 44.186 mW at TT
   spare_cells: PASS 1048 spares in 115 clusters, ... after the trial of R22 on 8 lanes 20.3 um (XOR2x1) and 24.1 um (SDFHx1) from the lane array
   bench caught link_reset_passed: BENCH FAIL link_reset: 41 errors, first: fabric_rst_n falling 16 clk cycles after rst_n rose ...
   layout_digest: PASS 92439 components ... as in release 3.4, run r33
   SIGNOFF PASS larches_bfe_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larches_bfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold_buffers: PASS 1412 hold buffers (limit 1876), 145 on scan links, 901 spares apart and 0 used, on final.def
   power_groups: PASS standard cells 8.709 mW ... of 62.764 mW at TT
   corner_derates: PASS constraints/larches_bfe6_sram_derates.sdc at least as pessimistic as measured
   layout_digest: PASS 76425 components ... as in release 3.4, run r33
   SIGNOFF PASS larches_bfe6_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff rc 0 seconds 5297

Both macros and both revision trials gave SIGNOFF PASS, every own check,
report and planted fault passed at both levels, and both final DEFs matched
the digests committed before the run. ``make signoff`` exited 0 after 88.3
minutes. ``signoff/pending`` is empty. The crossings check finds the two
running flags as reset destinations and as synchroniser sources, with no
unlisted crossing.

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe, release 3.3 (r32)
     - larches_bfe, release 3.4
     - larches_bfe6, release 3.3 (r32)
     - larches_bfe6, release 3.4
   * - setup at SS (ps)
     - +24.5
     - +42.7
     - +47.4
     - +32.8
   * - hold at SS / FF (ps)
     - +26.1 / +9.4
     - +27.5 / +10.2
     - +26.9 / +10.2
     - +20.5 / +8.0
   * - hold buffers
     - 1,241
     - 1,306
     - 1,539
     - 1,412
   * - clock insertion / skew (ps)
     - 266.1 / 32.5
     - 262.1 / 29.2
     - 264.7 / 34.3
     - 266.4 / 40.8
   * - worst clock-pin slew at TT (ps)
     - 41.8
     - 40.9
     - 43.6
     - 44.3
   * - standard cells on the workload (mW)
     - 12.770 (bar 12.791)
     - 12.554 (bar 12.791)
     - 8.766
     - 8.709
   * - spares, share
     - 1,048, 2.45%
     - 1,048, 2.46%
     - 901, 2.43%
     - 901, 2.44%
   * - reach after the R22 trial, logic / flop (um)
     - 20.5 / 28.2
     - 20.3 / 24.1
     - 20.0 / 25.6
     - 20.2 / 24.0
   * - mutants caught
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The change itself is a handful of flip-flops. The layouts moved as a whole,
and ``larches_bfe``'s standard cells came out 0.216 mW below r32's, within
the spread that the clock tree alone gives (README, What stays open).
``larches_bfe6``'s FF hold ratio measures 1.2227 against its table's 1.35.

The eight-lane draw of the mutation check has one survivor more than r32's.
It is the lost reset of the scheduler's ``ssb_open``, which no pin can show
(specification, Verification). r32 proved it equivalent, and here its proof
reached its limit of eight time frames with no difference and no answer, so
it is listed as survived. No test can catch it.

What was not run: the hand-off models were not simulated. The SRAM views stay
typical-only, the DRC deck judges only some windows, and ASAP7 has no LVS deck
with device extraction, as in earlier releases. The read-side reset is
simulated at the nominal clock rates only and has no formal proof.

Release runs
============

``signoff run signoff/LEVEL.toml --release`` on each level, one after the
other, in the same build:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS larches_bfe6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both levels pass the release bars with nothing open, and their figures are
those of the ``--record`` runs in ``make signoff``. The gate-level check ran
the twelve bench runs on both netlists of each level, the sweep included.

CI
==

``.ci/run`` with an empty HOME on a clean clone of 01d5402, whose build inputs
are this release's, passed in 364 s while the release run shared the
machine: the checks part 216 s, ``larches_bfe``'s layout 272 s and
``larches_bfe6`` 363 s.
