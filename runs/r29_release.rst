====================================
r29: release 3.2 from a clean clone
====================================

Commit dfe8d67, in a clean clone beside the lock folder, with ``build/``
empty: ``make signoff``, which builds both macros from their RTL and judges
each in full, then ``signoff run signoff/LEVEL.toml --release`` on each
configuration in the same build.

Release 3.2 mends two rules at the pins. At a strobe that restarts the frame,
the scheduler examined the head alone, and the sweep of symbol 0 then took a
command that compares equal with the current symbol as late, so a command due
at symbol 0 behind a late one was lost. The examination at such a boundary now
goes on through every late command and applies the due one from the first
period that takes the state after it. The timebase counted the symbols since
the last long one, so a ``HALF_SUBFRAME_SYMS`` write inside a frame put the
long symbols off the multiples of the new value until the frame ended. The
coming symbol's index is now divided by ``HALF_SUBFRAME_SYMS``, two quotient
bits a cycle, between the boundary's evaluation and the boundary.

The first version of the scheduler's repair (3f85cd5) also went on past a late
head at the first strobe after reset. The locked ``scheduler`` case drops such
a head alone and expects the command behind it, due at symbol 0, to be swept
as late, and the ``boundary`` run failed on it from case cycle 35. The first
strobe therefore keeps the examination of the head alone (b608dd7), which the
specification lists as an open point (Release 3.2).

.. code-block:: text

   equiv-release-1-4: Verdict: EQUIVALENT (exit 0) ...
   equiv-release-1-4 caught the fault: points that differ ... _32846_[8]:data, _32846_[9]:data
   lane_count: PASS 6 and 8 lanes elaborate, and 7 stops with: LANES is 7, but the supported lane counts are 6 and 8
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold_buffers: PASS 1256 hold buffers (limit 1876), 224 on scan links, 948 spares apart and 0 used, on final.def
   power_groups: PASS standard cells 12.750 mW, hold buffers 0.040 mW, SATURATION 0.0120 mW, 948 unused spares 0.001 mW ... of 44.383 mW at TT
   handoff_views: PASS ... 1218 figures at 203 ports within 3 ps of the layout (worst 0.6 ps, SS scan_out[1] clock to output, late) ...
   layout_digest: PASS 92506 components ... as in release 3.2, run r29
   layout_digest: PASS the die, macros as in release 1.3, commit ec4bf47, run r13
   SIGNOFF PASS larches_bfe_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   metal_layers: PASS 1 nets added, 1 rerouted, masks changed V1 M2 V2 M3, 92506 components compared, on trial.def against final.def
   SIGNOFF PASS larches_bfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold_buffers: PASS 1317 hold buffers (limit 1876), 147 on scan links, 806 spares apart and 0 used, on final.def
   power_groups: PASS standard cells 8.633 mW ... of 62.685 mW at TT
   handoff_views: PASS ... 1218 figures at 203 ports within 3 ps of the layout (worst 0.9 ps, SS donor_tx_data[1] clock to output, late) ...
   layout_digest: PASS 76737 components ... as in release 3.2, run r29
   SIGNOFF PASS larches_bfe6_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   metal_layers: PASS 1 nets added, 1 rerouted, masks changed V1 M2 V2 M3, 76737 components compared, on trial.def against final.def
   make signoff exit 0 after 4954 s
   make signoff exit 0 after 4944 s (second build, replaced machine)

