===========================================
r14: SATURATION in metal on release 1.3
===========================================

Release 1.3 told the host nothing when the lanes clamped their outputs
(review finding F12). Release 1.4 adds the sticky status bit 13,
``SATURATION`` (specification, Clamped samples), and builds it in metal and
vias alone from the spare cells of release 1.3, whose base layers are treated
as made. This record gives the change as built, every sign-off figure
against release 1.3 with its cause, and the bench changes.

Commit 9ae5faf, in a clean clone with ``build/`` empty: ``make signoff``
synthesized release 1.3's RTL from ``base/rtl/``, rebuilt its layout through
the ECO stage, held it to the committed digest, made the change with
``make metal``, ran the whole sign-off with ``--record``, the own checks, the
hold-buffer, power, spare-cell and layer reports, every planted fault, the
hand-off views and their check, and the derate check. It took 1,352 s
(22.5 minutes) on 15 cores and exited 0.

.. code-block:: text

   base_digest: PASS 91927 components (41091 cells, 688 spares, 47226 fillers, 2912 taps, 10 macros), 1119 rows and the die area as in release 1.3, commit ec4bf47, run r13, ...
   base_digest caught the fault: base_digest: FAIL 1 component differs: moved 1 (_2063_); cells differ
   Metal ECO: 48 spares taken, 157 nets touched
   Metal ECO: 157 nets rerouted, 0 DRC violations, global route 0.2 s, detailed route 0.8 s
   Metal ECO: instances added 0, removed 0, moved 0, new master 0
   PASS  frozen       3 of 3 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  rtl          7 of 7 items passed, 244 s
   SIGNOFF PASS larches_bfe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: PASS 16 of 16 chains shift a 64-bit pattern in exactly their length (up to 616 flops) on final.v
   hold_buffers: PASS 837 hold buffers (limit 1876), 174 on scan links, 640 spares apart and 48 used, on final.def
   power_groups: PASS standard cells 12.791 mW, hold buffers 0.038 mW, 640 unused spares 0.001 mW, 48 used spares in their groups, of 44.423 mW at TT, ...
   spare_cells: PASS 688 spares in 43 clusters, 48 used, ..., reach 20.8 um (INVx1) and 19.3 um (SDFHx1), of those left 53.9 um (NAND2x1) and 71.0 um (SDFHx1), on final.def
   metal_layers: PASS 48 nets added, 109 rerouted, masks changed V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, 91927 components compared, on final.def against base.def
   handoff_views: PASS ...; 211 pins and the size as in release 1.3 (ec4bf47); scan order of 16 chains (7931 flops) as traced in the netlist ...
   metal caught the fault: Metal ECO: instances added 1, removed 1, moved 1, new master 1

The sign-off judged ``[frozen]`` against the base DEF with
``keep = ["base_layers", "pins", "outline"]``: no change in any. Its
``cells_added`` figure reads 2. Those are the two TIEHI spares, which had no
pin connected in the base netlist that sign-off writes from the base DEF,
while ``base_layers`` compares the DEF's cells and found all 91,927 as they
were. ``equiv`` compared the final netlist with the resynthesized release
1.4 RTL and ``rtl`` with the RTL itself. Release 1.3's base synthesis netlist
and its final DEF came out byte for byte as in r13. The own checks, X after
reset, the scheduler unit check, the floorplan check, the hand-off views and
the derate check passed, and every planted fault was caught. The run
rewrote ``runs/signoff.csv``.

The change as built
===================

``flow/saturation_change.py`` writes the change from the base netlist and
DEF, and the build stops unless it equals the committed
``flow/saturation_change.tcl``. The release's nets that the new logic reads
were found by simulating their cones against the RTL on random values: in
every lane the AND4 outputs ``_0568_`` and ``_0675_`` are the imaginary and
real parts in range, and in the control the decoder's status-read select is
``u_control._160_`` and the inverted capture ``u_control.u_status._01_``.
``flow/metal_eco.tcl`` applies it to the ECO stage's database with no
placement: it takes the spares off their tie nets, connects their pins,
routes every net that lost a pin again and adds a branch to every net that
only gained one. The router needed 0.8 s and left no violation.

