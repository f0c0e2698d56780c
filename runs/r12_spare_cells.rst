===========================================
r12: spare cells for metal-only changes
===========================================

Release 1.2 had no spare cells, so a change of function after the base
layers are made would need every mask again (review finding F11). The block
now carries 688 spares in 43 clusters, fixed and tied off before the first
placement by ``flow/spare_cells.tcl`` (specification, Spare cells). This
record gives the spares as built, every sign-off figure against release 1.2,
and a metal-only change made on a copy of the routed database.

Commit 19dad02, in a clean clone with ``build/`` empty: ``make signoff``
(synthesis through the ECO stage, ``signoff run --record``, the own checks,
the hold-buffer, power and spare-cell reports, every planted fault, the
hand-off views and their check, the derate check and the metal-only trial)
took 1,316 s (21.9 minutes) on 15 cores and exited 0.

.. code-block:: text

   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slvt_share: PASS 1.6% SLVT, 663 of 41779 cells (limit 25%) on final.def
   clock_tree: PASS insertion 257.8 ps (limit 350), skew 35.9 ps (limit 80) over 7314 clk sinks at SS on final.def, SPEF
   broadcast_fanout: PASS worst 15 loads at u_lane_array.g_lane[0].u_lane.lane_w_imag_q[13]$_DFF_P_, over 1009 registers (limit 16) on final.def
   stage_slack_spread: PASS spread 53.8 ps, worst slacks 159.5 / 152.8 / 172.4 / 206.7 ps for mul_a, mul_b, acc, result (limit 150 ps) ...
   hold_buffers: PASS 837 hold buffers (limit 1876), 174 on scan links, 688 spares apart, on final.def
   power_groups: PASS standard cells 12.760 mW, hold buffers 0.038 mW, spares 0.001 mW, of 44.392 mW at TT, groups +0.0000 mW from power_mw, on final.def
   spare_cells: PASS 688 spares in 43 clusters, 1.65% of 41779 placed standard cells (1.32% of area), reach 20.8 um (INVx1) and 19.3 um (SDFHx1), on final.def
   every planted fault of the spare cell report was caught
   Metal ECO: 3 nets rerouted, 0 DRC violations, global route 0.2 s, detailed route 0.6 s
   Metal ECO: instances added 0, removed 0, moved 0, new master 0
   metal-trial caught the fault: Metal ECO: instances added 1, removed 1, moved 1, new master 1

Scan shift (16 of 16 chains), X after reset, the scheduler unit check, the
floorplan check (89 items), the hand-off views and the derate check passed
too, and every planted fault was caught, the new ones of the spare-cell
report, the hold-buffer report (a spare named as a hold buffer, a spare
driving a hold chain), the power report (spares toggling at SS), the scan
shift check (a spare flop on a chain) and the metal-only trial among them.
The run rewrote ``runs/signoff.csv`` with its figures.

Spares as built
===============

The lattice at an 18 um pitch gave 34 clusters, and 9 more went where rows
lay farther than 20 um from every cluster: three along the south edge of the
core and three along its north edge, between the lattice's outer points, one
at the west edge below the SSB SRAMs, one between those SRAMs and one at the
east edge. Each cluster
holds one of each kind below and two TIELO cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Reach (um), limit
     - Farthest functional cell
   * - INVx1 / INVx4
     - 43 / 43
     - 1.88 / 3.76
     - 20.8 / 20.6, 25
     - ``rebuffer331`` (134.11, 42.26)
   * - BUFx2 / BUFx4f
     - 43 / 43
     - 3.13 / 5.02
     - 20.3 / 20.0, 25
     - ``rebuffer331``
   * - NAND2x1 / NOR2x1
     - 43 / 43
     - 3.76 / 3.76
     - 20.0 / 20.3, 25
     - ``clkbuf_0_fabric_clk`` (64.80, 120.83)
   * - AOI21x1 / OAI21x1
     - 43 / 43
     - 5.02 / 5.02
     - 19.9 / 19.5, 25
     - ``clkbuf_0_fabric_clk``
   * - XOR2x1 / XNOR2x1
     - 43 / 43
     - 7.52 / 7.52
     - 20.3 / 19.7, 25
     - ``rebuffer331``
   * - AO22x1
     - 43
     - 5.64
     - 19.9, 25
     - ``clkbuf_0_fabric_clk``
   * - ICGx1
     - 43
     - 11.28
     - 20.4, 25
     - ``u_lane_array.g_lane[1].u_lane._3952_`` (62.10, 42.80)
   * - SDFHx1
     - 43
     - 15.67
     - 19.3, 40
     - ``clkbuf_0_fabric_clk``
   * - TIELOx1 / TIEHIx1
     - 86 / 43
     - 3.76 / 1.88
     - 20.7 / 20.9, none
     - 
   * - all spares
     - 688
     - 84.64
     - 
     - 

