===================================
r25: release 3.0 from a clean clone
===================================

Commit a3a60d0, in a clean clone beside the lock folder, with ``build/``
empty: ``make signoff``, which builds both macros from their RTL and judges
each in full, then ``signoff run signoff/LEVEL.toml --release`` on each
configuration in the same build.

.. code-block:: text

   equiv-release-1-4: Verdict: EQUIVALENT (exit 0) ...
   equiv-release-1-4 caught the fault: points that differ ... _32809_[8]:data, _32809_[9]:data
   lane_count: PASS 6 and 8 lanes elaborate, and 7 stops with: LANES is 7, but the supported lane counts are 6 and 8
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_groups: PASS standard cells 12.488 mW, hold buffers 0.029 mW, SATURATION 0.0114 mW, 948 unused spares 0.001 mW ...
   spare_cells: PASS 948 spares in 95 clusters ... after the trial of R22 on 8 lanes 20.5 um (INVx4) and 31.3 um (SDFHx1) from the lane array
   layout_digest: PASS the die, macros as in release 1.3, commit ec4bf47, run r13
   revision_change: bit 0 moves from u_control.u_registers.u_revision.g_bit[0].u_tie_low to u_control.u_registers.u_revision.g_bit[0].u_tie_high, 0.972 um apart
   SIGNOFF PASS larches_bfe_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larches_bfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larches_bfe6_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   --release:
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS larches_bfe6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both macros and both revision trials gave SIGNOFF PASS, and
``--release`` gave SIGNOFF PASS on both configurations, with the record 18 of
18 on each. Every own check and report passed and every planted fault was
caught at both levels, but for one check: the view check failed at both
levels on the early clock-to-output arc of ``ctl_out_valid`` (13.6 ps at SS on
``larches_bfe``, 15.0 ps on ``larches_bfe6``, against 3 ps), as in r23. It
stands in ``signoff/pending``, and ``make signoff`` therefore exited with
status 2, after 158.5 minutes on 15 cores, which it shared with the two
``--release`` runs and a CI run.

Both final DEFs came out byte for byte as those of r23c, which had been built
from the same inputs at commit ec80043. Their digests, written from these
layouts, are committed in ``digests/``, and CI (``.ci/run`` with an empty
HOME, on a clean clone of the commit that adds them) rebuilt both layouts and
held them to the digests: exit 0 in 1,756 s, while this run shared the
machine.

Each trial moved bit 0 of the revision from its TIELO to the TIEHI beside it
(0.97 um away on ``larches_bfe``, 0.16 um on ``larches_bfe6``) in metal alone:
one net added and one rerouted, the masks V1 to M4 changed on ``larches_bfe``
and V1 and M2 on ``larches_bfe6``, no component moved, added, removed or
resized, and V0 and every layer below as in the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe
     - larches_bfe6
   * - setup at SS (ps)
     - +28.0
     - +30.8
   * - hold at SS / FF (ps)
     - +23.9 / +9.0
     - +24.5 / +7.2
   * - insertion / skew, own check (ps)
     - 263.8 / 31.1
     - 272.3 / 45.6
   * - hold buffers
     - 775
     - 1,462
   * - standard cells on the workload (mW)
     - 12.488 (bar 12.791)
     - 8.820
   * - power on the workload (mW)
     - 44.12
     - 62.87
   * - spares, share
     - 948, 2.25%
     - 806, 2.19%
   * - cells synthesized / placed
     - 38,526 / 42,159
     - 32,714 / 36,821
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
