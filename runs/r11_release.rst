===========================================
r11: release 1.2
===========================================

Release 1.2 is commit 5b122dd. In a clean clone with ``build/`` empty,
``make signoff`` rebuilt the block from the RTL to the GDS through the ECO
stage, ran the whole sign-off with ``--record``, the own checks, the
hold-buffer and power reports and every planted fault, wrote and checked the
hand-off views and checked the memory derates against the layout. It took
1,201 s (20.0 minutes) on 15 cores and exited 0. Then ``signoff run
signoff/larches_bfe.toml --release`` judged the same build against the release
bars (398 s, exit 0). Nothing is open: ``signoff/`` has no pending list, the
bench has no pending row, and the record check found every figure within 2%
of ``runs/signoff.csv``, which the run rewrote unchanged.

.. code-block:: text

   make signoff:
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slvt_share: PASS 1.9% SLVT, 781 of 40869 cells (limit 25%) on final.def
   clock_tree: PASS insertion 265.3 ps (limit 350), skew 39.9 ps (limit 80) over 7314 clk sinks at SS on final.def, SPEF
   broadcast_fanout: PASS worst 15 loads at u_lane_array.g_lane[0].u_lane.lane_w_imag_q[13]$_DFF_P_, over 1009 registers (limit 16) on final.def
   stage_slack_spread: PASS spread 115.6 ps, worst slacks 162.3 / 132.8 / 198.6 / 248.3 ps for mul_a, mul_b, acc, result (limit 150 ps) ...
   hold_buffers: PASS 979 hold buffers (limit 1876), 201 on scan links, on final.def
   power_groups: PASS standard cells 12.862 mW, hold buffers 0.033 mW, of 44.494 mW at TT, groups +0.0000 mW from power_mw, on final.def
   every planted fault was caught
   every planted fault of the measurement reports was caught
   corner_derates: PASS constraints/larches_bfe_sram_derates.sdc at least as pessimistic as measured
   corner_derates caught the fault: corner_derates: FAIL SS late 1.10 below measured 1.7360
   handoff_views: PASS 25 signal ports (209 bits) and 2 supply pins agree in LEF, netlists and 3 Liberty views; ...

   hand-off sessions:
   SRAM derates at SS: late 1.75 early 0.90 setup 2.25 hold 1.75
   SRAM derates at FF: late 1.10 early 0.45 setup 1.30 hold 1.15
   SRAM derates at TT: late 1.10 early 0.90 setup 1.10 hold 1.10

   signoff run --release:
   PASS  mutants      2 of 2 items passed, 392 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Between r10 and this commit only the documents changed, and nothing of them
reaches the layout. The layout is the one of r10 to the last figure, so the
figures, worst paths and caveats of :doc:`r10_hold_power` hold for this
release.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (release 1.1)
     - r11 (release 1.2)
   * - setup slack func SS / TT / FF (ps)
     - +32.6 / +271.2 / +377.8
     - +32.6 / +275.1 / +376.2
   * - hold slack SS / TT / FF (ps)
     - +27.1 / +13.3 / +4.3
     - +22.5 / +14.5 / +4.4
   * - synthesized and placed cells
     - 40,280, 46,257
     - 38,300, 40,869
   * - hold buffers
     - 3,752
     - 979
   * - power on the workload, of it in standard cells (mW)
     - 46.6, 15.0
     - 44.5, 12.9
   * - die area (um2)
     - 24,147
     - 24,147
   * - rebuild with ``make signoff`` on 15 cores
     - 1,037 s
     - 1,201 s

The release was checked out by its commit, in a fresh clone that has no tags.
