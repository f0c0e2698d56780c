====================================
r32: release 3.3 from a clean clone
====================================

Commit 02f287d, in a clean clone beside the lock folder, with ``build/``
empty: ``make signoff``, which builds both macros from their RTL and judges
each in full, then ``signoff run signoff/LEVEL.toml --release`` on each
level in the same build.

Release 3.3 examines the first strobe after reset as any restart, so a
command due at symbol 0 behind late commands is applied there as well. Its
flow keeps the changes of r30 and r31: mains in the scan enable tree, the ECO
stage's electrical repair with ``test_mode`` free, clock tree leaves aimed at
60 ps of slew, lane spare clusters in the strips beside the sample-bus pins,
and ``larches_bfe6``'s FF hold derate at 1.35. ``larches_bfe``'s layout is
r31's, byte for byte (the same digest).

.. code-block:: text

   equiv-release-1-4: Verdict: EQUIVALENT (exit 0) ...
   lane_count: PASS 6 and 8 lanes elaborate, and 7 stops with: LANES is 7, but the supported lane counts are 6 and 8
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold_buffers: PASS 1241 hold buffers (limit 1876), 235 on scan links, 1048 spares apart and 0 used, on final.def
   power_groups: PASS standard cells 12.770 mW, hold buffers 0.054 mW, SATURATION 0.0120 mW, 1048 unused spares 0.001 mW ... of 44.400 mW at TT
   spare_cells: PASS 1048 spares in 115 clusters, ... after the trial of R22 on 8 lanes 20.5 um (INVx4) and 28.2 um (SDFHx1) from the lane array
   layout_digest: PASS 92899 components ... as in release 3.3, run r32
   SIGNOFF PASS larches_bfe_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larches_bfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold_buffers: PASS 1539 hold buffers (limit 1876), 190 on scan links, 901 spares apart and 0 used, on final.def
   power_groups: PASS standard cells 8.766 mW ... of 62.817 mW at TT
   spare_cells: PASS 901 spares in 101 clusters, ... after the trial of R22 on 6 lanes 20.0 um (XNOR2x1) and 25.6 um (SDFHx1) from the lane array
   corner_derates: PASS constraints/larches_bfe6_sram_derates.sdc at least as pessimistic as measured
   layout_digest: PASS 76736 components ... as in release 3.3, run r32
   SIGNOFF PASS larches_bfe6_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff exit 0 after 4990 s

Both macros and both revision trials gave SIGNOFF PASS, every own check,
report and planted fault passed at both levels, and both final DEFs matched
the digests committed before the run. ``make signoff`` exited 0 after 83.2
minutes. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe, release 3.2 (r29)
     - larches_bfe, release 3.3
     - larches_bfe6, release 3.2 (r29)
     - larches_bfe6, release 3.3
   * - setup at SS (ps)
     - +29.6
     - +24.5
     - +26.3
     - +47.4
   * - hold at SS / FF (ps)
     - +27.0 / +10.0
     - +26.1 / +9.4
     - +25.1 / +8.8
     - +26.9 / +10.2
   * - hold buffers
     - 1,256
     - 1,241
     - 1,317
     - 1,539
   * - clock insertion / skew (ps)
     - 270.4 / 37.2
     - 266.1 / 32.5
     - 262.0 / 46.1
     - 264.7 / 34.3
   * - worst clock-pin slew at TT (ps)
     - not recorded
     - 41.8
     - not recorded
     - 43.6
   * - standard cells on the workload (mW)
     - 12.750 (bar 12.791)
     - 12.770 (bar 12.791)
     - 8.633
     - 8.766
   * - spares, share
     - 948, 2.22%
     - 1,048, 2.45%
     - 806, 2.19%
     - 901, 2.43%
   * - reach after the R22 trial, logic / flop (um)
     - 20.4 / 23.4
     - 20.5 / 28.2
     - 20.2 / 24.0
     - 20.0 / 25.6
   * - mutants caught
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The standard cells of ``larches_bfe`` draw 12.770 mW, 0.021 mW under the
bar. The layouts of r30 and its trials spread over 12.512 to 12.945 mW with
the clock tree alone, so the bar stays close (README, What stays open). The derivative's larger FF hold
derate costs it 207 hold buffers at the SRAM inputs (1,332 in r31, 1,539
here), within the limit.

The new FF hold entry of ``larches_bfe6`` holds on this layout with a
measured ratio of 1.2510 against 1.35.

What was not run: the hand-off models were not simulated. The SRAM views stay typical-only, the
DRC deck judges only some windows, and ASAP7 has no LVS deck with device
extraction, as in earlier releases.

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
the twelve bench runs on both netlists of each level (24 items each).

CI
==

``.ci/run`` with an empty HOME on a clean clone of 6b97829, whose build inputs
are this release's, passed in 565 s while the release runs shared the
machine: the checks part 287 s, ``larches_bfe``'s layout 425 s and
``larches_bfe6`` 564 s.
