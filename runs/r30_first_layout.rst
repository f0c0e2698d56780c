==========================================
r30: release 3.3's first layout, one miss
==========================================

Commit a58c9fb, in a clean clone beside the lock folder, with ``build/``
empty: ``make signoff``.

Release 3.3 mends the scheduler at the first strobe after reset. Release 3.2
examined the head alone there, so a command due at symbol 0 behind a late
head was swept as late in symbol 0 and its beam was lost. The first strobe is
now examined as any restart (2171223). The model, the locked ``scheduler``
cases and the testbench follow the same rule, and the boundary run's new
first-strobe tests fail on release 3.2's scheduler (70c954e, a272551).

Three flow changes came from trial layouts of the mended RTL, each judged by
a partial sign-off (slack, electrical, clocks and power) before this run:

* On ``larches_bfe6`` the root of the scan enable tree drove nine trunks
  across the die, and two trunk inputs saw 328 ps of slew at SS against 320.
  Mains of up to three trunks now stand under the root (7faa2a6).
* On ``larches_bfe`` the router merged the four synchronizers' ``test_mode_n``
  nets under one INVx1 with ten loads, and sign-off found 478 ps of slew at SS.
  ``test_mode`` is a constant in both modes, so the flow's timer gave those
  nets no slew. The ECO stage now judges and repairs the electrical limits with
  that case analysis lifted (67a3bac).
* The standard cells of ``larches_bfe`` drew 12.945 mW against the bar of
  12.791. The difference from release 3.2 lay in the clock tree alone (459
  cells and 2.76 mW, against 448 and 2.57 mW). The tree builder aimed at the
  libraries' 37.5 ps of clock-pin slew, while the worst pin saw 33 ps at TT
  against sign-off's 60. The leaves now aim at 60 ps at SS (f36e0cc).

.. code-block:: text

   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold_buffers: PASS 1145 hold buffers (limit 1876), 136 on scan links, 948 spares apart and 0 used, on final.def
   power_groups: PASS standard cells 12.512 mW, hold buffers 0.058 mW, SATURATION 0.0120 mW, ... of 44.142 mW at TT
   SIGNOFF PASS larches_bfe_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larches_bfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   spare_cells: FAIL after the trial of R22 AO22x1 reach 25.9 um over 25 at u_bfe.u_lane_array._0928_ (160.35, 47.38) ...
   SIGNOFF PASS larches_bfe6_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff exit 2 after 5011 s

Every sign-off passed, both final DEFs matched the digests written before
the run, and every other own check and planted fault passed. The spare-cell
report of ``larches_bfe6`` failed, and with it the planted faults of that
report, which first run it on the unchanged layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe
     - larches_bfe6
   * - setup at SS (ps)
     - +23.1
     - +29.2
   * - hold at SS / FF (ps)
     - +20.4 / +8.6
     - +26.5 / +8.3
   * - hold buffers
     - 1,145
     - 1,258
   * - standard cells on the workload (mW)
     - 12.512
     - 8.613
   * - worst clock-pin slew at TT (ps)
     - 44.0
     - 41.5
   * - reach from the lane array after the R22 trial, logic and flop (um)
     - 20.8 / 28.3
     - 25.9 (AO22, over 25) / 26.8

Spare reach after the trial
===========================

The trial takes from each lane the AO22 and INVx1 nearest its chain
register. At ``larches_bfe6`` one of lane 5's chain registers stood at
(162, 46) um, in the strip between the east outer codebook column and the
sample-bus pins, where only the full lattice has clusters, 18 um apart. The
trial took that cluster's AO22, and the lane-array cell ``_0928_`` beside it
was then 25.9 um from the next one. The output chain's last registers stand
in those strips by design, next to the pins they drive, so the lane lattice
now covers both strips too (a228c3d). The layout of this run is not
released. Release 3.3 is made from a228c3d and its digests, in run r31.
