===================================================
r22: a spare lattice of its own for the lane array
===================================================

Commit 7f59ac6 (the spare plan's work before it joined the other changes of
release 3.0), ``make [TOP=larches_bfe6] ROUTE_THREADS=4 eco`` from an empty
build, then ``make report-spares check-spare-faults`` and
``make report-hold-buffers`` at both levels, and ``signoff run --only
slack,electrical,power`` on ``larches_bfe``.

The trial of finding R22 takes from each lane what release 1.4 took there: the
spare flops nearest to the lane's result and chain registers, the NAND2
nearest the first and the AO22 and INVx1 nearest the second. On the layout of
release 2.0's spare plan, with the lane clusters removed, the trial left a cell
of the lane array 77.2 um from the nearest unused flop and 49.2 um from the
nearest NAND2, as release 1.4's change had left 71.0 and 53.9 um. All eight
lanes' registers sit within about 33 by 45 um in the middle of the array,
where the 18 um lattice had two or three clusters.

The fix is a second lattice of one-row lane clusters (TIELO, INVx1, NAND2,
AO22 and a spare flop) on an 8 um checkerboard over the lane array, found
between the halos of the inner codebook banks. The pitch was judged at
placement, with the flops left after the trial at 41.0 um for a 12 um pitch,
35.0 um at 10 um and 31.3 um at 8 um.

.. code-block:: text

   spare_cells: PASS 948 spares in 95 clusters, ... after the trial of R22 on 8 lanes ... 30.9 um (SDFHx1) from the lane array

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe
     - larches_bfe6
   * - spares (full and lane clusters)
     - 948 (43 and 52), 2.25%
     - 806 (36 and 46), 2.21%
   * - reach over all spares, logic / flop (um)
     - 20.6 / 19.8
     - 21.7 / 21.4
   * - reach from the lane array after the trial, logic / flop (um)
     - 20.5 / 30.9
     - 19.1 / 25.6
   * - setup / hold at SS / FF (ps)
     - +35.5 / +5.0
     - +31.9 / +8.8
   * - standard cells on the workload (mW)
     - 12.697
     - not measured
   * - hold buffers
     - 1,001
     - 1,149

Every planted fault of the spare report was caught at both levels, among them
a new one that removes every lane cluster and must fail on the trial alone.

Three misses of this build lay outside the spare plan, and each came from
placement moving once the spares changed: the slew miss of the joined bypass
select net on ``larches_bfe`` (r20 gives its cause), an input buffer of
``fabric_rst_n`` on ``larches_bfe6`` that timing repair had taken out, so that
sign-off's port buffer check failed, and the floorplan check's scan trace,
which stopped at a clock inverter (``CKINVDCx16``) that repair had put on a
chain link. The closing build (r23) carries the fixes: each bypass select net
kept in synthesis, an ECO step that gives every unbuffered input port a buffer,
and chain traces that follow clock inverters.