.. list-table::
   :header-rows: 1

   * - Logic
     - Spares
     - Clock, scan
   * - lane ``k`` result clamp flag: NAND2 of the two in-range terms, then a
       flop (RTL ``result_clamp_q``)
     - NAND2 beside the lane's AND4s, SDFHx1
     - the lane's result clock; in the chain behind one of the lane's result
       registers
   * - lane ``k`` chain flag: AO22 selecting the flag or the lane behind's
       (inverse), inverter, flop (RTL ``chain_clamp_q``); lane 7 reads a TIEHI
     - AO22, INVx1, SDFHx1, one TIEHI
     - the lane's chain clock; next in the chain after the result flag
   * - event: lane 0's chain flag and either send flag (AOI21)
     - AOI21
     - 
   * - sticky bit: inverter, AOI21 (hold unless captured, or the event),
       NOR2 with the reset, flop (RTL ``sticky_q[5]``)
     - INVx1, AOI21, NOR2, SDFHx1
     - the nearest leaf of ``clk``; in a chain behind a decoder register
   * - status read bit 13: AO22 of the read select with the bit, OR the old
       D input (the other AND term on a TIEHI)
     - AO22, TIEHI
     - 

In all 48 spares were taken: 17 SDFHx1, nine AO22x1, nine INVx1, eight
NAND2x1, two AOI21x1, one NOR2x1 and two TIEHIx1. Each flop's cluster was
chosen by the distance to the cells it joins, weighted by how often each net
switches, so that the chain flags sit near their lanes' chain clock buffers
(7.5 to 47.0 um away) and the result flags, whose clock runs once a period,
farther off (21.9 to 54.8 um). Each new flop takes the nearest leaf of the
scan-enable tree. Chains 4, 6, 7, 8, 11, 12 and 13 grew by one to four
flops, to 487, 490, 489, 488, 491, 488 and 489.

Slack at the new and moved pins, on the change's own extraction:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup SS (ps)
     - Hold FF (ps)
   * - D of the 17 new flops
     - +259.1 to +639.9
     - +30.3 to +85.0
   * - D of ``u_control.u_decoder.result_q[13]``
     - +148.3
     - +53.4
   * - SI of the 9 flops that now follow a new flop
     - +696.7 and more
     - +16.1 and more

No hold fix was needed, so no spare buffer was used for one.

Nets and masks
--------------

48 nets were added and 109 rerouted. ``make report-layers`` compares the two
DEFs, and its full table of nets, wire and vias by layer stands in
``build/checks/metal_layers.rst``:

.. code-block:: text

   layer  type      nets    wire um       vias   wiring um2     mask um2  mask changed
   V0     cut          0          -      +0 -0       0.0000       0.0000  no
   M1     routing    147      +0.00          -       0.1921       0.0000  no, on the cells' pins
   V1     cut        147          -  +268 -217       0.1571       0.1503  yes
   M2     routing    155     +51.14          -       3.0249       2.7739  yes
   V2     cut        154          -  +339 -181       0.1685       0.1630  yes
   M3     routing    153    +271.25          -       5.7350       5.6907  yes
   V3     cut        116          -   +246 -56       0.1305       0.1305  yes
   M4     routing    114    +501.04          -      13.2373      13.2090  yes
   V4     cut         73          -    +195 -2       0.1135       0.1135  yes
   M5     routing     71    +963.72          -      23.3174      23.3174  yes
   V5     cut         41          -     +99 -0       0.0760       0.0760  yes
   M6     routing     41    +358.76          -      11.5912      11.5912  yes
   V6     cut         20          -     +44 -0       0.0451       0.0451  yes
   M7     routing     20    +521.02          -      16.7108      16.7108  yes
   V7 to M9, Pad       0          -          -       0.0000       0.0000  no
   cells  base         0          -          -            -            -  no

The masks M2 to M7 and V1 to V6 change. M1 gains wiring only inside the
cells' own pin shapes, so its mask does not, and V0 and every layer below
are unchanged. The 48 added nets carry 1,185 um of wire. The rerouted ones
grew from 1,094 to 2,577 um, most of it in the clock nets of the lanes'
result and chain gates, each of which gained a branch to its new flop.

