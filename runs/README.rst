====
Runs
====

Each row is a run that decided something. The record beside it gives the
reports, the cause and the fix. Slacks are at the slow corner (SS, 0.63 V,
100 C) in the functional mode, with 27 ps of setup uncertainty and 5% derates,
and from r08 on with the SRAM macros' corner derates (1.75 late at SS). Runs
up to r15 are of ``larches_bfe``. From r16 on, each row names its level, and
runs of the six-lane derivative ``larches_bfe6`` are marked (6). From r20 on,
``larches_bfe`` is laid out from the current RTL on every layer (release 3.0).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - c58e5be
     - synthesis
     - -18.0 (estimate, ideal clocks)
     - -1,038
     - not timed
     -
     -
     - 11,222
     - :doc:`r01_first_synthesis`
   * - r02
     - 0efc3bc
     - global placement
     - -103.6
     - not kept
     - not timed
     - not routed
     -
     - not kept
     - :doc:`r02_placement_density`
   * - r03
     - c58e5be
     - global placement
     - +43.7
     - 0
     - not timed
     - not routed
     -
     - 11,981 (cells, scan flops and macros)
     - :doc:`r03_trial_netlist_placed`
   * - r04
     - dbadca7
     - whole sign-off
     - +27.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 6,428 (57.1%)
     - :doc:`r04_first_signoff`
   * - r05
     - 58c7f54
     - whole sign-off, PASS
     - +28.9
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 6,586 (56.1%)
     - :doc:`r05_signoff_pass`
   * - r06
     - 797650a
     - whole sign-off from an empty build, PASS
     - +38.6
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 6,602 (56.2%)
     - :doc:`r06_closure`
   * - r07
     - 960b876
     - release 1.0: whole sign-off from an empty build, then ``--release``, PASS
     - +38.6
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 6,602 (56.2%)
     - :doc:`r07_release`
   * - r08
     - 1954f71
     - whole sign-off from an empty build, SRAM macros with corner derates, PASS
     - +32.6
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 6,690 (56.6%)
     - :doc:`r08_corner_derates`
   * - r09
     - 1b1ab06
     - release 1.1: whole sign-off from an empty build, then ``--release``, PASS
     - +32.6
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 6,690 (56.6%)
     - :doc:`r09_release`
   * - r10
     - 79712b0
     - whole sign-off from an empty build, hold buffers and power recovered, PASS
     - +32.6
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 6,313 (54.9%)
     - :doc:`r10_hold_power`
   * - r11
     - 5b122dd
     - release 1.2: whole sign-off from an empty build, then ``--release``, PASS
     - +32.6
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 6,313 (54.9%)
     - :doc:`r11_release`
   * - r12
     - 19dad02
     - whole sign-off from an empty build with 688 spare cells, metal-only trial on a copy, PASS
     - +25.0
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 6,412 (55.4%)
     - :doc:`r12_spare_cells`
   * - r13
     - ec4bf47
     - release 1.3: whole sign-off from an empty build, then ``--release``, PASS
     - +25.0
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 6,412 (55.4%)
     - :doc:`r13_release`
   * - r14
     - 9ae5faf
     - SATURATION made from 48 spares in metal on release 1.3's rebuilt base layers, whole sign-off from an empty build, PASS
     - +25.0
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 6,412 (55.4%)
     - :doc:`r14_saturation`
   * - r15
     - 181f60d
     - release 1.4: whole sign-off from an empty build, then ``--release``, PASS
     - +25.0
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 6,412 (55.4%)
     - :doc:`r15_release`
   * - r16 (6)
     - 900f093
     - first synthesis of ``larches_bfe6``, outline derived
     - -153 (estimate)
     -
     - not timed
     -
     -
     - 4,675 (cells), die 19,607
     - :doc:`r16_derivative_synthesis`
   * - r17 (6)
     - 00e856b, 81cd5be
     - ``larches_bfe6`` first full pass, sign-off of every check but the record
     - +29.0
     - 0
     - +4.2 (FF)
     - 8 tracks after repair
     - 0
     - 5,543
     - :doc:`r17_derivative_first_pass`
   * - r18
     - 4e91eeb, 0e5ab2d
     - both levels from an empty build: ``larches_bfe`` PASS as release 1.4; ``larches_bfe6`` derate miss, own table, PASS
     - +25.0 / +23.2 (6)
     - 0
     - +2.7 / +7.4 (6) (FF)
     - 0
     - 0
     - 6,412 / 5,538 (6)
     - :doc:`r18_closing`
   * - r19
     - b532557
     - release 2.0: both levels from an empty build, then ``--release`` on each, PASS
     - +25.0 / +23.2 (6)
     - 0
     - +2.7 / +7.4 (6) (FF)
     - 0
     - 0
     - 6,412 / 5,538 (6)
     - :doc:`r19_release`
   * - r20
     - 93d5eab
     - both levels from the current RTL with the revision field, sign-off FAIL (slew on a joined bypass select net; record)
     - +47.6 / +26.0 (6)
     - 0
     - +8.9 / +8.0 (6) (FF)
     - 0
     - 0
     - 6,410 / 5,534 (6)
     - :doc:`r20_full_layer`
   * - r21
     - 65ffa79
     - ECO stage of both levels, old and new derate table; SRAM clock net chosen by arrival, skew 66.5 to 29.4 ps (6)
     - +26.0 / +27.1 (6)
     - 0
     - +1.4 / +6.2 (6) (FF)
     - 0
     - 0
     - not kept
     - :doc:`r21_skew`
   * - r22
     - 7f59ac6
     - ECO stage of both levels with the lane spare lattice; trial of R22 met, sign-off slack PASS, electrical FAIL
     - +35.5 / +31.9 (6)
     - 0
     - +5.0 / +8.8 (6) (FF)
     - 0
     - 0
     - not kept
     - :doc:`r22_spare_plan`
   * - r24
     - b532557
     - release 2.0's ``larches_bfe6`` rebuilt in a clean clone without a lock folder, SIGNOFF PASS, r19's figures
     - +23.2 (6)
     - 0
     - +7.4 (6) (FF)
     - 0
     - 0
     - 5,538 (6)
     - :doc:`r24_release_2_0_rebuild`
   * - r23
     - e94a353, c124840, ec80043
     - closing builds of both levels; memory derate check and the hand-off view check failed; both derate tables widened, clean rebuilds r23b and r23c
     - +26.8 / +93.9 (6), then +20.8 / +23.9 (6) in the flow
     - 0
     - +2.7 / +8.7 (6) (FF)
     - 0
     - 0
     - not kept
     - :doc:`r23_closing`
   * - r25
     - a3a60d0
     - release 3.0: both levels from an empty build, SIGNOFF PASS and the revision trials; ``--release`` PASS on both; the view check fails (pending)
     - +28.0 / +30.8 (6)
     - 0
     - +9.0 / +7.2 (6) (FF)
     - 0
     - 0
     - 6,468 / 5,614 (6)
     - :doc:`r25_release`
   * - r26
     - 5f78aed
     - hand-off views of larches_bfe6's release layout: cause of the early ``ctl_out_valid`` arc, joined gate inputs timed together by the router's timer
     - +30.8 (6)
     - 0
     - not timed
     - 0
     - 0
     - 5,614 (6)
     - :doc:`r26_handoff_early_arc`
   * - r27
     - 2ecb972
     - hold buffers of larches_bfe6 by class and cause; joined inputs timed one by one in the flow, both levels rebuilt
     - +31.2 / +30.8 (6)
     - 0
     - +5.6 / +4.9 (6) (FF)
     - 0
     - 0
     - 6,453 / 5,602 (6)
     - :doc:`r27_hold_buffers`
   * - r28
     - c9c12a9
     - release 3.1: both levels from an empty build, SIGNOFF PASS and the revision trials, ``make signoff`` exit 0; ``--release`` PASS on both
     - +31.2 / +30.8 (6)
     - 0
     - +5.6 / +4.9 (6) (FF)
     - 0
     - 0
     - 6,453 / 5,602 (6)
     - :doc:`r28_release`
   * - r29
     - dfe8d67
     - release 3.2: the scheduler and timebase repairs, both levels from an empty build, SIGNOFF PASS and the revision trials, ``make signoff`` exit 0; ``--release`` PASS on both, record 18 of 18; built twice, on two machines, to the same layouts
     - +29.6 / +26.3 (6)
     - 0
     - +10.0 / +8.8 (6) (FF)
     - 0
     - 0
     - 6,516 / 5,608 (6)
     - :doc:`r29_release`

   * - r30
     - a58c9fb
     - release 3.3's first layout: the first strobe examined as a restart, both levels from an empty build, SIGNOFF PASS and the revision trials; ``make signoff`` exit 2, because the spare reach of ``larches_bfe6`` after the R22 trial was 25.9 um against 25
     - +23.1 / +29.2 (6)
     - 0
     - +8.6 / +8.3 (6) (FF)
     - 0
     - 0
     - 6,481 / 5,583 (6)
     - :doc:`r30_first_layout`
   * - r31
     - 409be84
     - release 3.3 with lane spare clusters in the strips beside the pins: both levels from an empty build, SIGNOFF PASS and the revision trials, every spare check passing; ``make signoff`` exit 2, because ``larches_bfe6``'s FF hold ratio of 1.2564 exceeded its memory derate table's 1.20
     - +24.5 / +23.0 (6)
     - 0
     - +9.4 / +9.9 (6) (FF)
     - 0
     - 0
     - 6,504 / 5,618 (6)
     - :doc:`r31_second_layout`
   * - r32
     - 02f287d
     - release 3.3: the first strobe after reset examined as a restart, both levels from an empty build, SIGNOFF PASS and the revision trials, every own check passing, ``make signoff`` exit 0; ``--release`` PASS on both, record 18 of 18
     - +24.5 / +47.4 (6)
     - 0
     - +9.4 / +10.2 (6) (FF)
     - 0
     - 0
     - 6,504 / 5,636 (6)
     - :doc:`r32_release`
   * - r33
     - 01d5402
     - release 3.4: the request FIFO's read side held until the fabric side's running flags show it through the same reset, both levels from an empty build, SIGNOFF PASS and the revision trials, every own check passing, ``make signoff`` exit 0; ``--release`` PASS on both, record 18 of 18
     - +42.7 / +32.8 (6)
     - 0
     - +10.2 / +8.0 (6) (FF)
     - 0
     - 0
     - 6,514 / 5,623 (6)
     - :doc:`r33_release`
