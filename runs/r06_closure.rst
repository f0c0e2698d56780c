===========================================================
r06: closure, whole sign-off from an empty build
===========================================================

Commit 797650a, in a clean clone with ``build/`` empty: ``make signoff``
(synthesis through the ECO stage, ``signoff run --record``, the own checks,
their planted faults, the hand-off views and their check) took 14.0 minutes
on 15 cores. It gave SIGNOFF PASS with the frozen outline as a goal, every
own check passed, and every planted fault was caught.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 98 s
   PASS  rtl          7 of 7 items passed, 199 s
   PASS  gatesim      22 of 22 items passed, 305 s
   PASS  drc          3 of 3 items passed, 329 s
   PASS  mutants      2 of 2 items passed, 380 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   scan_shift: PASS 16 of 16 chains shift a 64-bit pattern in exactly their length (up to 616 flops) on final.v
   x_after_reset: PASS 19 control outputs and registers known for 400 cycles after reset and strobe
   slvt_share: PASS 1.2% SLVT, 546 of 45098 cells (limit 25%) on final.def
   clock_tree: PASS insertion 272.3 ps (limit 350), skew 33.3 ps (limit 80) over 7285 clk sinks at SS on final.def, SPEF
   broadcast_fanout: PASS worst 15 loads at u_lane_array.g_lane[0].u_lane.lane_w_imag_q[13]$_DFF_P_, over 1009 registers (limit 16) on final.def
   stage_slack_spread: PASS spread 81.2 ps, worst slacks 136.0 / 172.0 / 166.1 / 217.2 ps for mul_a, mul_b, acc, result (limit 150 ps) at SS on final.def, propagated clocks, SPEF
   handoff_views: PASS 25 signal ports (209 bits) and 2 supply pins agree in LEF, netlists and 3 Liberty views; LEF size 196.128 x 123.12 um is the die; 24 figures at 4 ports within 3 ps of the layout (worst 0.3 ps, TT ctl_out_valid clock to output, late)

The record check is not applicable in a run with ``--record``, which wrote
``runs/signoff.csv`` anew from this run.

What changed since r05
======================

The scheduler now sweeps late commands off the head during the symbol, and
takes a boundary's kind (expected or not) from the timebase instead of judging
it from the symbol sequence. The floorplan takes the RTL-freeze outline as
given, and the power grid makes its M8 straps block pins beside the M9 ones.
The scheduler grew by a few flip-flops and a second comparison, and the worst
setup path moved into it: the queue macro's read data into the late decision,
through the head-word multiplexer and the new comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - setup slack func SS / TT / FF (ps)
     - +28.9 / +240.7 / +330.3
     - +38.6 / +235.0 / +337.3
   * - hold slack SS / TT / FF (ps)
     - +22.4 / +16.7 / +12.3
     - +21.1 / +11.9 / +4.4
   * - setup slack shift SS (ns)
     - +7.18
     - +7.18
   * - clock latency, skew, port-register skew (ps)
     - 225.4, 22.0, 9.7
     - 228.1, 19.9, 6.9
   * - clock insertion and skew by the own script (ps)
     - 271.5, 36.8
     - 272.3, 33.3
   * - stage slacks mul_a / mul_b / acc / result (ps)
     - 174.8 / 143.4 / 203.2 / 179.6
     - 136.0 / 172.0 / 166.1 / 217.2
   * - stage slack spread (limit 150 ps)
     - 59.8
     - 81.2
   * - worst broadcast fanout (limit 16)
     - 15
     - 15
   * - power, of it in macros (mW)
     - 46.6, 31.6
     - 46.9, 31.6
   * - static IR drop
     - 1.25% (8.7 mV)
     - 1.25% (8.7 mV)
   * - synthesized cells, placed cells
     - 40,139, 44,776
     - 40,164, 45,098
   * - die (um), area (limit 24,150 um2), utilization at start and after routing
     - 196.128 x 123.120, 24,147 um2, 53.8%, 56.1%
     - the same outline, 24,147 um2, 53.9%, 56.2%
   * - SLVT share
     - 1.5%
     - 1.2%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 99.6%, 99.2%
     - 99.4%, 99.1%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

Hold at FF fell from +12.3 to +4.4 ps. That path is the input port
``donor_rx_data[0]`` into its rx register, with the input's minimum delay of
0 taken against the mean arrival of the port registers, so its slack is the
difference between that register's clock arrival and the mean. The worst hold
path inside the block is +12.6 ps (worst paths below). The ECO stage
repairs only negative slack and left the layout as routed.

Worst paths
===========

``make paths`` on this layout, one OpenROAD session for each mode and
corner, with sign-off's SPEF. Its worst setup and hold equal sign-off's. Skew
is the capture clock's latency less the launch clock's, so a setup check
gains from a positive skew and a hold check loses by it.

