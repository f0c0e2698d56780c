===========================================
r07: release 1.0
===========================================

Release 1.0 is commit 960b876. In a clean clone with ``build/`` empty,
``make signoff`` rebuilt the block from the RTL to the GDS through the ECO
stage, ran the whole sign-off with ``--record``, the own checks and their
planted faults, and wrote and checked the hand-off views (886 s, exit 0).
Then ``signoff run signoff/larches_bfe.toml --release`` judged the same build
against the release bars (425 s, exit 0). Nothing is open: ``signoff/`` has no
pending list, and the record check found every figure within 2% of
``runs/signoff.csv``.

.. code-block:: text

   make signoff:
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: PASS 16 of 16 chains shift a 64-bit pattern in exactly their length (up to 616 flops) on final.v
   x_after_reset: PASS 19 control outputs and registers known for 400 cycles after reset and strobe
   slvt_share: PASS 1.2% SLVT, 546 of 45098 cells (limit 25%) on final.def
   clock_tree: PASS insertion 272.3 ps (limit 350), skew 33.3 ps (limit 80) over 7285 clk sinks at SS on final.def, SPEF
   broadcast_fanout: PASS worst 15 loads at u_lane_array.g_lane[0].u_lane.lane_w_imag_q[13]$_DFF_P_, over 1009 registers (limit 16) on final.def
   stage_slack_spread: PASS spread 81.2 ps, worst slacks 136.0 / 172.0 / 166.1 / 217.2 ps for mul_a, mul_b, acc, result (limit 150 ps) at SS on final.def, propagated clocks, SPEF
   the floorplan check caught every planted fault
   every planted fault was caught
   handoff_views: PASS 25 signal ports (209 bits) and 2 supply pins agree in LEF, netlists and 3 Liberty views; LEF size 196.128 x 123.12 um is the die; 24 figures at 4 ports within 3 ps of the layout (worst 0.3 ps, TT ctl_out_valid clock to output, late)

   signoff run --release:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is the one of r06 to the last figure, because the flow repeats
exactly with its thread counts pinned and nothing that reaches the layout
changed between the two commits. The figures, worst paths and caveats of
:doc:`r06_closure` therefore hold for this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - setup slack func SS / TT / FF (ps)
     - +38.6 / +235.0 / +337.3
     - +38.6 / +235.0 / +337.3
   * - hold slack SS / TT / FF (ps)
     - +21.1 / +11.9 / +4.4
     - +21.1 / +11.9 / +4.4
   * - synthesized and placed cells
     - 40,164, 45,098
     - 40,164, 45,098
   * - power on the workload (mW)
     - 46.9
     - 46.9
   * - die area (um2)
     - 24,147
     - 24,147

Hand-off views
==============

``build/handoff/manifest.sha256`` names commit 960b876 with no file changed
since it, and holds the SHA-256 of each view. The first 16 digits of each:

.. code-block:: text

   e0594d245e5537f8  gds/larches_bfe.gds
   7582d11711634f4c  lef/larches_bfe.lef
   60ca615e4ed08ecc  lib/larches_bfe_ss.lib
   3dfa6c97b9aa0079  lib/larches_bfe_ff.lib
   d69ac15662309cd4  lib/larches_bfe_tt.lib
   aba8ac7454736232  netlist/larches_bfe.v
   dc7fed932bc57d06  netlist/larches_bfe_supply.v
   6e2cf1f4d2d61024  spef/larches_bfe_ss.spef
   0addddea528b3db1  spef/larches_bfe_ff.spef
   0aceefb13480b589  spef/larches_bfe_tt.spef
   e2415badc40518ea  sdc/larches_bfe_func_ss.sdc
   5ba49b69a81dfac2  sdc/larches_bfe_shift_ss.sdc

Further draws
=============

After the release, ``signoff run --only drc,mutants`` with ``--seed 1`` and
``--seed 2`` on the same build drew other DRC windows and other mutants. The
DRC passed in both (52 more windows each, drawn at random, so they may
overlap). The mutation check left four mutants alive in each (seed 1: 28 of
30, and 18 of 20 in control; seed 2: 26 of 30, and 20 of 20), above the
bars. Four of the eight are caught by tests added
after the release, and four can't reach a pin (see the specification's
verification section). The release's own bench is unchanged by this.

What stays open
===============

Nothing in the sign-off. These are limits of what was judged, not open
items:

* Every SRAM view is typical-only, so SRAM-path timing, power and IR drop are
  estimates. The worst setup path (+38.6 ps) goes through the command queue's
  macro and holds while its real SS access is at most 1.28 times the typical.
* The DRC deck ran on 52 of the die's 260 windows, and markers in 15 rules
  that stock blocks also break are not judged. ASAP7 has no LVS deck, so LVS
  traced metal to cell pins without device extraction.
* The timing models' clock-to-output arcs carry no on-chip-variation derate,
  and the models leave out the clock-crossing bounds (see
  ``doc/integration.rst``).
* The fanout check counts only the broadcast groups that the fanout limit
  names.
