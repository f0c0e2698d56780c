===========================================
r09: release 1.1
===========================================

Release 1.1 is commit 1b1ab06 (tag ``release-1.1``). In a clean clone with
``build/`` empty, ``make signoff`` rebuilt the block from the RTL to the GDS
through the ECO stage, ran the whole sign-off with ``--record``, the own
checks and their planted faults, wrote and checked the hand-off views and
checked the memory derates against the layout. It took 1,037 s (17.3 minutes)
on 15 cores and exited 0. Then ``signoff run signoff/larches_bfe.toml
--release`` judged the same build against the release bars (421 s, exit 0).
Nothing is open: ``signoff/`` has no pending list, the bench has no pending
row, and the record check found every figure within 2% of
``runs/signoff.csv``.

.. code-block:: text

   make signoff:
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: PASS 16 of 16 chains shift a 64-bit pattern in exactly their length (up to 616 flops) on final.v
   x_after_reset: PASS 19 control outputs and registers known for 400 cycles after reset and strobe
   scheduler_unit: PASS 25 cases, every bit of both compares on a head returning from the queue
   slvt_share: PASS 1.4% SLVT, 660 of 46257 cells (limit 25%) on final.def
   clock_tree: PASS insertion 270.0 ps (limit 350), skew 32.7 ps (limit 80) over 7314 clk sinks at SS on final.def, SPEF
   broadcast_fanout: PASS worst 16 loads at u_lane_array.g_lane[0].u_lane.lane_x_real_q[11]$_DFF_P_, over 1009 registers (limit 16) on final.def
   stage_slack_spread: PASS spread 63.7 ps, worst slacks 168.3 / 147.7 / 170.8 / 211.5 ps for mul_a, mul_b, acc, result (limit 150 ps) at SS on final.def, propagated clocks, SPEF
   check-scheduler caught the fault: scheduler_unit: FAIL 13 of 25 cases: frame_2047_bit10 frame_1120_bit10 symbol_1120_bit0 ...
   every planted fault was caught
   corner_derates: PASS constraints/larches_bfe_sram_derates.sdc at least as pessimistic as measured
   corner_derates caught the fault: corner_derates: FAIL SS late 1.10 below measured 1.7480
   handoff_views: PASS 25 signal ports (209 bits) and 2 supply pins agree in LEF, netlists and 3 Liberty views; ... (worst 0.3 ps, SS ctl_out_valid clock to output, late)

   hand-off sessions:
   SRAM derates at SS: late 1.75 early 0.90 setup 2.25 hold 1.75
   SRAM derates at FF: late 1.10 early 0.50 setup 1.30 hold 1.15
   SRAM derates at TT: late 1.10 early 0.90 setup 1.10 hold 1.10

   signoff run --release:
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Between r08 and this commit only the own checks, a log line of the hand-off
sessions and the documents changed, and nothing of them reaches the layout.
The layout is the one of r08 to the last figure, and ``runs/signoff.csv``
came out the same. The figures, worst paths, derates and caveats of
:doc:`r08_corner_derates` therefore hold for this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (release 1.0)
     - r09 (release 1.1)
   * - setup slack func SS / TT / FF (ps)
     - +38.6 / +235.0 / +337.3
     - +32.6 / +271.2 / +377.8
   * - hold slack SS / TT / FF (ps)
     - +21.1 / +11.9 / +4.4
     - +27.1 / +13.3 / +4.3
   * - synthesized and placed cells
     - 40,164, 45,098
     - 40,280, 46,257
   * - power on the workload (mW)
     - 46.9
     - 46.6
   * - die area (um2)
     - 24,147
     - 24,147
   * - rebuild with ``make signoff`` on 15 cores
     - 886 s
     - 1,037 s

The scheduler unit check and its planted fault ran for the first time in a
whole build here. The mutation check of sign-off left the same two survivors
as in r08, both in the control draw (18 of 20 caught there, 30 of 30 in all),
and the specification's Verification section gives their reasons. On the
same build, ``signoff run --only mutants --seed 1`` and ``--seed 2`` left only
the four mutants of those draws that cannot reach a pin (29 of 30 and 28 of 30
caught, 19 of 20 and 20 of 20 in control), as on release 1.0 once its added
tests were in.

Release 1.0 was rebuilt from tag ``release-1.0`` through the ECO stage and
the hand-off views during this work, and served as the layout on which the
memory derates were first measured and the failing paths were read.