Both macros and both revision trials gave SIGNOFF PASS, and every own check,
report and planted fault passed at both levels. ``make signoff`` exited 0
after 82.6 minutes on an otherwise idle machine. The machine was then replaced
before the release runs, so the same clone was built again from an empty
build: exit 0 after 82.4 minutes, the same verdicts, both final DEFs on the
digests again and ``runs/signoff.csv`` identical line for line. The release
runs below read that second build. ``signoff/pending`` is empty.
Both final DEFs matched the digests committed before the run, which had been
written from a rebuild of the same commit's flow, so the flow gave the same
layouts twice.

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe
     - larches_bfe6
   * - setup at SS (ps)
     - +29.6
     - +26.3
   * - hold at SS / FF (ps)
     - +27.0 / +10.0
     - +25.1 / +8.8
   * - scan shift setup at SS (ns)
     - +7.33
     - +7.30
   * - synthesized cells (bar)
     - 38,538 (72,000)
     - 32,774 (47,250)
   * - insertion / skew, own check (ps)
     - 270.4 / 37.2
     - 262.0 / 46.1
   * - hold buffers
     - 1,256
     - 1,317
   * - standard cells on the workload (mW)
     - 12.750 (bar 12.791)
     - 8.633
   * - power on the workload (mW)
     - 44.38
     - 62.68
   * - IR drop, VDD
     - 1.24%
     - 1.35%
   * - spares, share
     - 948, 2.22%
     - 806, 2.19%
   * - mutants caught
     - 30 of 30, 18 of 20
     - 29 of 30, 19 of 20

The size check reads the new limits, which take ``cells`` as the planned
size and allow 1.5 times it: 38,538 synthesized cells against 72,000, and
32,774 against 47,250. Both pass.

Hold at FF
==========

On the first layout of the repaired RTL (b608dd7) sign-off read +1.3 ps of
hold at FF on ``larches_bfe``, at ``donor_rx_data[15]``. Global routing had
left that input path with the repair's margin of 9 ps, and detailed routing
took 7.7 ps off it. The ECO stage now repairs hold below its own margin of
7 ps, not only below zero. On ``larches_bfe`` it resized 26 cells, added 142
hold buffers and routed 331 nets again, which took the worst hold at FF to
+10.0 ps, now on a scan link, with setup at +29.6 ps. ``larches_bfe6``
(+8.8 ps) was left as routed.

Hold buffers of larches_bfe
===========================

``larches_bfe`` has 1,256 hold buffers against 716 in release 3.1. The ECO
stage gave 142 of them. Release 3.1's layout, rebuilt from c9c12a9 (its final
DEF matches its digest), gives the count by class beside release 3.2's:

.. list-table::
   :header-rows: 1

   * - Class (strict)
     - release 3.1 (r28)
     - release 3.2 (r29)
   * - scan link
     - 91
     - 224
   * - input port
     - 93
     - 132
   * - SRAM input
     - 319
     - 403
   * - functional register path
     - 213
     - 497
   * - total
     - 716
     - 1,256

The flow's logs show where the two layouts part. Synthesis maps every cell to
LVT. On release 3.1's netlist the setup repair at the floorplan stage found 7
endpoints at -33.5 ps (ideal clocks, in the SSB correlator) and in its course
moved 36,790 cells to RVT and added 164 hold buffers; the tree stage then
added 432 and global routing 284. On release 3.2's netlist no endpoint fails
at the floorplan stage, so that repair does nothing, and the cells stay LVT
until the power recovery after global routing. The tree stage then added 817
hold buffers against faster paths, and global routing 297. The final layouts
keep 3,946 LVT cells (release 3.1) and 11,317 (release 3.2).

An early recovery was tried on one build and not kept: the same threshold
swaps as after global routing, run after the floorplan with a setup margin of
10 ps, moved 29,398 cells to RVT before placement, but the later setup repairs
took many back and the layout still had 1,275 hold buffers. So the floorplan
swap alone does not explain the difference, and the count is left as it is,
within its limit of 1,876. The standard-cell power of 12.750 mW, within
0.041 mW of its bar, comes with it.

CI
==

``.ci/run`` with an empty HOME on a clean clone of 3223ed6, whose build inputs
are this release's, took 327 s on an otherwise idle machine: the checks part
193 s, ``larches_bfe``'s layout 254 s and ``larches_bfe6`` 326 s.

Release runs
============

``signoff run signoff/LEVEL.toml --release`` on each level, one after the
other, in the second build:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS larches_bfe6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both levels pass the release bars, with nothing open, in 510 s and 430 s, and
their figures are those of the ``--record`` runs in ``make signoff``.
