===========================================
r13: release 1.3
===========================================

Release 1.3 is commit ec4bf47. In a clean clone with ``build/`` empty,
``make signoff`` rebuilt the block from the RTL to the GDS through the ECO
stage, ran the whole sign-off with ``--record``, the own checks, the
hold-buffer, power and spare-cell reports and every planted fault, wrote and
checked the hand-off views, checked the memory derates against the layout and
made the metal-only trial on a copy. It took 1,401 s (23.4 minutes) on 15
cores and exited 0. Then ``signoff run signoff/larches_bfe.toml --release``
judged the same build against the release bars (490 s, exit 0). Nothing is
open: ``signoff/`` has no pending list, the bench has no pending row, and the
record check found every figure within 2% of ``runs/signoff.csv``, which the
run rewrote unchanged.

.. code-block:: text

   make signoff:
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slvt_share: PASS 1.6% SLVT, 663 of 41779 cells (limit 25%) on final.def
   clock_tree: PASS insertion 257.8 ps (limit 350), skew 35.9 ps (limit 80) over 7314 clk sinks at SS on final.def, SPEF
   broadcast_fanout: PASS worst 15 loads at u_lane_array.g_lane[0].u_lane.lane_w_imag_q[13]$_DFF_P_, over 1009 registers (limit 16) on final.def
   stage_slack_spread: PASS spread 53.8 ps, worst slacks 159.5 / 152.8 / 172.4 / 206.7 ps for mul_a, mul_b, acc, result (limit 150 ps) ...
   hold_buffers: PASS 837 hold buffers (limit 1876), 174 on scan links, 688 spares apart, on final.def
   power_groups: PASS standard cells 12.760 mW, hold buffers 0.038 mW, spares 0.001 mW, of 44.392 mW at TT, groups +0.0000 mW from power_mw, on final.def
   spare_cells: PASS 688 spares in 43 clusters, 1.65% of 41779 placed standard cells (1.32% of area), reach 20.8 um (INVx1) and 19.3 um (SDFHx1), on final.def
   every planted fault was caught
   every planted fault of the measurement reports was caught
   every planted fault of the spare cell report was caught
   corner_derates: PASS constraints/larches_bfe_sram_derates.sdc at least as pessimistic as measured
   handoff_views: PASS 25 signal ports (209 bits) and 2 supply pins agree in LEF, netlists and 3 Liberty views; ...
   metal-trial caught the fault: Metal ECO: instances added 1, removed 1, moved 1, new master 1

   signoff run --release:
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Between r12 and this commit only the documents changed, and nothing of them
reaches the layout. The final DEF is the one of r12 byte for byte, so the
figures, the spare plan as built, the metal-only trial and the caveats of
:doc:`r12_spare_cells` hold for this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (release 1.2)
     - r13 (release 1.3)
   * - setup slack func SS / TT / FF (ps)
     - +32.6 / +275.1 / +376.2
     - +25.0 / +272.2 / +361.0
   * - hold slack SS / TT / FF (ps)
     - +22.5 / +14.5 / +4.4
     - +19.9 / +11.4 / +2.0
   * - synthesized and placed cells
     - 38,300, 40,869
     - 38,300, 41,779
   * - spare cells
     - none
     - 688 (1.65%)
   * - hold buffers
     - 979
     - 837
   * - power on the workload, of it in standard cells (mW)
     - 44.5, 12.9
     - 44.4, 12.8
   * - die area (um2)
     - 24,147
     - 24,147
   * - rebuild with ``make signoff`` on 15 cores
     - 1,201 s
     - 1,401 s

The release was checked out by its commit, in a fresh clone that has no tags.
