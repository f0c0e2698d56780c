==============================
Larches-BFE integration notes
==============================

Larches-BFE is a flat hard macro of 196.128 by 123.120 um. It relays the
sample streams of the repeater between the donor and access sides, weighting
eight streams at a time with a codebook that the base station loads over the
control link, and it switches beams at symbol boundaries on the commands in its
queue. This note is what the chip team needs to place it, feed it and close
the top around it. Figures name the run that measured them (``runs/``).
The views themselves are built with ``make handoff`` (:doc:`build`), from
the commit that the README's release table gives for the release, for example
``git checkout 1b1ab06`` for release 1.1.

Outline and pins
================

The block's origin is its lower-left corner. Signal pins stand on the die edge,
on M4 on the west and east edges and on M5 on the north and south edges, at a
pitch of 0.96 um and on the routing tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``donor_rx_valid``, ``donor_rx_data[23:0]``, ``donor_tx_valid``,
       ``donor_tx_data[23:0]``, centred on the two west codebook banks
   * - east
     - M4
     - the same for ``access_*``, centred on the two east banks
   * - north
     - M5
     - ``fabric_clk``, ``fabric_rst_n``, ``frame_strobe``, ``ctl_in_*``,
       ``ctl_out_*``, centred on the edge
   * - south, west end
     - M5
     - ``clk`` at x = 3.18 um, then ``rst_n``,
       ``test_mode``, ``scan_en``
   * - south, centre
     - M5
     - ``scan_in[15:0]`` and ``scan_out[15:0]``, each input beside its
       chain's output, under the lane array

``clk`` enters at the south-west corner, and the top should bring it there
from the same side. The tree inside the block starts at that pin.
The table gives the latency from the ``clk`` pin to the block's
registers, which the top balances its own registers against.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the port registers
     - Latest register or SRAM clock pin
     - Run
   * - ``clk``
     - SS
     - 227.9 ps
     - 262.1 ps
     - r33
   * - ``clk``
     - FF
     - 140.9 ps
     -
     - r33
   * - ``fabric_clk``
     - SS
     - 136.6 ps
     -
     - r33

The Liberty views carry these latencies in their arcs, so a top timed with
them needs no extra latency for the block.

Resets and bring-up
===================

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block. ``rst_n`` resets the ``clk`` side (registers,
timebase, queue and forwarding), and ``fabric_rst_n`` the control link. The
codebook, the shift table and the SSB averages survive both. The table of
what each reset alone does is in the specification (Clocks, resets and test).

The top brings the block up in this order:

#. Start both clocks and hold both resets for at least four cycles of the
   slower clock, ``fabric_clk``.
#. Release ``fabric_rst_n`` and ``rst_n``, in either order. The control link
   accepts requests once ``ctl_in_ready`` is high.
#. Load the codebook and shift table, set the timing registers, and push the
   first commands.
#. Send the first ``frame_strobe``. The timebase locks on it, and forwarding
   starts with the first command that is applied.

A compute reset alone stops forwarding at once and answers every request still
outstanding with ``ABORTED``. A fabric reset alone drops the link's requests
in flight and leaves forwarding running.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS`` at 0.7 V. Its supply pins
are the straps of an M8 and M9 mesh, 1.6 um wide at a pitch of 10.8 um,
``VDD`` and ``VSS`` side by side, with M8 horizontal and M9 vertical. The top
connects its own M9 grid or bumps to the M9 straps; the M8 straps are pins too,
for a top whose grid lands on M8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power on the workload at TT, of it in the SRAMs
     - 44.2 mW, 31.6 mW
     - r33
   * - mean supply current on the workload
     - 63.1 mA
     - r33
   * - static IR drop inside the block, of the 3% budget
     - 1.24% (8.7 mV)
     - r33

The drop is measured with the supply held ideal at the block's M9 pins, so
the top's own drop comes on top of it.

Routing over the block
======================

The block uses M1 to M7 for its own signals and power, and its abstract
blocks those layers over the whole die. The top may route over the block on
M8 and M9 between the block's straps, keeping the layers' spacing to them. The
gaps are about 6 um wide on both layers. Nothing else of the block lies on M8
or M9.

The block needs no keep-out outside its outline. The sample-bus pins face
the top's data paths on the west and east, so the top's repeaters for them
should sit beside those edges.

Port budgets
============