The picture ``runs/final.png`` marks the used spares in magenta and their
nets in yellow, and ``runs/final_change.png`` shows the middle of the die
with only those nets drawn.

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (release 1.3)
     - r14
     - Cause
   * - setup slack func SS / TT / FF (ps)
     - +25.0 / +272.2 / +361.0
     - +25.0 / +272.2 / +360.5
     - the worst path is still in the SSB correlator, which the change does
       not touch
   * - hold slack SS / TT / FF (ps)
     - +19.9 / +11.4 / +2.0
     - +21.5 / +11.5 / +2.7
     - the worst is still at the sample-bus input ``access_rx_data[4]``; the
       mean clock arrival at the port registers, which its budget is taken
       against, moved by 0.3 ps
   * - setup slack shift SS (ns)
     - +7.34
     - +7.34
     - 
   * - synthesized cells
     - 38,300
     - 38,448
     - ``files.synth`` is now the release 1.4 RTL; the base synthesis is
       release 1.3's 38,300
   * - placed cells, of them spares used
     - 41,779, 0
     - 41,779, 48
     - no cell added or removed
   * - registers, timed endpoints
     - 7,924, 33,846
     - 7,941, 33,914
     - 17 spare flops in use
   * - hold buffers
     - 837
     - 837
     - none added
   * - clock insertion / skew at SS (ps)
     - 257.8 / 35.9
     - 258.0 / 36.0
     - one more pin and a branch on 17 leaf nets
   * - mean clock arrival at the port registers, clk SS / FF, fabric_clk SS (ps)
     - 228.6 / 141.9 / 134.4
     - 228.9 / 142.0 / 134.4
     - the same
   * - lane stage slack spread (ps)
     - 53.8
     - 35.7
     - the ``result`` stage's worst slack fell from 206.7 to 188.4 ps,
       because the AND4s that compute the in-range terms now also drive the
       NAND2s of the clamp flags
   * - power on the workload, of it standard cells (mW)
     - 44.392, 12.760
     - 44.423, 12.791
     - see below
   * - SLVT share, broadcast fanout, static IR drop
     - 1.6%, 15, 1.24%
     - 1.6%, 15, 1.24%
     - 
   * - wire length (um), vias
     - 227,110, 370,776
     - 229,777, 371,511
     - the change's nets
   * - die area (um2), router and DRC violations
     - 24,147, 0 and 0
     - 24,147, 0 and 0
     - 
   * - latency, cycles a period
     - 16, 9
     - 16, 9
     - 

Standard-cell power rose 0.031 mW, 0.24%, over release 1.3 on the same
workload. Sign-off's per-instance power of r13 and r14 gives where it went:

.. list-table::
   :header-rows: 1

   * - Part
     - uW
   * - the 48 used spares' own cells
     - 14.0
   * - the base cells that drive the change's nets, for the new pins and
       wire: the eight lane chain clocks
     - 6.9
   * - the same, the eight lane result clocks and a leaf of ``clk``
     - 2.3
   * - the same, data nets (in-range terms, load selects, send flags)
     - 4.1
   * - other base cells, mostly coupling to the new wires
     - 3.5

The target allows release 1.3's 12.760 mW and the used spares' own share.
Counting only the spares' own cells, 12.774 mW, the change is 0.017 mW
over. Most of that is the charge of the new flops' clock pins and the
branches to them on the lane chain clocks, which run eight cycles in nine,
and any flag that moves down the chain needs them. Three placements were
tried. Mapping by distance alone put the base cells 24.3 uW higher. Placing
by switching-weighted distance, with the NAND2s beside the AND4s and the new
flops behind result registers in the chains, brought that to 18.2 uW, and
keeping the clock nets' routes with a branch added to 16.9 uW. The miss
stays listed in ``signoff/pending`` and the README.

Bench changes
=============

The bench lock of release 1.3 was lifted for this change. Every run and case
is kept, and the only expected responses that changed are status words whose
bit 13 now reads 1, all in a case's first status read after clamped samples
were sent:

