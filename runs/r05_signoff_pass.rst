=====================================================
r05: rebalanced lanes, whole sign-off passes
=====================================================

Commit 58c7f54, ``make eco`` (synthesis through the ECO stage, about five
minutes), ``make checks`` on the final database with its SPEF, then
``signoff run signoff/larches_bfe.toml --record`` (12.6 minutes), which wrote
``runs/signoff.csv``. The equivalence check proved the routed netlist
(``build/flow/final.v``) equal to the RTL with ``scan_en`` held at 0 (exit 0).

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 121 s
   PASS  slack        42 of 42 items passed, 188 s
   PASS  gatesim      22 of 22 items passed, 564 s
   PASS  drc          3 of 3 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 689 s
   PASS  ir           2 of 2 items passed, 748 s
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause and fix
=============

r04 left the lane stages 446 ps apart and a bank select at 25 loads. The
product is now resolved to binary in ``mul_b``, so the accumulate loop is a
plain 24-bit add, the rounding bias sits in the accumulator's start value,
and the result stage only shifts, settles ties and saturates. The adders are
parallel-prefix with their carry levels kept, since area recovery had turned
them into ripple chains. Each bank-select nibble has its own true and
inverted register and the weight sign bits a second copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - stage slacks mul_a / mul_b / acc / result (ps)
     - 255.4 / 469.9 / 23.4 / 41.2
     - 174.8 / 143.4 / 203.2 / 179.6
   * - stage slack spread (limit 150 ps)
     - 446.4
     - 59.8
   * - worst broadcast fanout (limit 16)
     - 25
     - 15
   * - setup slack func SS / TT / FF (ps)
     - +27.2 / +257.1 / +343.5
     - +28.9 / +240.7 / +330.3
   * - hold slack SS / TT / FF (ps)
     - +29.4 / +18.9 / +9.4
     - +22.4 / +16.7 / +12.3
   * - setup slack shift SS (ns)
     - +7.55
     - +7.18
   * - clock latency, skew, port-register skew (ps)
     - 229.8, 22.7, 8.9
     - 225.4, 22.0, 9.7
   * - clock insertion and skew by the own script (ps)
     - 269.9, 32.6
     - 271.5, 36.8
   * - power, of it in macros (mW)
     - 46.1, 31.6
     - 46.6, 31.6
   * - static IR drop
     - 1.25%
     - 1.25% (8.7 mV)
   * - synthesized cells, placed cells
     - 36,328, 42,983
     - 40,139, 44,776
   * - die (um), utilization after routing
     - 193.968 x 120.960, 57.1%
     - 196.128 x 123.120, 56.1%
   * - SLVT share
     - 3.0%
     - 1.5%
   * - router and DRC violations
     - 0, 0
     - 0, 0

Own checks on this layout: scan shift 16 of 16 chains, no unknown control
output after reset, SLVT 1.5%, clock tree, broadcast fanout and slack spread
all pass.

Caveats
=======

Every SRAM view is typical-only, so SRAM-path timing and power are
estimates. The DRC deck ran on 52 of the die's 260 windows, and its markers in
rules that stock blocks also break are not judged. ASAP7 has no LVS deck, so
LVS traced metal to cell pins without device extraction. The die came out at
1.593:1 after snapping to rows, and the starting utilization at 53.8%. One
mutant (a lost reset of the scheduler's ``ssb_open`` pulse) survives, because
no output can show it. ``u_scheduler.state_config[5]`` drives 22 loads; it is
a scheduler state register feeding the period's select copies and the
shift-table read, outside the broadcast groups that the fanout limit names.
