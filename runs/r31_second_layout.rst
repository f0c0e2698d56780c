===================================================
r31: release 3.3 with the spare strips, one miss
===================================================

Commit 409be84, in a clean clone beside the lock folder, with ``build/``
empty: ``make signoff``.

This is r30's commit with the lane spare lattice extended to the strips
between the outer codebook columns and the sample-bus pins (a228c3d) and the
digests of the layouts that gives.

.. code-block:: text

   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_groups: PASS standard cells 12.770 mW, hold buffers 0.054 mW, SATURATION 0.0120 mW, 1048 unused spares 0.001 mW ... of 44.400 mW at TT
   spare_cells: PASS 1048 spares in 115 clusters, ... after the trial of R22 on 8 lanes 20.5 um (INVx4) and 28.2 um (SDFHx1) from the lane array
   SIGNOFF PASS larches_bfe_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larches_bfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   spare_cells: PASS 901 spares in 101 clusters, ... after the trial of R22 on 6 lanes 20.0 um (XNOR2x1) and 25.6 um (SDFHx1) from the lane array
   corner_derates: FAIL FF hold 1.20 below measured 1.2564
   SIGNOFF PASS larches_bfe6_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff exit 2 after 4528 s

The spare strips mended r30's miss at both levels. Both final DEFs matched
their digests, and every sign-off and every other own check passed.

The memory derate check of ``larches_bfe6`` failed. It measures the kit's
FF/TT and SS/TT ratios of cell delays and timing checks at the layout's own
slews and loads, adds the typical view's 10%, and holds the committed table
to the result. The flops' hold checks moved by up to 1.142 from TT to FF, so
the check asked for 1.2564 against the table's 1.20. Release 3.3's clock tree
aims at 60 ps of clock-pin slew (f36e0cc), and the hold checks of the kit's
flops grow with the clock slew at FF. ``larches_bfe``'s table passed (1.1297
measured against 1.20).

The table was widened by ``make derates``' rule with the 5% spread of its
other entries: FF hold 1.35, every other entry unchanged (eb18cea). The
derivative's SRAM inputs are then held to a larger hold requirement at FF.
A rebuild with the new table kept ``larches_bfe``'s layout on its digest and
gave ``larches_bfe6`` 1,539 hold buffers, within the limit of 1,876. The
layouts of this run are not released. Release 3.3 is made in run r32.