.. list-table::
   :header-rows: 1

   * - Case
     - Request (index, header)
     - Release 1.3
     - Release 1.4
   * - ``lock_0`` to ``lock_8``
     - 0, ``70c20000``
     - ``00000001``
     - ``00002001``
   * - ``pattern``
     - 0, ``70ed0000``
     - ``00000703``
     - ``00002703``
   * - ``pattern_access``
     - 0, ``70340000``
     - ``00000409``
     - ``00002409``
   * - ``pattern_donor``
     - 0, ``70340000``
     - ``00000201``
     - ``00002201``
   * - ``pattern_ignored``
     - 0, ``70590000``
     - ``00000001``
     - ``00002001``
   * - ``pattern_strobe``
     - 0, ``70ed0000``
     - ``00000103``
     - ``00002103``
   * - ``rewrite``
     - 0, ``70810000``
     - ``00000001``
     - ``00002001``
   * - ``rounding``
     - 0, ``70a80000``
     - ``00000001``
     - ``00002001``
   * - ``scheduler``
     - 0, ``70120000``
     - ``00000803``
     - ``00002803``
   * - ``ssb``
     - 4, ``709d0000``
     - ``00001009``
     - ``00003009``
   * - ``workload``
     - 0, ``700b0000``
     - ``00000003``
     - ``00002003``

The cases are written by ``model/gen_cases.py`` from the fixed-point model,
which now sets the bit in the step that puts a clamped sample on the tx pins.
``control`` and ``ssb_indices`` are unchanged.

The new run ``+test=saturation`` checks, from the specification: clamping in
a forwarded period, on I and on Q, in lanes 0 and 7, each from a cleared bit;
ten parts that land on -2048 or 2047 without clamping, ties included; clamping
before the first strobe, with forwarding off, in a muted period, in a
cancelled one and with a clamped flag left at the head of the chain while
forwarding is off; a read that clears the bit and an event in the capture
cycle that keeps it; a compute reset; and both sides of the stated capture
cycle. The bench can't see the capture inside the block, so it times a
read's capture from the ports: it moves an expected frame strobe one cycle
at a time against a read with fixed timing until one step returns the old
``FRAME_PARITY`` and the next the new one (interface, Status word), and then
puts clamped samples' tx slots at that capture cycle and one cycle after it.
The run also reaches the reset term of the lane decode clock gate: periods
are forwarded at shift 0 before any other shift reaches the lanes, and a
compute reset comes while both shift copies hold 0. Without the reset term
the run fails in Verilator, which the sign-off's bench uses. The simulator of
``make bench`` starts its registers unknown, and they load anyway.

This run's bench placed the read by the bit's own rule. The timing from the
frame parity came after it (commit c848238), so that a design setting the bit
one cycle late fails too, and a run of the bench groups on that commit gave
the same coverage and draw as below. Run r15 has the whole sign-off on it.

The release 1.3 RTL fails the new run in every clamping case (``SATURATION
read as 0, expected 1``), which is F12's failing case. Planted RTL faults
were caught too: no send gating, the access bus only, the Q flag lost, the
chain flag lost, no clear on a read, the capture-cycle event lost, full scale
counted as clamped, and the bit set one cycle late.

Coverage is 99.4% of lines and 99.1% of branches. The mutation draw caught
30 of 30 over all modules and 18 of 20 in control, with the same two
scheduler survivors as before (91 and 104), neither in the new logic. The
draw's one mutant there (the donor send flag stuck at 1 in the event) is
caught by the new run.

What was not checked or stays open
==================================

* A design whose ``FRAME_PARITY`` and ``SATURATION`` were both late by the
  same cycle would pass the capture-cycle trials, since the anchor moves with
  them (specification, Verification).
* The spares left in the middle of the lane array are far apart: 71.0 um to
  the nearest unused flop and 52.8 to 53.9 um to an unused AO22, INVx1 or
  NAND2 from the farthest functional cell.
* The standard-cell power is 0.017 mW over the target counted with the spares'
  own cells alone (above).
* The slacks of the new paths above come from the change's own extraction;
  sign-off's timing judged every path, with no miss.
* Every caveat of release 1.3 holds: typical-only SRAM views, DRC on 52 of
  260 windows, no device extraction in LVS, no OCV on the clock-to-output
  arcs, 16 of 24,680 compare points on random cycles.
