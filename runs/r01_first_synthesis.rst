=========================================
r01: first synthesis and the lane count
=========================================

Commit c58e5be, ``make synth`` with the flow's own settings (LVT first,
SLVT allowed, registers kept by name, instantiated clock gates kept), SS
libraries, functional constraints. Cells are logic cells, with buffers and
ties aside, counted by the top-level instance that holds them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Logic cells
     - Registers
   * - lane array, 8 lanes (with trunk and output chain)
     - 29,000
     - 19,178
     - 3,832
   * - sequencer, codebook, shift table
     - 3,000
     - 2,849
     - 727
   * - SSB detector with mixers
     - 8,500
     - 7,961
     - 1,633
   * - scheduler
     - 1,000
     - 456
     - 89
   * - control port, FIFOs, registers
     - 2,500
     - 5,205
     - 1,513
   * - rx and tx port registers
     - 1,000
     - 166
     - 111
   * - resets, synchronizers
     - 3,000 with gates and repair
     - 32
     - 18
   * - top-level glue
     -
     - 463
     - 0
   * - total
     - 48,000
     - 36,310
     - 7,923

All cells, with 16 buffers, 2 ties and the 10 macros, come to 36,338, with
11,222 um2 of cell area. SLVT is 2.8% of the standard cells.

The lanes came out a third smaller than planned. The reduction of each 12 by 8
product to carry-save rows and the carry-save accumulate leave less logic than
the plan's estimate of full multipliers and adders. The control port is twice
its estimate, because the two 16-word FIFOs of 33 bits sit in flip-flops with
an enable multiplexer on every bit.

Lane count
==========

The rule is to set ``LANES`` within 6 to 8 to come nearest 48,000 cells. At
eight lanes the block has 36,338 cells, and every lane removed takes about
2,400 logic cells away, so eight is nearest. Nothing was added to reach a
size. The engine therefore carries eight slots in every nine cycles, as the
requirements plan.

Stage balance
=============

The synthesis estimate (ideal clocks, wires by fanout, no repair) gives the
worst slack of each pipeline stage:

.. code-block:: text

   stage      bits  slack, ps
   mul_a      1480      370.8
   mul_b       680      552.1
   acc         384        1.1
   result      224      -18.0

The result stage's worst path starts at ``round_shift_q[15]``, which drives 20
loads, and runs through a 12-cell rounding carry chain. The accumulate stage's
path is a near-ripple 24-bit adder of 11 full adders. Placement and repair
bring both into the band (r03), but the spread between ``mul_b`` and ``result``
is 570 ps here, against the 150 ps target, so the spread is judged on the
placed and routed database.
