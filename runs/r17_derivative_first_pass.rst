==========================================================
r17: larches_bfe6's first floorplan and first full pass
==========================================================

Commit 00e856b, ``make TOP=larches_bfe6 eco``: r16's netlist in the outline of
``flow/larches_bfe6_outline.mk``, through floorplan, placement, clock tree,
routing, extraction and the ECO stage, with the flow settings of
``larches_bfe`` and the derivative's own outline, memories and trunk target
(``flow/larches_bfe6.mk``). The whole flow took 68 s at 4 threads to placement
and 8 from the clock tree on. This pass froze the outline.

Floorplan
=========

The macro plan put each side's two ``fakeram_256x64`` in the outer column
(x 19.872 and 141.264 um) and the two ``fakeram7_256x32`` in the inner one
(x 42.768 and 126.576 um), stacked from the south edge at y 2.160 and 45.360
um, with the SSB memories in the north-west and the queue in the north
centre (specification, Derivative larches_bfe6). The columns and their halos
reach y 89.52 um, which leaves a north band 18.48 um high.

Standard-cell fill of each region after placement (``flow/region_fill.py`` on
the placed DEF, taps and spares included; free area leaves out macros and
their halos):

.. list-table::
   :header-rows: 1

   * - Region
     - larches_bfe6 free (um2)
     - Cells (um2)
     - Fill
     - larches_bfe fill
   * - north band
     - 2,221.8
     - 890.2
     - 40.1%
     - 40.1%
   * - west strip (donor ports, beside the columns)
     - 1,334.9
     - 438.2
     - 32.8%
     - 28.4%
   * - lane region
     - 6,200.3
     - 4,092.2
     - 66.0%
     - 61.3%
   * - east strip (access ports)
     - 1,363.1
     - 48.7
     - 3.6%
     - 2.2%

The north band did not crowd as review finding R13 feared. The placer took
the north end of the lane region and the west strip under the SSB memories
for the SSB detector's logic, as the placed picture shows
(``runs/larches_bfe6_placed.png``), and left the band at 40%, the same share
as on ``larches_bfe``. The lane region is 4.7 points fuller than on
``larches_bfe``, since six lanes sit in an array only 1% narrower.

.. code-block:: text

   Floorplan outline, frozen
     die  177.984 x 110.160 um, 19606.7 um2, aspect 1.616
     utilization at the start 53.8%
   Spare cells: 36 clusters of 16 cells, 576 cells, pitch 18.0 um, L flavour
   setup, slow corner: worst slack 29.3 ps, total negative slack 0.0 ps      (placed)
   Clock trunk: 2 buffers to 89.2 31.6, 1211 loads at its end
   [INFO GRT-9038] Overflow of the first routes: 11184 tracks on 3032 gcell edges, 1771 edges short of tracks.
   [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.
   ECO before  setup WNS    22.5 ps, hold WNS     4.7 ps, limits broken: slew 0, capacitance 0, fanout 0

The first global routes overflowed 3.5 times as many tracks as those of
``larches_bfe`` (11,184 against 3,150), on a die 19% smaller with the same SSB
detector and control, but the router's own passes cleared them and detailed
routing ended with no violation.

Sign-off
========

Two sign-off runs read this layout.

The first (commit 00e856b, ``--only`` every layout, logic and timing check)
passed 20 checks and failed goals, because the bench did not yet run at six
lanes and gave no period or latency figure:

.. code-block:: text

   SIGNOFF FAIL larches_bfe6 (not signed off): 20 passed; failed: goals; ...

The second was a whole run at commit 81cd5be, with the six-lane bench in
place. The layout was rebuilt, and its final DEF came out byte for byte the
same. The run took 7 minutes 40 s and failed only the record, since
``runs/signoff.csv`` had no row for ``larches_bfe6`` yet:

.. code-block:: text

   SIGNOFF FAIL larches_bfe6 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_latency_cycles=16 bench_period_cycles=9 synth_cells=32625 die_area_um2=19607 core_area_um2=18381 cell_area_um2=5543.3 wire_length_um=2.0608e+05 power_mw=62.722 period_ns=0.90422 setup_slack_ns=0.029044 hold_slack_ns=0.004216 ...
   setup/func/SS | 0.029044 ns (at least 0), u_bfe.u_ssb.u_front.mix_b[1]$_DFF_P_/QN to u_bfe.u_ssb.u_front.product[20]$_DFF_P_/D
   hold/func/FF  | 0.004216 ns (at least 0), access_rx_data[11] to u_bfe.u_rx_port.rx_access_data_q[11]$_DFF_P_/D
   drop/VDD | 1.3503 % (at most 3), 9.45 mV at u_bfe.u_scheduler.u_queue.u_macro (88.963, 98.16)
   drop/VSS | 1.076 % (at most 3), 7.53 mV at u_bfe.u_scheduler.u_queue.u_macro (88.963, 97.776)
   mutants: 28 of 30 caught, 17 of 20 in control; coverage 99.436 % of lines, 99.107 % of branches

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe6, first pass
     - larches_bfe, release 1.4 (r15)
   * - setup slack, SS
     - +29.0 ps
     - +25.0 ps
   * - hold slack, FF
     - +4.2 ps
     - +2.7 ps
   * - cell area
     - 5,543.3 um2
     - 6,412.4 um2
   * - die
     - 19,606.7 um2
     - 24,147.3 um2
   * - power on the workload, TT
     - 62.72 mW
     - 44.42 mW
   * - IR drop, VDD / VSS
     - 1.35% / 1.08%
     - 1.24%

The worst setup path is the SSB detector's mixer product, which also binds
on ``larches_bfe``. Control paths kept over 7 ns in ``shift`` and the sample
ports 230 ps on the 360 ps budget. Sign-off read a clock latency of 214.3 ps
and a skew of 30.6 ps.

IR drop on the first routed layout
==================================

Review finding R17 asked for the drop on the derivative's first routed layout,
before closure, since its eight codebook macros load 20 mW. Sign-off's static
analysis, fed from the 16 pin shapes of each rail on M9, gave 1.35% on VDD and
1.08% on VSS. Both worst points sit at the command queue macro, a
``fakeram7_64x28`` at 0.4 mW, in the north centre, not at the codebook.
The worst drop per macro from the analysis's voltages:

.. list-table::
   :header-rows: 1

   * - Macro
     - VDD drop
     - VSS drop
   * - command queue (fakeram7_64x28)
     - 9.45 mV, 1.35%
     - 7.53 mV, 1.08%
   * - SSB averages (fakeram7_64x21)
     - 6.75 mV, 0.96%
     - 6.57 mV, 0.94%
   * - worst codebook high half (bank 2, fakeram7_256x32)
     - 2.38 mV, 0.34%
     - 2.22 mV, 0.32%
   * - worst codebook low half (bank 2, fakeram_256x64)
     - 1.96 mV, 0.28%
     - 1.83 mV, 0.26%

The codebook columns stand under the M8 and M9 mesh, and the macro grid's M5
straps 1.35 um apart put about six straps of each rail over each 8.36 um wide
``fakeram7_256x32``. So the fourfold power density stays at a third of a
percent, and the grid needed no change for the derivative.

Not checked here
================

The project's own checks (scan shift, broadcast fan-out, stage slack spread,
floorplan, hold buffers, power by group, spares, hand-off views) did not yet
run on the derivative. They are in the closing run.