The port delays assume a ``BUFx2_ASAP7_75t_L`` driving every input and a
5 fF load on every output. Each is taken against the mean clock arrival of the
port's registers inside the block, as in the table above, and leaves the rest
of the period to the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``donor_*``, ``access_*``, ``frame_strobe``
     - ``clk`` (904.224 ps)
     - 360 / 0 ps
     - 360 / 0 ps
   * - ``ctl_in_*``, ``ctl_out_*``
     - ``fabric_clk`` (4069.01 ps)
     - 1800 / 0 ps
     - 1800 / 0 ps
   * - ``rst_n``, ``fabric_rst_n``
     - none
     - bounded to 904.224 ps, not timed for hold
     -

The minimum input delays of 0 are real requirements. The sample-bus inputs'
hold margin rests on them, so the top must not deliver those inputs earlier
than the mean clock arrival of the port registers. The block's least hold
slack at FF is +10.2 ps (r33).

The scan ports take the budget of their chain's clock in the functional mode,
and 2,000 ps at 100 MHz in the shift mode.

The timing models (``lib/larches_bfe_ss.lib``, ``_ff`` and ``_tt``) were each
written with one corner loaded and without a driving cell on the ports. Their
setup and hold arcs carry the block's 5% on-chip-variation derates, but the
clock-to-output arcs do not. A top that times with the same 5% derates on
cells and nets reproduces the block's own figures. Without them, the early
clock-to-output at SS reads about 19 ps later than the layout gives, which
hides hold misses at the receiving registers. The models leave out the
clock-crossing bounds inside the block, which are closed there. Each model is
written with the inputs of a gate that carry one signal timed one by one, as
sign-off times them, so its early arcs match the layout's. Release 3.0's
models did not, and their early clock-to-output arc of ``ctl_out_valid`` was
13.6 ps (``larches_bfe``) and 15.0 ps (``larches_bfe6``) below the layout at
SS, so a top read hold at that port pessimistically (run r26). The
standalone constraints in ``sdc/`` give each port delay as a plain number for
one corner, with the clock arrival it was taken against in a comment, and
with that corner's derates on the SRAM macros. No port path passes a macro,
so those derates move no arc of the Liberty views.

Scan
====