.. list-table:: Functional mode, setup at SS
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Worst path
     - What limits it
   * - whole design
     - +38.6
     - queue macro ``rd_out[0]`` to ``u_scheduler.decision_late_q``
     - SRAM access 239.8 ps (typical view, derated 10%), then 12 cells
       (548.5 ps) of head-word multiplexer and two 11-bit comparisons; the
       macro's clock is 31 ps later than the register's
   * - next, SSB correlator
     - +41.8
     - ``odd_weight[1]`` to ``sum_imag0[15]``
     - 22 cells of select and adder (738.0 ps)
   * - lane ``mul_a`` / ``mul_b`` / ``acc`` / ``result``
     - +145.1 / +179.8 / +173.5 / +225.2
     - inside the lanes
     - 8 to 13 cells, full adders of about 100 ps each
   * - codebook read into the weight registers
     - +330.4
     - bank 1 to ``lane_w_imag_q[14]``
     - SRAM access 239.8 ps and 3 cells; the banks are clocked 52 ps after
       the weight registers
   * - trunk / broadcast
     - +568.2 / +486.3
     - ``rx_donor_data_q[4]`` to ``trunk_sample_q[28]``; ``pair_select_q[70]``
       to ``lane_w_imag_q[14]``
     - 3 and 4 cells
   * - SRAM inputs
     - +62.8
     - ``u_scheduler.phase_q[1]`` to the queue's ``addr_in[5]``
     - 15 cells of port arbitration and the macro's 50 ps setup
   * - sample-bus inputs / outputs
     - +269.2 / +276.6
     - ``donor_rx_valid`` to its register; ``tx_access_data_q[12]`` to its
       pin
     - the 360 ps port budget, 2 cells
   * - control-link inputs / outputs
     - +1,445.5 / +1,852.1
     - ``ctl_out_ready`` to the response FIFO's read data; the framer to
       ``ctl_out_data[30]``
     - the 1,800 ps port budget
   * - crossings clk to fabric_clk / fabric_clk to clk
     - +630.6 / +560.5
     - FIFO words to the read-data registers
     - the 904.2 ps bound, 4 cells
   * - clock-gate enables
     - +188.0
     - decoder ``address_q[1]`` to a shift-table row gate's ``ENA``
     - 8 cells of address decode, and the gate clocked 44 ps early

.. list-table:: Hold at FF, both modes
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Worst path
     - What limits it
   * - sample-bus inputs
     - +4.4, then +8.0, +8.1, +8.7, +10.3
     - ``donor_rx_data[0]``, ``[22]``, ``[17]``, ``[3]``, ``[13]`` to their
       rx registers
     - an input delay of 0 against the mean arrival, and each register
       clocked about 19 ps after its input buffer's reference
   * - control-link inputs
     - +12.6
     - ``ctl_in_data[11]`` to the request FIFO
     - as above, at 12.5 ps of skew
   * - SRAM inputs
     - +12.6
     - decoder ``data_q[0][21]`` to bank 0 ``wd_in[21]``
     - the macro's 50 ps hold (typical view, not derated)
   * - broadcast, lanes
     - +13.9, +15.7 to +47.5
     - direct register to register
     - clock-to-output against 16 to 20 ps of skew
   * - clock-gate enables, outputs
     - +82.7, +58.8 or more
     -
     -

In the shift mode the worst setup is +7,176.5 ps at SS (``ctl_out_ready``
into the response FIFO, 14 cells against a 2,000 ps budget) and the worst
hold is the same input path as above, +21.1 ps at SS and +4.4 ps at FF.
Crossings and reset pins have no hold check, because the constraints cut
their hold with a reason. The layout holds 2,831 hold buffers (2,490
``BUFx2_ASAP7_75t_R`` and 341 ``BUFx4_ASAP7_75t_R``).

The SRAM views are typical-only and carry a 10% derate each way on their
delays, but not on their setup and hold. The worst setup of the block rests on
that view: the queue macro's read path keeps its +38.6 ps only while the real
SS access is at most 1.28 times the typical 218 ps. The codebook read holds up
to 2.62 times, the queue's address setup to 112.8 ps (typical 50 ps), and the
codebook's write-data hold at FF to 62.6 ps (typical 50 ps). No other group's
worst path goes through a macro.

Caveats
=======

Every SRAM view is typical-only, so the SRAM paths, the power and the IR drop
are estimates. The DRC deck ran on 52 of the die's 260 windows, and 50,957
markers in 15 rules that stock blocks also break are not judged. ASAP7 has no
LVS deck, so LVS traced metal to cell pins without device extraction.
The fanout check counts only the broadcast groups that the fanout limit
names. Registers outside them are not counted (in r05,
``u_scheduler.state_config[5]`` drove 22 loads through its buffers).
