=============================================
r10: hold-buffer and power recovery
=============================================

Release 1.1 carried 3,752 hold buffers in 46,257 placed cells (8.1%), and no
report said which paths they served. Two reports now measure this:
``make report-hold-buffers`` classes every hold buffer by the driver and loads
of its chain, and ``make report-power`` groups sign-off's per-instance power
on the workload and adds leakage at SS from a session of its own. Both were
first run on release 1.1, rebuilt from commit 1b1ab06 in a clean clone
(``make signoff``, SIGNOFF PASS, the same figures as r09), before anything was
changed.

Commit 79712b0, in a clean clone with ``build/`` empty: ``make signoff``
(synthesis through the ECO stage, ``signoff run --record``, the own checks, the
two reports, every planted fault, the hand-off views and their check, the
derate check) took 19.9 minutes on 15 cores and exited 0.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 91 (control): rtl/bfe_scheduler.sv:114: '~a[bit_index]' stuck at 0 ...
           note: survivor 104 (control): rtl/bfe_scheduler.sv:165: '~sweep_q' stuck at 1 ...
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   hold_buffers: PASS 979 hold buffers (limit 1876), 201 on scan links, on final.def
   power_groups: PASS standard cells 12.862 mW, hold buffers 0.033 mW, of 44.494 mW at TT, groups +0.0000 mW from power_mw, on final.def
   clock_tree: PASS insertion 265.3 ps (limit 350), skew 39.9 ps (limit 80) over 7314 clk sinks at SS on final.def, SPEF
   broadcast_fanout: PASS worst 15 loads at u_lane_array.g_lane[0].u_lane.lane_w_imag_q[13]$_DFF_P_, over 1009 registers (limit 16) on final.def
   stage_slack_spread: PASS spread 115.6 ps, worst slacks 162.3 / 132.8 / 198.6 / 248.3 ps for mul_a, mul_b, acc, result (limit 150 ps) at SS on final.def, propagated clocks, SPEF
   slvt_share: PASS 1.9% SLVT, 781 of 40869 cells (limit 25%) on final.def
   corner_derates: PASS constraints/larches_bfe_sram_derates.sdc at least as pessimistic as measured

Scan shift (16 of 16 chains), X after reset, the scheduler unit check, the
floorplan (88 items) and the hand-off views passed too, and every planted
fault was caught, the four of the new reports among them. The sign-off figures
are in ``runs/signoff.csv``, recorded by this run.

Three earlier whole runs of this release's commits led here, each in a clean
clone. The run of commit 1704a94 exited 2 on two own checks. The power
report's leakage session still read the flow's slow library list, which now
names SRAM corner views that exist only in the flow's build folder; it reads
the typical views now. And ``make check-derates`` failed the table's FF early
derate of 0.50: the least FF/TT delay ratio of that layout's cells was 0.534
(0.709 at the 1st percentile), which with the 10% asks for 0.481. ``make
derates`` widened the entry to 0.45 (commit 9ad99e6), and the layout did not
move with it, since no path from a macro is near its hold limit at FF. The runs
of commits 9ad99e6 and 9b11cec passed everything, and their figures are rows
of the table of steps below.

Causes and fixes
================

**Scan links.** The chains were stitched by location after the first global
placement, before the clock tree existed. 2,611 of the 7,898 links of release
1.1 ran between flops on different leaf nets, and the skew at FF cost 2,013
buffers on 1,978 links. ``flow/scan_restitch.tcl`` takes the chains apart once
the tree is built and walks each domain's leaf nets in columns, up one and
down the next, with the flops of each leaf nearest first. The walk is cut into
15 balanced ``clk`` chains of 486 or 487 flops and the ``fabric_clk`` chain of
616. Links across leaf nets fell from 3,237 to 427 on this layout. Most of the
181 links that still carry a buffer join flops of one leaf, where the buffer
holds the flop's own hold time against the 8 ps uncertainty and the margin.

**SRAM inputs, derates.** The flow times SS and FF in one session, and with
the typical SRAM views it could hold one derate for each arc: the bounding
row, with the SS hold derate of 1.75 at FF (87.5 ps of hold where sign-off
asks 57.5 ps). ``flow/sram_views.py`` now writes corner views of the three
macros with each corner's row in their tables (SS at the slow corner, FF at
the fast one), and the constraints derate only the typical views, which
sign-off and every single-corner session still read. This alone took the flow
from 3,752 to 2,942 hold buffers on the release 1.1 netlist.

