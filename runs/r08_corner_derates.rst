===========================================================
r08: memory timing at the slow and fast corners
===========================================================

Every SRAM view in the kit is typical-only, and up to release 1.0 the
constraints timed the macros at every corner with 10% each way. The kit's
standard cells are 1.16 to 1.59 times slower at SS than at TT, so the block
was signed off at SS with its memories at about TT. The worst setup path of
release 1.0 (+38.6 ps, the queue's read data into the late decision) held only
while the queue's real SS access stayed below 1.28 times the typical view.

Commit 1954f71, in a clean clone with ``build/`` empty: ``make signoff``
(synthesis through the ECO stage, ``signoff run --record``, the own checks,
their planted faults, the hand-off views and their check, the derate check)
took 18.8 minutes on 15 cores and exited 0.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 118 s
   PASS  gatesim      22 of 22 items passed, 306 s
   PASS  drc          3 of 3 items passed, 368 s
   PASS  ir           2 of 2 items passed, 409 s
   PASS  mutants      2 of 2 items passed, 433 s
           note: survivor 91 (control): rtl/bfe_scheduler.sv:114: '~a[bit_index]' stuck at 0 ...
           note: survivor 104 (control): rtl/bfe_scheduler.sv:165: '~sweep_q' stuck at 1 ...
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   clock_tree: PASS insertion 270.0 ps (limit 350), skew 32.7 ps (limit 80) over 7314 clk sinks at SS on final.def, SPEF
   broadcast_fanout: PASS worst 16 loads at u_lane_array.g_lane[0].u_lane.lane_x_real_q[11]$_DFF_P_, over 1009 registers (limit 16) on final.def
   stage_slack_spread: PASS spread 63.7 ps, worst slacks 168.3 / 147.7 / 170.8 / 211.5 ps for mul_a, mul_b, acc, result (limit 150 ps) at SS on final.def, propagated clocks, SPEF
   corner_derates: PASS constraints/larches_bfe_sram_derates.sdc at least as pessimistic as measured
   corner_derates caught the fault: corner_derates: FAIL SS late 1.10 below measured 1.7480
   handoff_views: PASS 25 signal ports (209 bits) and 2 supply pins agree in LEF, netlists and 3 Liberty views; ... (worst 0.3 ps, SS ctl_out_valid clock to output, late)

Scan shift (16 of 16 chains), X after reset, SLVT share (1.4%) and the
floorplan (88 items) passed too, and every planted fault was caught.

Derates
=======

``flow/operating_points.tcl`` wrote the slew at every cell input and the load
at every cell output of the routed layout at TT, and ``flow/corner_ratios.py``
divided each arc of each placed cell by its TT value at that cell's own slew
and load, in the kit's SS and FF Liberty of the same threshold voltage. Arcs
below 10 ps at TT and the set and clear arcs of the reset flip-flops were left
out. The method is in the specification (Memory timing at the corners).

.. list-table:: Ratios to TT on the release 1.0 layout and on this one
   :header-rows: 1

   * - Ratio
     - Release 1.0 layout: least, median, largest
     - r08 layout: least, median, largest
   * - SS delay
     - 1.162, 1.387, 1.581
     - 1.188, 1.386, 1.589
   * - SS setup / hold
     - 1.000, 1.408, 1.993 / 0.941, 1.408, 1.548
     - 0.982, 1.408, 2.016 / 0.912, 1.072, 1.449
   * - FF delay
     - 0.578, 0.747, 0.909
     - 0.598, 0.747, 0.878
   * - FF setup / hold
     - 0.478, 0.791, 1.155 / 0.600, 0.754, 1.016
     - 0.483, 0.795, 1.114 / 0.604, 0.618, 1.015

With the 10% of a typical-only view on top and rounded outward to 0.05, the
table is SS 1.75 late, 0.90 early, 2.25 setup and 1.75 hold, FF 1.10 late,
0.50 early, 1.30 setup and 1.15 hold, and TT 1.10 and 0.90 each way. The SS
setup entry came to 2.20 from the release 1.0 layout. The first layout with
the derates read 2.013 (2.21 with the 10%), so the table was widened to 2.25
before this run. On this layout the largest need is 1.748 late, which the
table's 1.75 still covers. The queue's access is timed as 382 ps at SS and
109 ps at FF, and its setup and hold as 113 ps and 88 ps at SS.

Sign-off and the own single-corner sessions take the row of their corner. The
flow loads SS and FF in one session and takes the bounding row (1.75 late,
0.50 early, 2.25 setup, 1.75 hold), so it repairs hold at the SRAM inputs at FF
against 88 ps where sign-off asks 58 ps. The standalone constraints of the
hand-off carry each corner's row, and the Liberty views were written with it
in force. No port path of the block passes a macro, so the views' arcs
themselves do not move with the derates.

Before and after
================

The release 1.0 layout (rebuilt from tag ``release-1.0``, ``make paths`` with
the new constraints and the flow's extraction) failed ten setup endpoints at
SS and nothing else. The three causes were each fixed where they arise:

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Release 1.0 layout
     - r08
     - Fix
   * - queue ``rd_out`` to ``u_scheduler.decision_late_q``
     - -104.4 ps, 12 cells 550.3 ps (ripple compare after the head-word
       multiplexer)
     - +59.1 ps, 11 cells 382.5 ps
     - returning read and stored head judged side by side with
       parallel-prefix compares, the choice in the last gate
   * - SSB averages ``rd_out`` to ``u_ssb.u_average.difference``
     - -65.8 ps, 14 cells 493.5 ps (22-bit subtraction)
     - the read is registered first; worst path out of that macro +382.5 ps
     - ``read_average_q``, write-back one cycle later (fourth cycle after the
       read)
   * - ``u_scheduler.phase_q[1]`` to the queue's ``addr_in[5]``
     - -5.8 ps against 110 ps of setup
     - +47.9 ps against 113 ps (worst SRAM input, ``ce_in``)
     - the head's successor and ``count > 1`` are registers

No hold path failed at either corner before or after. The ECO stage found
nothing to repair. The flow added 921 hold buffers over release 1.0 (3,752
against 2,831), most of them at the SRAM inputs under the bounding hold
derate.

Worst paths
===========

``make paths`` on this layout with sign-off's SPEF, each mode and corner in a
session of its own with that corner's derates.

.. list-table:: Functional mode
   :header-rows: 1

   * - Group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - whole design
     - +32.6 (SSB correlator ``data_odd0[1]`` to ``sum_real0[16]``, 23
       cells)
     - +4.3 (``donor_rx_data`` into its rx register, minimum input delay 0)
   * - lane ``mul_a`` / ``mul_b`` / ``acc`` / ``result``
     - +172.7 / +157.5 / +178.2 / +221.4
     - +14.1 / +16.6 / +24.2 / +51.6
   * - codebook read
     - +204.0 (access 381.5 ps, 2 cells)
     - +121.2 (access 109.0 ps)
   * - other SRAM reads
     - +59.1 (queue to ``decision_late_q``)
     - +89.0
   * - SRAM inputs
     - +47.9 (``u_timebase.period_q[0]`` to the queue's ``ce_in``, setup
       112.5 ps)
     - +45.2 (codebook ``wd_in[119]``, hold 57.5 ps)
   * - trunk load / broadcast
     - +610.9 / +492.9
     - +18.9 / +16.1
   * - sample-bus inputs / outputs
     - +283.5 / +236.3
     - +4.3 / +56.4
   * - link inputs / outputs
     - +1425.8 / +1773.2
     - +14.9 / +56.4
   * - clock-gate enables
     - +215.7
     - +85.7

Per macro, the worst setup at SS out of each macro and into it, release 1.0
layout against r08 (the handoff's SPEF in both): the queue -111.1 / -5.8 ps
against +59.0 / +47.1 ps, the SSB averages -65.8 / +62.2 ps against +382.5 /
+58.6 ps, the codebook banks at least +186.9 / +174.1 ps against +204.1 /
+211.6 ps, the SSB history at least +439.0 / +246.2 ps against +445.9 /
+229.4 ps. Hold into the macros at FF rose from +8.5 ps at worst to +46.1 ps.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - r07 (release 1.0)
     - r08
   * - setup slack func SS / TT / FF (ps)
     - +38.6 / +235.0 / +337.3
     - +32.6 / +271.2 / +377.8
   * - hold slack SS / TT / FF (ps)
     - +21.1 / +11.9 / +4.4
     - +27.1 / +13.3 / +4.3
   * - setup slack shift SS (ns)
     - +7.18
     - +7.16
   * - clock latency, skew, port-register skew (ps)
     - 228.1, 19.9, 6.9
     - 229.5, 21.8, 12.2
   * - stage slack spread (limit 150 ps)
     - 81.2
     - 63.7
   * - worst broadcast fanout (limit 16)
     - 15
     - 16
   * - power, of it in macros (mW)
     - 46.9, 31.6
     - 46.6, 31.6
   * - static IR drop
     - 1.25% (8.7 mV)
     - 1.25% (8.7 mV)
   * - synthesized cells, placed cells
     - 40,164, 45,098
     - 40,280, 46,257
   * - die area (limit 24,150 um2), utilization after routing
     - 24,147 um2, 56.2%
     - 24,147 um2, 56.6%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 99.4%, 99.1%
     - 99.4%, 99.1%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 18 of 20

What is left
============

The broadcast fanout reached its limit of 16 (``lane_x_real_q[11]`` of lane 0).
It passes, with no margin.

Two drawn mutants survive in the control draw, both in the scheduler. One
(``~sweep_q`` forced to 1 in ``apply``) is equivalent: the decision register
that ``apply`` reads was written in the examination just before, from a term
that already holds ``~sweep_q``, and ``sweep_q`` cannot change between the
two. The other forces one bit of the new compare on the returning read to 0.
The locked bench reaches that compare only in sweeps at frame lengths of 7, 8
and 40 symbols and current symbols up to 7, so 18 of the 22 single-bit
variants of that term pass it. The bench is locked in this release, so the
scheduler has an own unit check beside it, outside the bench (see the
specification's Verification section).

The derates are measured estimates. The macros' own SS and FF behaviour is
unknown, and power and IR drop still take the typical view.
