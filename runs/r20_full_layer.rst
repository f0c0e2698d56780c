===========================================================
r20: both macros laid out from the current RTL, revision 2
===========================================================

Commit 93d5eab, build from empty: ``make eco`` and ``make TOP=larches_bfe6
eco``, then ``signoff run`` of each level at commit e6c32ba, whose
configuration of ``larches_bfe`` has no ``[frozen]`` table. This is the first
layout of ``larches_bfe`` since release 1.3 that goes through every stage from
its own synthesis, ``SATURATION`` and the revision tie cells included, in
release 1.4's outline with its pins and macro places. The spare plan, the
clock scripts and everything else were release 2.0's. Both flows reached the
ECO stage in about six minutes each and the ECO found nothing to repair.

.. code-block:: text

   larches_bfe   ECO before  setup WNS    39.7 ps, hold WNS     8.5 ps, limits broken: slew 0, capacitance 0, fanout 0
   larches_bfe6  ECO before  setup WNS    19.2 ps, hold WNS     8.5 ps, limits broken: slew 0, capacitance 0, fanout 0
   FAIL  electrical   9 of 13 items passed, 354 s
           fail slew/func/SS: 11 pins over; worst rebuffer285/A 0.4844 ns (at most 0.32), u_resets.u_fabric_fabric.u_bypass/B1 0.4844 ns (at most 0.32)
   SIGNOFF FAIL larches_bfe (not signed off): 27 passed; failed: electrical, record
   SIGNOFF FAIL larches_bfe6 (not signed off): 28 passed; failed: record

Revision tie cells
==================

The first floorplan of the new netlist had none of the 16 revision tie cells:
the tie fanout repair replaced each cell in use by a copy at its load and
removed the unused twins, although synthesis had kept them. The floorplan
script now marks the 16 cells dont_touch before that repair, and a new hook
before detailed placement puts each unused twin beside its cell in use. In
r20 every pair stands in one row or two adjacent ones, at most 1.2 um apart,
near the register file in the north of the die.

The slew miss on larches_bfe
============================

The net ``u_resets.u_clk_fabric._07_`` is the output of one reset
synchronizer's bypass select, a dont_touch INVx1 that inverts ``test_mode``.
Synthesis had found the four synchronizers' select nets equal and joined
them, so this one inverter drove all four bypass gates, the other selects and
two gates of the SSB correlator, about 120 um from the ``test_mode`` pin where
placement put it. The flow's repairs never see the net, because the
constraints hold ``test_mode`` at a constant. Synthesis now keeps each
synchronizer's select net (``set_dont_touch`` on the nets), so that each
inverter drives its own bypass gate alone.

The ``record`` fails are the new layout's figures against release 2.0's
(setup slack, wire length). ``make signoff`` records the new ones.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe
     - larches_bfe6
   * - setup, SS (ps)
     - +47.6
     - +26.0
   * - hold, SS / FF (ps)
     - +24.5 / +8.9
     - +24.9 / +8.0
   * - clock insertion / skew (ps)
     - 232.8 / 34.9
     - 222.5 / 28.6
   * - hold buffers
     - 875
     - not read
   * - power on the workload (mW)
     - 44.385
     - 62.952
   * - IR drop (%)
     - 1.24
     - 1.35
   * - synthesized cells
     - 38,330
     - 32,624

The same flow run once more from commit cac5629 (current RTL without the
revision field, release 2.0's spare plan) gave larches_bfe 12.787 mW in
standard cells against release 1.4's 12.791 mW, with 688 unused spares at
0.9 uW, 784 hold buffers, setup +26.7 ps and FF hold +0.6 ps. Synthesis draws
every layout afresh, so these figures move by some tens of picoseconds and
hundredths of a milliwatt from one netlist to the next.

Not run here: the project's own checks, reports and faults, which wait for the
closing build (r23).
