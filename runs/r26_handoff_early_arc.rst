===================================================
r26: the early clock-to-output arc of ctl_out_valid
===================================================

Release 3.0's view check failed at both levels on one arc. The hand-off
models put the early clock-to-output arc of ``ctl_out_valid`` below the
layout's path by 13.6 ps (SS), 7.3 ps (FF) and 9.6 ps (TT) on ``larches_bfe``
and by 15.0, 7.9 and 10.4 ps on ``larches_bfe6``, against a tolerance of 3 ps
(r25). Every other arc that the check compared agreed within 1 ps, and
release 2.0's views had passed. We searched on ``larches_bfe6``'s release
layout, whose final DEF matches ``digests/larches_bfe6.digest``, with the views
written again by ``make TOP=larches_bfe6 handoff`` at 5f78aed:

.. code-block:: text

   handoff_views: FAIL SS ctl_out_valid clock to output, early: Liberty 302.0 ps, layout 317.0 ps;
     FF ctl_out_valid clock to output, early: Liberty 161.0 ps, layout 168.9 ps; TT ... Liberty 212.1 ps, layout 222.5 ps

Paths to the port
=================

We reported every path to the port at min, by rise and by fall, up to ten
startpoints each and the unconstrained ones too, in one session a corner as
the check does. In OpenROAD, the timer that sign-off runs, the earliest fall
at SS arrives at 317.03 ps and the earliest rise at 326.01 ps. Both start at
the response FIFO's ``read_valid_q`` and pass an OA331, an INVx1 and the port
buffer. The next startpoints are the ``fabric_clk`` reset synchronizer through
its bypass AO22 (from 332 ps) and nothing else comes within 15 ps. The model's
table gives 302.7 ps for the fall at its first index, before the derate.

We then took the exceptions and case analysis of the mode out one at a time
(``test_mode`` and ``scan_en`` case analysis, the reset ports' false hold path
and maximum delay, the clock-crossing exceptions) and set every derate to 1.0.
No exception moved the path or the model, and with derates at 1.0 the layout's
fall went to 333.71 ps while the model stayed at 302.7 ps, as r23 had found.

.. list-table::
   :header-rows: 1

   * - SS session
     - earliest fall (ps)
     - earliest rise (ps)
     - model fall, first index (ps)
   * - OpenROAD, mode as written
     - 317.03
     - 326.01
     - (no early arcs written)
   * - OpenROAD, each exception or case analysis taken out
     - 317.03
     - 326.01
     -
   * - OpenROAD, derates 1.0
     - 333.71
     - 343.16
     -
   * - the router's timer, mode as written
     - 302.04
     - 325.79
     - 302.72
   * - the router's timer, each exception or case analysis taken out
     - 302.04
     - 325.79
     - 302.72
   * - the router's timer, derates 1.0
     - 317.94
     - 342.94
     - 302.72
   * - the router's timer with joined inputs timed one by one
     - 317.00
     - 325.79
     - 318.47

Cause
=====

The hand-off models are written by the router's timer, and the figure came
from its own timing of the layout, in which the port's fall arrived 15 ps
sooner than in sign-off's timer. The whole difference sits in one arc:

.. code-block:: text

   sign-off's timer   73.409    1.200  194.051 ^ _225_/A2 (OA331x1_ASAP7_75t_R)
                      53.259   63.095  257.146 ^ _225_/Y (OA331x1_ASAP7_75t_R)
   router's timer     73.403    1.200  194.025 ^ _225_/A2 (OA331x1_ASAP7_75t_R)
                      52.836   48.213  242.238 ^ _225_/Y (OA331x1_ASAP7_75t_R)

Pins ``A2`` and ``A3`` of ``_225_`` are on one net (``read_valid_q``'s QN), so
both rise together. The router's timer times inputs of a gate that carry one
signal as switching together by default, and two parallel pull-downs in the
OAI stage then give a faster edge than any arc of the cell's Liberty table.
Sign-off's timer takes each input by itself. The model marks the port as
behind such inputs (``behind_joint_inputs : true``). With the router's setting
that times them one by one, its own timing gives 317.00 ps and the model's arc
rises by 15.75 ps.

Release 2.0 had no such gate on this path. Rebuilt from b532557 with ``make
TOP=larches_bfe6 eco handoff``, its ``ctl_out_valid`` is driven by an AO21
whose three inputs are on three nets, and no pin of its model carries the
mark. Release 3.0's synthesis mapped the port's logic into the OA331 with two
pins joined. Such cells are common here: 4,780 cells of ``larches_bfe6``'s
final netlist and 5,401 of ``larches_bfe``'s have two inputs on one net, most
of them AO32 and OA332. So the views' scripts did not change, the netlist did,
and the model script had relied on a timer setting that differs from
sign-off's.

Fix
===

The hand-off sessions now source the timer settings of the tool that runs
them (``tools/hooks/timer_settings.tcl``), which time joined inputs one by one
as sign-off does. The tolerance stays 3 ps. On ``larches_bfe6``'s release
layout the check then passed:

.. code-block:: text

   SS     ctl_out_valid      clock to output, early      333.67   0.95    317.03  -0.04
   FF     ctl_out_valid      clock to output, early      177.80   0.95    168.94  -0.04
   TT     ctl_out_valid      clock to output, early      234.29   0.95    222.53   0.05
   handoff_views: PASS 25 signal ports (209 bits) and 2 supply pins agree in LEF, netlists and 3 Liberty views; ...

The flow's own repairs used the same default, which r27 measures.

What was not done
=================

The search ran on ``larches_bfe6``. On ``larches_bfe`` the release layout was
not at hand, and the fix is checked there by the release run. We did not
write a model of release 2.0's layout with release 3.0's scripts, since the
path itself had changed.
