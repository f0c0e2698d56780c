====================================================
r04: first routed layout and first whole sign-off
====================================================

Commit dbadca7. ``make eco`` took the netlist through floorplan, placement,
clock tree, routing, fill, extraction, the GDS merge and the ECO stage (with
nothing to repair) in about three minutes. ``signoff run
signoff/larches_bfe.toml`` then ran every check in 14 minutes.

Verdict
=======

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 158 s
           fail unlisted/func: 3819 crossings with no [[crossing]] entry:
           fabric_rst_n (asynchronous) to u_resets.u_clk_fabric.chain_n_q[2] (clk) ...
   PASS  slack        42 of 42 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 385 s
   PASS  routing      6 of 6 items passed, 596 s
   PASS  clocks       16 of 16 items passed, 632 s
   PASS  gatesim      22 of 22 items passed, 663 s
   PASS  ir           2 of 2 items passed, 775 s
   PASS  drc          3 of 3 items passed, 822 s
   PASS  mutants      2 of 2 items passed, 846 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL larches_bfe (not signed off): 27 passed; failed: crossings, record

Every other check passed. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +27.2 / +257.1 / +343.5 ps
   * - hold slack, func and shift, SS / TT / FF
     - +29.4 / +18.9 / +9.4 ps
   * - setup slack, shift, SS
     - +7.55 ns
   * - clock latency at SS, skew, port-register skew
     - 229.8 ps, 22.7 ps, 8.9 ps
   * - clock-pin slew at TT
     - 32.8 ps (limit 60)
   * - power on the workload run
     - 46.1 mW, of which 31.6 mW in the macros
   * - static IR drop
     - 1.25% (8.8 mV)
   * - cells placed, cell area, utilization
     - 42,983, 6,428 um2, 57.1%
   * - router violations, DRC violations
     - 0, 0 (52,178 markers in rules that stock blocks break too)
   * - coverage, mutants
     - 99.6% lines, 99.3% branches; 29 of 30 and 20 of 20

Crossings
=========

The unlisted crossings were the expected ones (Gray pointers, FIFO words, the
link reset and the reset pins into their synchronizer chains), plus 3,800
paths from ``rst_n`` and ``fabric_rst_n`` into ordinary registers. Those came
from the test-mode bypass of the reset synchronizers: synthesis had merged the
bypass multiplexer into the reset logic of every register (an ``OA222`` with
the pin's inverse on two inputs), so case analysis on ``test_mode`` could no
longer cut the pin off. The bypass is now an inverter and an ``AO22`` cell
that synthesis keeps (commit a8d9ad6), and the crossings are listed in the
sign-off configuration with their schemes. On a rebuilt layout the crossing
check passed 6 of 6. The functional false path from the reset pins to the
outputs, which had covered the same bypass, matched nothing after the change
and was removed.

Own checks
==========

On the same layout (``make checks`` with the final SPEF): scan shift through
all 16 chains, no unknown control output after reset, SLVT 3.0%, clock
insertion 269.9 ps and skew 32.6 ps passed. Two missed:

.. code-block:: text

   broadcast_fanout   FAIL  worst 25 loads at u_codebook.pair_select_q[10]; lane_w worst 24
   stage_slack_spread FAIL  446.4 ps: mul_a 255.4, mul_b 469.9, acc 23.4, result 41.2 ps

Each bank-select bit drove both select pins of eight AND-OR cells, an
inverter and a scan-in pin, and each weight bit fed two real products. The
accumulate stage was a 24-bit ripple of full adders behind a carry-save
input, while ``mul_b`` had 470 ps to spare. Both call for RTL changes, which
follow in r05.
