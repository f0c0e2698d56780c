===============================================
r16: first synthesis of larches_bfe6, outline
===============================================

Commit 900f093, ``make TOP=larches_bfe6 synth``: the derivative's RTL
(``larches_bfe`` at ``LANES = 6`` under ``rtl/larches_bfe6.sv``) with the
settings of ``larches_bfe``, SS libraries and the functional constraints.
Synthesis took 4 s. Cells are logic cells, buffers and ties aside, counted by
the unit that holds them, one level below the derivative's single instance.

.. list-table::
   :header-rows: 1

   * - Unit
     - larches_bfe6
     - Registers
     - larches_bfe, same RTL at eight lanes
   * - SSB detector
     - 7,980
     - 1,655
     - 7,850
   * - control port, FIFOs, registers
     - 3,029
     - 1,482
     - 3,069
   * - lanes
     - 17,563
     - 2,808
     - 23,203
   * - sequencer, codebook, shift table
     - 2,876
     - 779
     - 2,914
   * - scheduler
     - 517
     - 98
     - 523
   * - ports, trunk, output chain
     - 166
     - 111
     - 166
   * - clock gates, synchronizers, resets
     - 46
     - 18
     - 48
   * - top level
     - 415
     - 0
     - 443
   * - total
     - 32,592
     - 6,951
     - 38,413

.. code-block:: text

   Note: [FLOW-040] 32639 cells, 6951 of them registers, area 9235.9; the clock of 904 ps is missed by 153 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
   SLVT share: 2.4% of 32625 standard cells

The plan asked for about 31,500 logic cells, and the netlist has 3.5% more.
The plan took an old eight-lane count (36,310, r01) less two lanes, while
today's RTL has 38,413 logic cells at eight lanes. The six lanes are 2,820
cells a lane smaller than the eight-lane lane array, close to the 2,400 the
plan took, and the other units hardly change. The eight-lane column is
``make synth`` of the same commit, whose netlist is release 1.4's byte for
byte. The estimate's 153 ps miss is the kind that ``larches_bfe`` showed at the
same stage (146 ps on release 1.3's RTL), which the layout closed.

Outline
=======

``flow/outline.py`` sizes the core from this netlist by the rule of
``larches_bfe``. It reads the cells' sizes from the kit's LEF and counts each
flip-flop at its scan twin's size.

.. code-block:: text

   # cells 4675.4 um2, scan swap of 6941 flops 506.0 um2, macros 4714.1 um2, placed 9895.5 um2
   # core 173.664 x 105.840 um at 54% and 1.6:1 asks 18324.9 um2; 53.8% at the start
   export DIE_AREA  = 0 0 177.984 110.160
   export CORE_AREA = 2.16 2.16 175.824 108.000

The same rule on release 1.3's figures at its RTL freeze (r05: 5,576, 575 and
6,118 um2) gives ``larches_bfe``'s frozen core of 191.808 by 118.800 um, so the
two outlines come from one rule. ``flow/larches_bfe6_outline.mk`` is the
script's output, committed, and became the frozen outline at the first full
pass (r17). The die is 19,606.7 um2, 81% of ``larches_bfe``'s 24,147.3 um2.
