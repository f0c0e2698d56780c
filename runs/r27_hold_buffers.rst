==================================
r27: hold buffers of larches_bfe6
==================================

``larches_bfe6`` ended release 2.0 with 851 hold buffers (r18) and release
3.0 with 1,462 (r25), against 775 on ``larches_bfe`` and a limit of 1,876. We
broke both counts down with ``make report-hold-buffers``, which now also
counts the SRAM input buffers by the memory that they feed. Release 2.0's
layout was rebuilt from b532557 (``make TOP=larches_bfe6 eco``), and its final
DEF is r18's byte for byte, so the figures are r18's.

.. list-table:: Hold buffers by class, strict view
   :header-rows: 1

   * - Class
     - larches_bfe6, release 2.0 (r18)
     - larches_bfe6, release 3.0 (r25)
     - larches_bfe, release 3.0 (r25)
   * - scan link
     - 154
     - 179
     - 84
   * - input port
     - 117
     - 175
     - 112
   * - SRAM input
     - 307
     - 675
     - 314
   * - functional register path
     - 271
     - 433
     - 263
   * - other
     - 2
     - 0
     - 2
   * - total
     - 851
     - 1,462
     - 775

Most of the rise is at the SRAM inputs, and there it sits at the codebook
banks' fakeram_256x64 (74 buffers in release 2.0) and the five SSB memories
(49). Release 2.0 clocked the memories up to 30 ps ahead of the registers that
write them, which gave those inputs hold slack. r21 moved each SRAM clock
buffer to the net whose arrival is nearest its leaf's, as the specification's
clock tree asks, and measured 211 more buffers on the derivative at once (115
of them at SRAM inputs, most of the rest on register paths). That share comes
from the design rule, not the flow, and stays.

Two more causes were tried on the current RTL, one layout each, with every
other input as committed:

* The memory derate table's hold rows. With SS hold 1.80 and FF hold 1.15 in
  place of 1.90 and 1.20, the derivative ends with 1,384 buffers on release
  3.0's flow (642 at SRAM inputs) and 1,308 on the flow below (516). So the
  rows that the measured ratios asked for in r23 account for about 40 to 80
  buffers. The table stays, since sign-off derates the memories by it.
* The flow's timer. The router times the inputs of a gate that carry one
  signal as switching together, and sign-off's timer takes them one by one
  (r26). About one cell in eight has two pins on one net, so the router saw
  many early paths sooner than sign-off does and padded them. From one and
  the same placement (release 3.0's flow with the old hold rows), running the
  tree, routing and ECO stages with joined inputs timed one by one took the
  count from 1,384 to 1,343, 15 of them in the tree stage's repair. Placement
  also uses the timer, and with the setting in every stage the count fell
  from 1,462 to 1,351.

The timer setting is a cause in the flow, so it is now in every layout
session (``tools/hooks/timer_settings.tcl``, read through
``flow/platform.tcl``). Judged on both macros:

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe6, release 3.0
     - larches_bfe6, new flow
     - larches_bfe, release 3.0
     - larches_bfe, new flow
   * - hold buffers
     - 1,462
     - 1,351
     - 775
     - 716
   * - of them at SRAM inputs
     - 675
     - 601
     - 314
     - 319
   * - on register paths
     - 433
     - 392
     - 263
     - 213
   * - ECO stage, before its repair, setup / hold
     - not kept
     - +25.0 / +5.4 ps
     - not kept
     - +25.6 / +6.5 ps
   * - sign-off setup / hold, worst of the corners
     - +30.8 / +7.2 ps
     - +30.8 / +4.9 ps
     - +28.0 / +9.0 ps
     - +31.2 / +5.6 ps

The sign-off figures of the new flow come from ``signoff run --only
slack,electrical`` on each layout, both of which passed. Hold keeps less
margin now, because the repairs no longer buffer paths that sign-off finds
met.

The counts move by some tens of buffers between layouts of one netlist, as
r21's two tables showed (971 and 851 for a small change of the late derate),
so the single layouts above date each cause only roughly. We did not try
clocking the memories ahead of their registers again, which would trade
hold buffers for the skew that r21 removed.
