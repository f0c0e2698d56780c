===================================
r28: release 3.1 from a clean clone
===================================

Commit c9c12a9, in a clean clone beside the lock folder, with ``build/``
empty: ``make signoff``, which builds both macros from their RTL and judges
each in full, then ``signoff run signoff/LEVEL.toml --release`` on each
configuration in the same build.

.. code-block:: text

   equiv-release-1-4: Verdict: EQUIVALENT (exit 0) ...
   lane_count: PASS 6 and 8 lanes elaborate, and 7 stops with: LANES is 7, but the supported lane counts are 6 and 8
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold_buffers: PASS 716 hold buffers (limit 1876), 91 on scan links, 948 spares apart and 0 used, on final.def
   power_groups: PASS standard cells 12.343 mW, hold buffers 0.028 mW, SATURATION 0.0114 mW, 948 unused spares 0.001 mW ...
   handoff_views: PASS ... 1218 figures at 203 ports within 3 ps of the layout ...
   layout_digest: PASS 91567 components ... as in release 3.1, run r28
   layout_digest: PASS the die, macros as in release 1.3, commit ec4bf47, run r13
   SIGNOFF PASS larches_bfe_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS larches_bfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold_buffers: PASS 1351 hold buffers (limit 1876), 197 on scan links, 806 spares apart and 0 used, on final.def
   handoff_views: PASS ... 1218 figures at 203 ports within 3 ps of the layout ...
   layout_digest: PASS 76569 components ... as in release 3.1, run r28
   SIGNOFF PASS larches_bfe6_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   exit 0 after 8972 s
   --release:
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS larches_bfe6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both macros and both revision trials gave SIGNOFF PASS, every own check and
report passed, and every planted fault was caught at both levels, the new
view-check faults among them. ``make signoff`` exited 0 after 149.5 minutes,
the first clean exit since release 2.0. ``signoff/pending`` is empty. Both
final DEFs matched the digests committed before the run, which had been
written from a rebuild of the same flow, so the flow gave the same layouts
twice.

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe
     - larches_bfe6
   * - setup at SS (ps)
     - +31.2
     - +30.8
   * - hold at SS / FF (ps)
     - +21.9 / +5.6
     - +22.9 / +4.9
   * - scan shift setup at SS (ns)
     - +7.27
     - +7.19
   * - insertion / skew, own check (ps)
     - 283.1 / 39.7
     - 277.7 / 49.5
   * - hold buffers
     - 716
     - 1,351
   * - standard cells on the workload (mW)
     - 12.343 (bar 12.791)
     - 8.793
   * - power on the workload (mW)
     - 43.98
     - 62.85
   * - IR drop, VDD
     - 1.24%
     - 1.35%
   * - spares, share
     - 948, 2.25%
     - 806, 2.20%
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

The worst hold at FF is at an input port on both macros (``donor_rx_data[1]``
and ``access_rx_data[18]``), whose minimum input delay is 0. It is smaller
than release 3.0's (+9.0 and +7.2 ps), because the repairs no longer pad
paths through joined gate inputs (r27).

CI
==

``.ci/run`` with an empty HOME on a clean clone took 1,065 s on 5f78aed in one
chain, with the machine lightly shared (load about 4): ``larches_bfe``'s
sign-off checks 255 s, its synthesis and placement 77 s, equivalence 23 s,
early sign-off 134 s, ``larches_bfe6``'s checks 96 s, its synthesis and
placement 59 s, equivalence 13 s, early sign-off 105 s, and the two final
layouts with their digests 153 s and 141 s. The three parts now run side by
side. On the new ``ci`` target with these layouts' digests it passed in 984 s
while this machine also ran a whole sign-off (parts 652, 799 and 981 s). It
was not measured alone after the change, for want of an idle window before
the release; the landing's CI gives that time.

Release runs
============

.. code-block:: text

   signoff run signoff/larches_bfe.toml --release: SIGNOFF PASS larches_bfe: 29 passed; record 18 of 18; 992 s
   signoff run signoff/larches_bfe6.toml --release: SIGNOFF PASS larches_bfe6: 29 passed; record 18 of 18; 740 s
