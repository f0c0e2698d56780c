================================================================
r23: closing builds of both macros, memory derates and the views
================================================================

Commit e94a353, ``make eco`` of both levels with every change of release 3.0
joined: the revision field, the kept bypass select nets, the SRAM clock net
chosen by arrival (r21), the lane spare lattice (r22), the ECO step for
unbuffered input ports and the checks that follow clock inverters. Then
``signoff run --only slack,electrical,clocks,power`` on each level and
``make signoff`` in the working build, which was stopped in the derivative's
part once the memory derate check had failed (below).

.. code-block:: text

   larches_bfe   ECO before  setup WNS    13.7 ps, hold WNS     3.4 ps, limits broken: slew 0, capacitance 0, fanout 0
   larches_bfe   ECO: 0 input ports without a buffer
   larches_bfe6  ECO before  setup WNS    92.1 ps, hold WNS     9.2 ps, limits broken: slew 0, capacitance 0, fanout 0
   SIGNOFF PASS larches_bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_groups: PASS standard cells 12.168 mW, hold buffers 0.025 mW, SATURATION 0.0114 mW, 948 unused spares 0.001 mW ...
   corner_derates: FAIL SS setup 2.25 below measured 2.4246; bound setup 2.25 below measured 2.4246
   handoff_views: FAIL SS ctl_out_valid clock to output, early: Liberty 280.6 ps, layout 293.2 ps; ...

On ``larches_bfe`` every sign-off check passed (setup +26.8 ps at SS, hold
+2.7 ps at FF, skew 21.7 ps, 43.80 mW on the workload), and so did every own
check, report and planted fault up to the hand-off, among them the equivalence
with release 1.4, the lane-count check, the bench's planted faults and the
revision trial's layer report and faults. ``larches_bfe6`` gave setup +93.9
ps, hold +8.7 ps and skew 29.6 ps in its partial run.

Memory derates
==============

The derate check measures the kit's corner ratios at the final layout's
operating points. The largest SS setup ratio of a flop arc was 2.204 on
``larches_bfe`` (2.054 on the derivative), which with the 10% asks for 2.42,
above the table's 2.25. We widened both tables to 2.45 and rebuilt both levels
from a clean clone (commit c124840, build r23b). The derivative then passed,
but ``larches_bfe`` read an SS hold ratio of 1.641 (1.805 with the 10%),
above its table's 1.75, and its setup ratio had moved to 2.256 (2.482):

.. code-block:: text

   r23b  corner_derates: FAIL SS hold 1.75 below measured 1.8050; bound hold 1.75 below measured 1.8050

The largest check ratio comes from a few flop arcs at extreme slews, and it
moved by up to 12% between two layouts of the same netlist, where the largest
delay ratio moved by 2%. So a table written to cover one layout is met again
only by chance. ``flow/corner_ratios.py`` now takes a spread for the check
figures that it writes, and both tables were written from the operating points
of all four layouts (two of each level) with a 5% spread on setup and hold:
SS late 1.80, setup 2.65, hold 1.90 (commit ec80043). The rebuild from a
clean clone (r23c) passed at both levels, with measured SS setup 2.376 and
2.260 and hold 1.695 and 1.738, and setup at SS in the flow of +20.8 ps and
+23.9 ps.

Hand-off views
==============

The view check holds every port's clock-to-output arc of each corner's
Liberty model, with the constraints' 5% derates, to the layout's own timing
within 3 ps. On every layout of release 3.0, both levels, one arc misses:
``ctl_out_valid``'s early arc is 13 to 15 ps below the layout at SS (7 ps at
FF, 9 to 10 ps at TT). The late arcs, all inputs and every other output agree
within 1 ps. The layout's early path starts at the response FIFO's
``read_valid_q`` and runs through an OA331, an inverter and the port buffer. A
model written from the same database with every derate at 1.0 gives the same
tables byte for byte, so the derates do not cause it. The cause is not found.
The model's early arc is the earlier one, which makes a top's hold check at
that port pessimistic, not optimistic. The miss stays listed, and the check's
tolerance is unchanged.
