========================================================
r18: both levels from an empty build, derivative derates
========================================================

Commit 4e91eeb, in a clean clone with ``build/`` empty: ``make signoff``,
which now builds and judges both levels, ``larches_bfe`` as release 1.4 and
then ``larches_bfe6`` from its RTL. It was stopped in the derivative's part,
because the same check on the derivative's layout had just failed elsewhere
(below). ``larches_bfe``'s part ran to its end:

.. code-block:: text

   base_digest: PASS 91927 components (41091 cells, 688 spares, 47226 fillers, 2912 taps, 10 macros), 1119 rows and the die area as in release 1.3, commit ec4bf47, run r13, sha256 54794761beb79526
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock_tree: PASS insertion 258.0 ps (limit 350), skew 36.0 ps (limit 80) over 7331 clk sinks at SS on final.def, SPEF
   stage_slack_spread: PASS spread 35.7 ps, worst slacks 159.5 / 152.7 / 172.3 / 188.4 ps for mul_a, mul_b, acc, result (limit 150 ps) ...
   hold_buffers: PASS 837 hold buffers (limit 1876), 174 on scan links, 640 spares apart and 48 used, on final.def
   power_groups: PASS standard cells 12.791 mW, hold buffers 0.038 mW, 640 unused spares 0.001 mW, 48 used spares in their groups, of 44.423 mW at TT ...
   metal_layers: PASS 48 nets added, 109 rerouted, masks changed V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, 91927 components compared, on final.def against base.def
   corner_derates: PASS constraints/larches_bfe_sram_derates.sdc at least as pessimistic as measured

Every figure of ``larches_bfe`` is release 1.4's (r14): the shared scripts,
settings and constraints that the derivative changed left the base on its
digest, and ``equiv`` and ``rtl`` passed against the current RTL. A clean
clone of release 1.4's commit, 181f60d, gave by ``make metal`` the same final
DEF, byte for byte, as this build.

The derivative's derates
========================

The project's derate check, run on the derivative for the first time, failed
on r17's layout:

.. code-block:: text

   corner_derates: FAIL SS late 1.75 below measured 1.7516; SS hold 1.75 below measured 1.7846; bound late 1.75 below measured 1.7516; bound hold 1.75 below measured 1.7846

The kit's ratio of the SRAMs' SS to typical read delay, measured on the
derivative's own cells, slews and loads with the 10% of a typical-only view,
is 1.7516, and of their hold 1.7846. The eight-lane table's 1.75 was a little
optimistic for it. The shared table could not be widened without moving
release 1.3's base layout (review findings R14 and R20), so the derivative
got its own: its mode files ``constraints/larches_bfe6_func.sdc`` and
``_shift.sdc`` name ``constraints/larches_bfe6_sram_derates.sdc`` and then
source the shared ones. ``make TOP=larches_bfe6 derates`` wrote the table,
widened from the eight-lane one, at 1.80 for the late delay and the hold at
SS. ``larches_bfe``'s rebuild with the changed shared constraints still
matched its digest.

The derivative's layout was built again with its table (commit 0e5ab2d) and
signed off with its figures recorded in ``runs/signoff.csv``:

.. code-block:: text

   ECO before  setup WNS    18.5 ps, hold WNS     8.5 ps, limits broken: slew 0, capacitance 0, fanout 0
   SIGNOFF PASS larches_bfe6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_latency_cycles=16 bench_period_cycles=9 synth_cells=32598 die_area_um2=19607 ... power_mw=62.793 setup_slack_ns=0.023235 hold_slack_ns=0.007368 ...
   drop/VDD 1.347 % (at most 3), 9.43 mV at u_bfe.u_scheduler.u_queue.u_macro (88.963, 98.16)
   corner_derates: PASS constraints/larches_bfe6_sram_derates.sdc at least as pessimistic as measured
   clock_tree: PASS insertion 257.8 ps (limit 350), skew 66.5 ps (limit 80) over 6345 clk sinks at SS on final.def, SPEF
   stage_slack_spread: PASS spread 65.7 ps, worst slacks 171.3 / 146.1 / 186.1 / 211.8 ps for mul_a, mul_b, acc, result (limit 150 ps) ...
   hold_buffers: PASS 851 hold buffers (limit 1876), 154 on scan links, 576 spares apart and 0 used, on final.def
   power_groups: PASS standard cells 8.743 mW, hold buffers 0.042 mW, 576 unused spares 0.001 mW, 0 used spares in their groups, of 62.793 mW at TT ...
   spare_cells: PASS 576 spares in 36 clusters, 0 used, 1.60% of 35993 placed standard cells (1.28% of area), reach 21.9 um (ICGx1) and 21.2 um (SDFHx1) ...
   floorplan: PASS 113 items
   handoff_views: PASS ... 211 pins of its own, none frozen; scan order of 16 chains (6941 flops) as traced in the netlist; ... (worst 0.7 ps, TT ctl_out_valid clock to output, late)

.. list-table::
   :header-rows: 1

   * - larches_bfe6
     - r17, shared table
     - r18, own table
   * - setup, SS
     - +29.0 ps
     - +23.2 ps
   * - hold, FF
     - +4.2 ps
     - +7.4 ps
   * - hold buffers
     - 971
     - 851
   * - clock skew (own check)
     - 42.0 ps
     - 66.5 ps
   * - stage slack spread
     - 45.5 ps
     - 65.7 ps
   * - power on the workload
     - 62.72 mW
     - 62.79 mW
   * - IR drop, VDD
     - 1.35%
     - 1.35%

The stricter table cost 5.8 ps of setup, and every target still holds with
room. The skew grew by 24.5 ps, to 66.5 of the 80 ps allowed; it is the
figure that would bind first in a later change. Scan shift (16 chains),
X after reset on the RTL and the final netlist, the scheduler unit check,
SLVT (1.4%), broadcast fan-out (15) and every planted fault passed as well.
The figures of the r17 column come from the own checks run on r17's layout
before the merge of the checks, in a scratch build.

CI on commit 4e91eeb failed after 702 s: the equivalence step for the
derivative read its RTL with ``larches_bfe`` as the top and the eight-lane
macros, so it found no ``fakeram_256x128`` bank wrapper to build. The step now
takes the level's top and macros, and proves the derivative's placed netlist
equal to its RTL with its 14 macros as boxes. CI on commit db5ac68 with an
empty HOME then passed in 827 s, its first run with the derivative and the
base rebuild.