Scan is full, with 16 chains of scan flip-flops whose outputs are inverted
(the kit's scan flip-flop has only ``QN``), so a chain of odd length delivers
its pattern inverted. Chains 0 to 14 shift on ``clk``, chain 15 on
``fabric_clk``. Set ``test_mode`` and ``scan_en`` high to shift at up to
100 MHz. ``test_mode`` also bypasses the reset synchronizers, so that
``rst_n`` and ``fabric_rst_n`` act at once, and holds every SRAM disabled.
Tie both low in operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0 to 14
     - ``clk``
     - 489 or 490
   * - 15
     - ``fabric_clk``
     - 615

The chains are stitched afresh at every layout, so the lengths above are
release 3.4's (r33).

The order of the flip-flops is delivered with the views in
``scan/larches_bfe_chains.txt``. It lists each chain from its ``scan_in`` to
its ``scan_out`` port with every flip-flop in shift order, the clock of each,
and the parity of the inversions from ``scan_in`` up to its SI pin, as traced
in the delivered netlist. Flop 1 is the one nearest ``scan_in``, so after a
chain of length L has been loaded, flop k holds the bit shifted in at cycle
L - k + 1, inverted when its parity is 1. A metal-only change that takes a
spare flip-flop puts it into one chain, and the file then gives the new
length and order.

Release 3.0
===========

Release 3.0 of ``larches_bfe`` is made on every mask: the current RTL,
``SATURATION`` included, was synthesized, placed and routed again. For the
chip, the abstract stays as release 1.4's: the same outline of 196.128 by
123.120 um, the same 211 pins by name, layer and position (held by the view
check), and the same macro places inside (held by ``make
check-macro-places``). Only the obstructions of the LEF and the timing views
change. The function at the pins is release 1.4's, proved by equivalence
with the revision at 1, apart from ``ID``, which reads 0x4C42_0208 (revision
2; interface, Identification). A driver that needs to know whether
``SATURATION`` is present must read the revision together with the release,
because revision 1 stands for releases 1.0 to 2.0 alike.

Releases 3.1 to 3.4 keep this abstract. Releases 3.2 and 3.3 mend
scheduling rules at the pins, and release 3.4 the request FIFO's reset after
a short fabric reset (specification, Release 3.2 to Release 3.4), so their
equivalence with release 1.4 covers every module but the scheduler, the
timebase, the reset synchronizers and the request FIFO's read-side reset.

Metal-only changes
==================

From release 3.0 on both macros are laid out from the current RTL, and the
final layouts of the delivered release are the base of any later metal-only
change. Such a change keeps every base
layer of the release: the same cells in the same places and orientations, the
same fill, pins and outline. Only the metals M1 to M9 and the vias V1 to V9
may differ (specification, Spare cells).

``larches_bfe`` carries 1,048 spare cells in 115 clusters (2.46% of its
placed cells, run r33), 72 of the clusters a lattice of their own over the
lane array and the strips beside it, and all are unused in release 3.4. Every
functional cell lies within 20.7 um of each logic kind and 19.0 um of a spare
flip-flop, and after a trial that takes from each lane what release 1.4's
change took there, every cell of the lane array still lies within 20.3 um and
24.1 um of those left (specification, Spare cells).

Each macro also carries a tie cell of each value for every bit of the
hardware revision in ``ID[15:8]`` (interface, Registers). The bit's net
leaves the one in use, and its twin stands beside it on a net without loads,
so the revision can be raised in metal alone. Releases 3.0 to 3.4 read
revision 2.

A change is made on the release's final database, never by running the flow
again:

#. Patch a copy of the RTL and the bench. The change's RTL, the bench's
   expected values and the case responses that it alters are a patch in
   ``eco/``, which ``make trial-rtl`` applies to a copy in ``build/eco``,
   with a design JSON for each level. ``make trial-synth`` synthesizes the
   copy.
#. Write the change from the release's final netlist and DEF. For a new
   revision, ``flow/revision_change.py`` moves the load of each bit that
   differs from its tie cell onto a new net of the twin, and refuses a twin
   that is missing, in use or more than 2 um away.
#. Apply it on the ECO stage's database, as ``make trial`` does with
   ``flow/metal_eco.tcl``. It takes spares or tie cells, connects their
   pins, routes every net that lost a pin again and adds a branch to every
   net that only gained one (global route between ``-start_incremental`` and
   ``-end_incremental``, then detailed route on M2 to M7). It runs no
   placement, and it stops if any cell moved, was added or removed, or
   changed master. The result is written as ``trial.*`` beside the release's
   ``final.*``.
#. Run the sign-off with ``signoff/larches_bfe_trial.toml`` or
   ``signoff/larches_bfe6_trial.toml``. Each names the copy's design JSON,
   its synthesis as ``files.synth`` and the trial's layout, and holds it to
   the release's ``final.def`` with ``[frozen]`` ``keep = ["base_layers",
   "pins", "outline"]``, so that the equivalence and RTL checks compare the
   new function and the frozen check the base layers.
#. ``make report-layers`` then lists the nets and masks that the change
   touched.

Revision 3 is made in this way on both macros at every build, and was signed
off on release 3.4 (run r33). Bit 0 moves from its TIELO to the TIEHI 1.19 um
away in ``larches_bfe`` and 0.32 um away in ``larches_bfe6``. The router adds
one net and takes the wire off the one left without loads, with no violation.
The masks that differ from the release's are V1, M2, V2 and M3 in
``larches_bfe``, and V3 and M4 as well in ``larches_bfe6``.

A spare flip-flop joins the tree and a chain only when it is used. Release
1.4 was such a change on release 1.3's layout: it made the status bit 13
``SATURATION`` from 48 spares, each new flip-flop on the gated clock of the
registers it works beside, on the nearest leaf of the scan-enable tree and in
the chain behind one of its lane's result registers (r14). Release 3.0 has
that bit in its RTL.

Forwarding delay
================

Every output stream leaves exactly 16 ``clk`` cycles after its input slot was
on the rx pins (14.47 ns). The base station should be told this delay for
the repeater's timing advance. It holds for every period, whatever the
configuration.

Estimates
=========

The SRAM macros have typical-corner views only. Their timing at SS and FF
takes the kit's own corner ratios, measured on the block's cells, slews and
loads, with 10% on top: the read data is timed 393 ps after the clock at SS
and 98 ps at FF, against 218 ps typical, and setup and hold move up in the
same way (specification, Memory timing at the corners). Every path through the
macros meets these at both corners in the release run, but the real macros' corner
behaviour is unknown, so the SRAM paths' slack remains an estimate. Their
power is what the typical view states, so the block's power and the IR drop
are estimates too.