The spares are 1.65% of the 41,779 placed standard cells by count and 1.32%
by area. The wiring check found every input on its cluster's tie net and
every output unloaded, and every spare stands where it was inserted, with its
master and orientation.

Two settings came before this one. A pitch of 20 um gave 22 clusters, 0.86%
of the cells. A pitch of 16 um gave 42, but the lattice alone left the rows
below the SSB history SRAMs 24.4 um from the nearest clock gate, too near the
limit, which is why the script now fills such gaps. The first build also
clocked the spare flops from ``clk`` and stitched them into the chains, with
their SE on ``scan_en``, so that a change would need no clock or chain edit.
The clusters in the empty strips along the west and east edges then added
tiles to the scan enable tree (11 trunk buffers instead of 9), and the ECO
stage found 6 slew violations that it could not mend at the tree's root. Hold repair also added 92 buffers (1,071 in
all), and setup at the ECO stage fell to +14.2 ps. With the spare flops' clock
and scan pins tied as well, the tree, the chains and the scan enable tree are
those of release 1.2.

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (release 1.2)
     - r12
     - Cause
   * - setup slack func SS / TT / FF (ps)
     - +32.6 / +275.1 / +376.2
     - +25.0 / +272.2 / +361.0
     - placement moved around the fixed clusters; the worst path is still in
       the SSB correlator (``stage_first[2]`` to ``correlation_real0[21]``)
   * - hold slack SS / TT / FF (ps)
     - +22.5 / +14.5 / +4.4
     - +19.9 / +11.4 / +2.0
     - the worst stays at a sample-bus input (``access_rx_data[4]`` at FF),
       held by its budget of 0 against the mean port-register arrival
   * - setup slack shift SS (ns)
     - +7.24
     - +7.34
     - 
   * - synthesized cells
     - 38,300
     - 38,300
     - the netlist is unchanged
   * - placed cells, of them spares
     - 40,869, 0
     - 41,779, 688
     - the spares, and 142 fewer hold buffers
   * - cell area (um2), utilization
     - 6,313 (54.9%)
     - 6,412 (55.4%)
     - 84.6 um2 of spares
   * - hold buffers
     - 979
     - 837
     - fewer in every class; the spares add no path
   * - clock insertion / skew at SS (ps)
     - 265.3 / 39.9
     - 257.8 / 35.9
     - 422 tree cells against 465; the tree was built on the new placement
   * - mean clock arrival at the port registers, clk SS / FF, fabric_clk SS (ps)
     - 232.6 / 142.5 / 132.2
     - 228.6 / 141.9 / 134.4
     - the tree was built on the new placement
   * - lane stage slack spread (ps)
     - 115.6
     - 53.8
     - the ``result`` stage's worst slack fell from 248.3 to 206.7 ps
   * - power on the workload, of it standard cells (mW)
     - 44.494, 12.862
     - 44.392, 12.760
     - clock tree 0.15 mW lower; spares 0.0009 mW
   * - SLVT share
     - 1.9%
     - 1.6%
     - 
   * - broadcast fanout
     - 15
     - 15
     - 
   * - static IR drop
     - 1.24%
     - 1.24%
     - 
   * - wire length (um)
     - 226,739
     - 227,110
     - 
   * - die area (um2)
     - 24,147
     - 24,147
     - frozen outline
   * - latency, period (cycles)
     - 16, 9
     - 16, 9
     - 
   * - mutants caught, in control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - the same survivors 91 and 104
   * - router and DRC violations
     - 0, 0
     - 0, 0
     - 

The spares take no part in a functional path, so the sign-off's equivalence,
RTL, structure and crossing checks passed with no entry for them. The
standard cells' power on the workload fell by 0.10 mW, against the limit of
the spares' own share (0.0009 mW at TT): the difference lies in the clock tree
and registers of the new placement, not in the spares.