**SRAM inputs, clock.** Each SRAM had a clock buffer of its own, driven from
the net above the nearest register leaf. The buffer and its wire clocked the
macros after the registers that write them (33 ps of skew on the worst SRAM
input hold path at FF), and the SRAM pins were the latest sinks of the tree.
The buffer now hangs one level higher, so the macros are clocked with the
registers: 10 ps of skew on that path, insertion 289.5 to 265.3 ps and skew
50.0 to 39.9 ps at SS, and 887 to 432 buffers at the SRAM inputs. The SRAM
inputs keep +97.9 ps of setup at SS and the reads +80.8 ps.

**Margins.** Every repair aimed at 15 ps of hold. The global-route hook and
the ECO stage now write each endpoint's hold slack at the fast corner, and
``flow/hold_step.py`` compares them. Over the 8,609 endpoints that repair left
within 30 ps, extraction moved the slack by -0.1 ps at the median, -3.8 ps at
the 1st percentile and -8.9 ps at the 0.1st, so ``HOLD_SLACK_MARGIN`` is 9 ps.
From the flow's extraction to sign-off's, the step was -0.4 ps at the median
and -6.8 ps at worst, so ``ECO_HOLD_MARGIN`` is 7 ps. The ECO stage found
nothing to repair in every run.

**Clock gates.** The hold buffers drew only 0.118 mW on the workload, so
removing them saves little. Registers took 7.64 mW, and two groups reloaded an
unchanged value at every edge: the lanes' shift decode and select registers
(672 flops, 0.90 mW) and the FIFO words behind their write multiplexers
(1,056 flops, 0.89 mW). The shift copy now loads only when the sequencer's
shift differs from it, the registers decoded from it only in the cycle after
it changed, the select registers only when the codebook's select differs, and
each FIFO word has its own clock gate opened by a write to it. Each register
still holds what it would have loaded from the free clock, so the locked
bench, the X-after-reset check and the equivalence check pass unchanged.
Registers took 5.86 mW after this.

**Recovery by slack.** The flow's own power-recovery step stops at a power
report that needs one corner named where two are loaded, so the global-route
hook calls ``repair_timing -recover_power 100`` itself, to a setup margin of
10 ps, and repairs hold to 9 ps once more after it. With all its moves, the
recovery changed the power by -0.001 mW and cost 10.1 ps of setup before the
clock gates, and was taken back whole on this layout. Threshold swaps alone
(``-sequence vt_swap``) moved 20,964 cells to a slower flavour here.

.. list-table:: What each step gave and spent (sign-off figures; power on the workload at TT)
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
     - Hold buffers
     - Standard cells
     - SS leakage
   * - release 1.1
     - +32.6 ps
     - +4.3 ps
     - 3,752
     - 15.01 mW
     - 0.31 mW
   * - corner views, margins, restitch
     - +38.3 ps
     - +4.7 ps
     - 1,032
     - 14.94 mW
     - not measured
   * - clock gates (run of 9ad99e6)
     - +22.9 ps
     - +4.6 ps
     - 1,389
     - 13.26 mW
     - 0.47 mW
   * - recovery with all moves (run of 9b11cec)
     - +21.5 ps
     - +8.3 ps
     - 1,432
     - 12.89 mW
     - 0.31 mW
   * - SRAM clocks one level up, recovery taken back
     - +31.9 ps
     - +4.0 ps
     - 976
     - 13.20 mW
     - 0.47 mW
   * - threshold swaps alone (r10)
     - +32.6 ps
     - +4.4 ps
     - 979
     - 12.86 mW
     - 0.32 mW

The clock gates cost 15.4 ps of setup at SS, with the worst path in the SSB
correlator before and after, and the repair after the deeper tree used 1,220
SLVT cells where release 1.1 used 657, which raised the leakage at SS by half.
Moving the SRAM clocks won the setup back, and the threshold swaps the
leakage, for 0 ps of setup at the end.

The functional hold paths that still need buffers were read in the path
report. Within the lanes, the trunk and the broadcast registers the capture
clock is 7 to 19 ps later than the launch at FF, the spread of the leaf
arrivals within the 40 ps skew of the tree, not one branch out of balance.
The sample-bus inputs, with a minimum input delay of 0 against the mean
port-register arrival, need their buffers by the budget, not by skew.

Before and after
================

.. list-table:: Hold buffers by class, wide view (through other buffers and inverters)
   :header-rows: 1

   * - Class
     - Release 1.1: buffers / chains
     - r10: buffers / chains
   * - scan link
     - 2,013 / 1,941
     - 201 / 180
   * - SRAM input
     - 1,347 / 336
     - 432 / 314
   * - input port
     - 88 / 53
     - 185 / 117
   * - functional register path
     - 304 / 168
     - 161 / 132
   * - output port, other
     - 0 / 0
     - 0 / 0
   * - all
     - 3,752 / 2,498
     - 979 / 743

