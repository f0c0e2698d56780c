====================================
r03: trial netlist through placement
====================================

Commit c58e5be, run by ``.ci/run`` on a clean clone (291 s in all). Synthesis,
floorplan, power grid, scan insertion and timing-driven global placement,
followed by the equivalence check, the early sign-off run and the floorplan
check.

Floorplan
=========

The outline is derived from the netlist: 5,287 um2 of standard cells, 577
um2 added by the scan swap (7,913 flip-flops) and 6,118 um2 of macros give
11,981 um2, which needs a core of 22,187 um2 at 54%. Snapped to rows and
columns, the core is 189.648 by 116.640 um and the die 193.968 by 120.960 um
(aspect 1.604). Utilization is 54.2% at the start and 55.6% after placement.

Results
=======

.. code-block:: text

   setup, slow corner: worst slack 43.7 ps, total negative slack 0.0 ps
     43.7  clk  g_lane[3] mul_b_imag_sum_q[2] -> acc_imag_q[22]
     44.4  clk  g_lane[3] mul_b_imag_sum_q[2] -> acc_imag_q[23]
     58.1  clk  g_lane[2] mul_b_imag_sum_q[2] -> acc_imag_q[22]
     61.4  clk  symbol_q[0] -> u_scheduler.boundary_head_only_q

The worst paths are the accumulate loop's carry chain from the carry-save
product into the top bits of the accumulator, as the synthesis estimate
predicted. Clocks are ideal here, so the clock tree and extraction will move
these figures.

The equivalence check proved the placed, scan-stitched netlist equal to the
RTL, with ``scan_en`` held at 0. The early sign-off run passed placement
(taps), sdc, constrained and exceptions in both modes. The floorplan check
passed (16 chains: 15 on ``clk`` of 486 to 487 flip-flops and one on
``fabric_clk``).

Not checked here: clock tree, routing, hold, extracted timing, IR drop, DRC
and LVS.