Hold buffers and power
======================

.. list-table:: Hold buffers by class, wide view
   :header-rows: 1

   * - Class
     - r11: buffers / chains
     - r12: buffers / chains
   * - scan link
     - 201 / 180
     - 174 / 153
   * - SRAM input
     - 432 / 314
     - 395 / 272
   * - input port
     - 185 / 117
     - 117 / 84
   * - functional register path
     - 161 / 132
     - 151 / 113
   * - output port, other
     - 0 / 0
     - 0 / 0
   * - all
     - 979 / 743
     - 837 / 622
   * - spares, counted apart
     - 
     - 688

.. list-table:: Cells and power on the sign-off workload at TT (mW), and leakage at SS (mW)
   :header-rows: 1

   * - Group
     - r11: cells, total, SS leakage
     - r12: cells, total, SS leakage
   * - clock tree
     - 465, 2.736, 0.015
     - 422, 2.587, 0.015
   * - registers
     - 7,924, 5.856, 0.217
     - 7,924, 5.848, 0.216
   * - clock gates
     - 243, 0.158, 0.006
     - 243, 0.161, 0.006
   * - hold buffers
     - 979, 0.033, 0.001
     - 837, 0.038, 0.001
   * - spares
     - 
     - 688, 0.001, 0.007
   * - combinational
     - 31,258, 4.080, 0.080
     - 31,665, 4.124, 0.073
   * - standard cells
     - 40,869, 12.862, 0.318
     - 41,779, 12.760, 0.318
   * - whole block
     - 44.494
     - 44.392

The spares draw leakage alone: 0.86 uW at TT, 0.01% of the standard cells,
and 7.4 uW at SS, 2.3% of their SS leakage. The SS leakage session holds the
spares' tie outputs constant, so that their states are those of the layout.

Metal-only trial
================

``make metal-trial`` (``flow/metal_eco.tcl``) ran on a copy of the ECO
stage's final database. Of the register D inputs with at least 150 ps of
setup and 50 ps of hold slack at both corners (2,954, each within 20 um of a
spare buffer), it took the one nearest to its spare:

.. code-block:: text

   Metal ECO: spare spare_c24_buf_x2 (BUFx2_ASAP7_75t_L) at 0.6 um from register u_ssb.u_average.read_average_q\[6\]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
   Metal ECO: D net u_ssb.u_average._0200_ into spare_c24_buf_x2/A, new net spare_c24_buf_x2_y into u_ssb.u_average.read_average_q\[6\]$_DFF_P_/D
   Metal ECO: spare_c24_buf_x2/A taken off tie net spare_c24_lo_a
   Metal ECO: D slack before setup  472.2 ps slow,  766.0 ps fast; hold  348.2 ps slow,   72.8 ps fast
   Metal ECO: 3 nets rerouted, 0 DRC violations, global route 0.2 s, detailed route 0.6 s
   Metal ECO: instances added 0, removed 0, moved 0, new master 0
   Metal ECO: D slack after  setup  453.8 ps slow,  755.5 ps fast; hold  366.9 ps slow,   82.9 ps fast

The router rerouted the three touched nets incrementally and moved no cell.
The component sections of the start and the changed DEF are identical, and
the flow's worst slacks in both modes and corners did not move by 0.1 ps. The
whole sign-off then ran on the copy in the same clean clone (``signoff run
build/metal_trial/larches_bfe.toml`` with an out folder of its own, 466 s),
with the configuration that ``signoff/metal_variant.py`` writes: ``[frozen]``
against the final DEF of this build, ``keep = ["base_layers", "pins",
"outline"]``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS larches_bfe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3

The frozen table names no exception. With ``except = ["spare_c24_buf_x2"]``
the check failed one item, "frozen.except names that match no change", since
reconnecting a spare changes none of the kept kinds, so the entry was
dropped, and the table's reason names the spare. The trial is not a release.

Unchecked
=========

The reach is measured from cell centres and counts every functional cell, the
clock and hold buffers included. The spares' own timing in a change is judged
only when a change uses them, as in the trial. A change that uses the spare
flop must also hang it on a leaf clock net and a chain. That path was not
tried here. The SS leakage weights the functional cells' states with the
timer's default activity, as in r10.