The input-port class grew. The request FIFO's words are now gated on
``fabric_clk``, which made that tree deeper (mean arrival 91.4 to 132.2 ps at
SS), and the link inputs' minimum input delay of 0 is taken against it.

.. list-table:: Cells and power on the sign-off workload at TT (mW), and leakage at SS (mW)
   :header-rows: 1

   * - Group
     - Release 1.1: cells, total, SS leakage
     - r10: cells, total, SS leakage
   * - clock tree
     - 341, 3.051, 0.011
     - 465, 2.736, 0.015
   * - registers
     - 7,924, 7.640, 0.217
     - 7,924, 5.856, 0.217
   * - clock gates
     - 187, 0.140, 0.005
     - 243, 0.158, 0.006
   * - hold buffers
     - 3,752, 0.118, 0.004
     - 979, 0.033, 0.001
   * - combinational
     - 34,053, 4.057, 0.073
     - 31,258, 4.080, 0.080
   * - standard cells
     - 46,257, 15.006, 0.310
     - 40,869, 12.862, 0.318
   * - macros, with sign-off's budget
     - 10, 31.631, 1.289
     - 10, 31.632, 1.289
   * - whole block
     - 46.637
     - 44.494

Worst paths
===========

``make paths`` on each layout with sign-off's SPEF, each mode and corner in a
session of its own with that corner's derates. Slack in ps. Shift-mode hold
equals functional hold in every group on both layouts, and setup in the shift
mode keeps over 7.2 ns.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, 1.1 / r10
     - Hold at SS, 1.1 / r10
     - Hold at FF, 1.1 / r10
   * - whole design
     - +32.6 / +32.6
     - +27.1 / +22.5
     - +4.3 / +4.4
   * - lane ``mul_a`` / ``mul_b``
     - +172.7 / +169.6, +157.5 / +141.5
     - +39.5 / +39.1, +46.4 / +50.3
     - +14.1 / +13.5, +16.6 / +18.2
   * - lane ``acc`` / ``result``
     - +178.2 / +207.2, +221.4 / +259.0
     - +66.2 / +62.3, +113.2 / +97.1
     - +24.2 / +23.8, +51.6 / +38.7
   * - codebook read
     - +204.0 / +227.1
     - +240.1 / +209.3
     - +121.2 / +94.9
   * - other SRAM reads
     - +59.1 / +80.8
     - +171.6 / +138.9
     - +89.0 / +58.0
   * - SRAM inputs
     - +47.9 / +97.9
     - +108.8 / +55.2
     - +45.2 / +13.7
   * - trunk load / broadcast
     - +610.9 / +531.8, +492.9 / +489.8
     - +58.1 / +64.3, +52.9 / +46.8
     - +18.9 / +27.7, +16.1 / +15.7
   * - sample-bus inputs / outputs
     - +283.5 / +232.5, +236.3 / +225.6
     - +31.4 / +22.5, +125.9 / +124.9
     - +4.3 / +4.4, +56.4 / +59.4
   * - link inputs / outputs
     - +1425.8 / +1511.7, +1773.2 / +1854.1
     - +49.6 / +46.8, +121.8 / +117.2
     - +14.9 / +13.3, +56.4 / +53.0
   * - clock-gate enables
     - +215.7 / +145.5
     - +171.4 / +157.8
     - +85.7 / +78.6

The worst setup path is in the SSB correlator on both layouts, now
``square_b[0]`` into ``square_total[37]`` (19 cells, 717.8 ps). The SRAM
inputs' hold at FF fell from +45.2 to +13.7 ps because the flow now repairs
them against the FF row (57.5 ps) with its own margin, where it repaired
87.5 ps before. The read paths' hold fell with the earlier SRAM clock and the
FF early derate of 0.45, and keeps over 58 ps at FF. The clock-gate enables
lost 70 ps of setup to the new FIFO word gates: the worst now runs from the
decoder's ``step_q`` through the response FIFO's write enable into the gate of
word 13, whose clock pin sits 89 ps ahead of the launching register's in the tree.

Unchecked
=========

The SRAM corner views carry the same derates that sign-off applies, so they
are estimates of the real macros as before. The SS leakage weights each
cell's state-dependent leakage with the timer's default activity, not with the
workload's. The sign-off's equivalence of the registers rests on 20,000
random cycles for 16 of its 24,629 compare points (the SSB mixer products), as
in release 1.1. The reset term of the new lane decode gate is not reached by
the locked bench: without it every bench run still passes. The two further
mutation draws (``--seed 1`` and ``--seed 2``) on this build caught 28 of 30
each, and 19 of 20 in control; their survivors are in the specification
(Verification).
