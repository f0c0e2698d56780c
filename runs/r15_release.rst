===========================================
r15: release 1.4
===========================================

Release 1.4 is commit 181f60d. In a clean clone with ``build/`` empty,
``make signoff`` synthesized release 1.3's RTL from ``base/rtl/``, rebuilt
the base layout through the ECO stage, held it to the committed digest of
release 1.3's final layout, made the SATURATION change in metal with
``make metal``, ran the whole sign-off with ``--record``, the own checks, the
hold-buffer, power, spare-cell and layer reports and every planted fault, and
wrote and checked the hand-off views and the memory derates. It took 1,436 s
(23.9 minutes) on 15 cores and exited 0. Then
``signoff run signoff/larches_bfe.toml --release`` judged the same build
against the release bars (477 s, exit 0).

.. code-block:: text

   make signoff:
   base_digest: PASS 91927 components (41091 cells, 688 spares, 47226 fillers, 2912 taps, 10 macros), 1119 rows and the die area as in release 1.3, commit ec4bf47, run r13, ...
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock_tree: PASS insertion 258.0 ps (limit 350), skew 36.0 ps (limit 80) over 7331 clk sinks at SS on final.def, SPEF
   stage_slack_spread: PASS spread 35.7 ps, worst slacks 159.5 / 152.7 / 172.3 / 188.4 ps for mul_a, mul_b, acc, result (limit 150 ps) ...
   hold_buffers: PASS 837 hold buffers (limit 1876), 174 on scan links, 640 spares apart and 48 used, on final.def
   power_groups: PASS standard cells 12.791 mW, hold buffers 0.038 mW, 640 unused spares 0.001 mW, 48 used spares in their groups, of 44.423 mW at TT, ...
   spare_cells: PASS 688 spares in 43 clusters, 48 used, ..., of those left 53.9 um (NAND2x1) and 71.0 um (SDFHx1), on final.def
   metal_layers: PASS 48 nets added, 109 rerouted, masks changed V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, 91927 components compared, on final.def against base.def
   handoff_views: PASS ...; 211 pins and the size as in release 1.3 (ec4bf47); ...
   every planted fault was caught
   metal caught the fault: Metal ECO: instances added 1, removed 1, moved 1, new master 1

   signoff run --release:
   PASS  mutants      2 of 2 items passed, 469 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS larches_bfe: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base synthesis netlist and the base DEF came out byte for byte as release
1.3's in r13, and the final DEF as r14's, so the figures, the change as built
and the caveats of :doc:`r14_saturation` hold for this release. The record
check found every figure within 2% of ``runs/signoff.csv``, which the run
rewrote unchanged. Between r14 and this commit the bench gained the capture
timing from the frame parity, which this run's bench, coverage, mutation and
gate-level checks include, and the documents changed.

``signoff/pending`` holds one row of the project's own: the standard-cell
power is 0.017 mW over release 1.3's 12.760 mW plus the used spares' own
cells (r14). Sign-off judges no check under it, so the release run passed
with it listed.

Release 1.3 still builds from its commit: a clean clone of ec4bf47 with an
empty build gave, with ``make eco``, a final DEF byte for byte that of r13.

CI (``.ci/run``) on a clean clone of 181f60d with an empty ``HOME`` passed in
262 s.