Derivative larches_bfe6
=======================

``larches_bfe6`` is the six-lane version of the block for a repeater with six
streams per side (specification, Derivative larches_bfe6). It is a flat hard
macro of 177.984 by 110.160 um, 19,606.7 um2 against 24,147.3 um2, and both
macros can sit in one library, since every view carries its own name
(``larches_bfe6.gds``, ``.lef``, ``lib/larches_bfe6_ss.lib`` and so on). This
section gives what differs. Everything else above holds for it.

Pins
----

The ports have the names, widths, directions, clocks and budgets of
``larches_bfe``, so the two macros are pin-compatible by name, and they stand
on the same edges and layers at the same 0.96 um pitch. The positions follow
the smaller outline and the derivative's own codebook columns, and the LEF
gives them exactly.

.. list-table::
   :header-rows: 1

   * - Pins
     - larches_bfe6
     - larches_bfe
   * - ``donor_*`` (west) and ``access_*`` (east), valid first
     - y 21.228 to 68.268 um
     - y 20.652 to 67.692 um
   * - ``fabric_clk`` to ``ctl_out_data[0]`` (north)
     - x 54.444 to 123.564 um
     - x 63.516 to 132.636 um
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` (south-west)
     - x 3.180 to 6.060 um
     - the same
   * - ``scan_in`` and ``scan_out`` (south)
     - x 73.980 to 103.740 um
     - x 83.100 to 112.860 um

The clock tree differs. ``clk`` reaches the derivative's latest register
266.4 ps after its pin at SS, with 40.8 ps of skew (r33), and the port budgets
are taken against a late ``clk`` arrival of 240.0 ps at SS, which the
standalone constraints in ``sdc/`` name beside each port. The Liberty views
carry these latencies in their arcs, as for ``larches_bfe``.

Function at the pins
--------------------

Each sample bus carries six slots in every nine cycles, stream ``s`` at
phase ``s`` for ``s`` below 6, and phases 6 to 8 are idle. Output stream ``s``
leaves 16 cycles after its input slot, as on ``larches_bfe``, so the tx slots
stand at phases 7, 8, 0, 1, 2 and 3, and the forwarding delay is the same
14.47 ns (interface, Derivative larches_bfe6).

``CODEBOOK_WRITE`` keeps its four data words, so one host driver serves both
macros. The derivative stores lanes 0 to 5 and drops the fourth data word
(lanes 6 and 7). A write to a row with ``j`` of 6 or 7 is answered as on
``larches_bfe`` and changes no output. ``ID`` reads 0x4C42_0206 from release
3.0 on (0x4C42_0106 in release 2.0), whose low nibble, the lane count, is how
a driver tells the two apart.

Memories and power
------------------

The derivative has fourteen SRAM macros: four codebook banks of one
``fakeram_256x64`` and one ``fakeram7_256x32`` each, four ``fakeram7_64x28``
for the SSB history, one ``fakeram7_64x21`` for the SSB averages and one
``fakeram7_64x28`` for the command queue. The views of the two new macro
types are typical-only, like the others, and are timed with the same derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe6
     - Run
   * - power on the workload at TT
     - 62.76 mW
     - r33
   * - of it in the standard cells
     - 8.709 mW
     - r33
   * - static IR drop inside the block, worst rail
     - 1.35% (9.43 mV)
     - r33

The codebook draws about twice the power of ``larches_bfe``'s, because both
halves of a bank are read together and the typical views give each half the
energy of a whole ``fakeram_256x128`` (review finding R18). The supply pins
are the same M8 and M9 mesh at a 10.8 um pitch, and the top connects to it
in the same way.

Scan
----

Scan is full, with the same 16 chains, ports and modes. Chains 0 to 14 shift
on ``clk`` and hold 423 or 424 flip-flops each (r33), and chain 15 shifts on
``fabric_clk`` with 615. The order is delivered in
``scan/larches_bfe6_chains.txt``, in the format described above.

Metal-only changes
------------------

The derivative carries 901 spare cells in 101 clusters, placed by the rules
of ``larches_bfe``: 2.44% of its placed cells, every functional cell within
21.5 um of each logic kind and 21.2 um of a spare flip-flop (r33). A change is
made on its routed database by the procedure above, with ``make TOP=larches_bfe6 trial`` and the
``[frozen]`` table of ``signoff/larches_bfe6_trial.toml`` against the
release's final DEF.
