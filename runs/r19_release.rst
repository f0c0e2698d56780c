=====================================
r19: release 2.0, both levels
=====================================

Release 2.0 is commit b532557. In a clean clone with ``build/`` empty,
``make signoff`` built and judged both levels in 2,698 s (45.0 minutes) on 15
cores and exited 0. ``larches_bfe`` was rebuilt as release 1.4 (release 1.3's
base layout, held to its digest, then the metal change) and ``larches_bfe6``
from its RTL to its final layout:

.. code-block:: text

   base_digest: PASS 91927 components (41091 cells, 688 spares, 47226 fillers, 2912 taps, 10 macros), 1119 rows and the die area as in release 1.3, commit ec4bf47, run r13, sha256 54794761beb79526
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larches_bfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_tree: PASS insertion 258.0 ps (limit 350), skew 36.0 ps (limit 80) over 7331 clk sinks at SS on final.def, SPEF
   clock_tree: PASS insertion 257.8 ps (limit 350), skew 66.5 ps (limit 80) over 6345 clk sinks at SS on final.def, SPEF
   power_groups: PASS standard cells 12.791 mW, hold buffers 0.038 mW, 640 unused spares 0.001 mW, 48 used spares in their groups, of 44.423 mW at TT ...
   power_groups: PASS standard cells 8.743 mW, hold buffers 0.042 mW, 576 unused spares 0.001 mW, 0 used spares in their groups, of 62.793 mW at TT ...
   spare_cells: PASS 576 spares in 36 clusters, 0 used, 1.60% of 35993 placed standard cells (1.28% of area), reach 21.9 um (ICGx1) and 21.2 um (SDFHx1) ...
   handoff_views: PASS 25 signal ports (209 bits) and 2 supply pins agree in LEF, netlists and 3 Liberty views; LEF size 177.984 x 110.16 um is the die; 211 pins of its own ...

Every own check of both levels passed, and every planted fault was caught.
Both final DEFs came out byte for byte as those of r18's builds, and the
recorded figures matched ``runs/signoff.csv``, so the run left the file as it
was. Then, in the same clone, ``signoff run --release`` on each configuration
took 16.2 minutes for the two, and the record check found 18 of 18 figures
within 2% at each level:

.. code-block:: text

   SIGNOFF PASS larches_bfe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS larches_bfe6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4 still builds from its commit: ``make metal`` in a clean clone of
181f60d gave the same final DEF, byte for byte, as this build of
``larches_bfe``.

Not checked here
================

The things listed as open in the README stay open. The derivative's mutation
draw left five survivors in shared logic (two of 30, three of 20 in control),
none proved equivalent.
