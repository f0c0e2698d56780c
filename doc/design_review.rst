=========================
Larches-BFE design review
=========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later by a second reading of the plan.
After RTL freeze the repository itself was read once more (closure review).
Each row is a case that fails on the design as first written, the fix now in
:doc:`spec`, and the test or run that shows the fix. The state column says
what has been run: bench results are from the whole sign-off run r06, which
ran every bench run on the RTL and, from four start states each, on the
synthesized and the routed netlist, and layout figures name their record in
``runs/``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - R1
     - high
     - Slot ``j``'s bank is clocked at edge ``2 + j``, so reads use the
       address cycles of phases 1 to 8. A control write at phase 8 to the bank
       in use either replaces slot 7's read or never gets the bank.
     - Codebook writes take the phase-0 address cycle, in which no bank is
       read. The codebook asserts that a read and a write never meet.
     - Bench run ``test=codebook``: writes to the bank and the
       configuration in use during forwarding, same and new values. Passes
       (r06).
   * - R2
     - high
     - One lane-array clock gate at phase 8 removes the edge at which four
       different stages take four different slots, so every output loses a
       product. A forwarding gate at a boundary also kills the periods still
       in the pipeline.
     - Each lane stage is gated by the valid bit of the slot at that stage.
       Forward enable travels with the period.
     - Bench runs ``test=workload`` (bit-exact, forward enable toggled at a
       boundary) and ``test=boundary``. Pass (r06).
   * - R3
     - medium
     - With 16 cycles of latency, tx stream ``s`` is at phase
       ``(s + 7) mod 9``. A front end that expects the rx pattern misreads
       every stream.
     - tx stream ``s`` at phase ``(s + 7) mod 9``, idle at phase 6 with
       eight lanes.
     - The bench's tx monitor, in every run. Passes (r06).
   * - R4
     - high
     - The kit's models OR a write into the old word and drive X while not
       enabled, so rewriting 0x7F to 0x80 stores 0xFF.
     - Overwrite models for each macro type in ``sim/``, named in the sign-off
       configuration.
     - Bench runs ``test=rewrite`` and ``test=ssb``. Pass on the RTL and
       on the synthesized and routed netlists with these models (r06).
   * - R5
     - high
     - One trunk drove 16 lane copies plus a scan-in pin, and the bank-select
       registers reached 128 or more multiplexer pins.
     - Trunk duplicated per half of the array, bank select and weight control
       replicated per lane. The count includes scan-in pins.
     - Routed broadcast-fanout script (``make check-fanout``) on the
       scan-stitched routed database. The first layout reached 25 loads at a
       bank select (r04); after replicating selects and weight sign bits, the
       worst is 15 (r05, r06).
   * - R6
     - high
     - A free-running phase counter makes the first strobe land on a random
       phase, so most resets would never forward.
     - The first strobe loads phase 0 and symbol 0 without a check and locks.
     - Bench run ``test=lock``: reset released at each of the nine offsets.
       Passes (r06).
   * - R7
     - medium
     - Decimating to 15.36 Msps keeps 7.68 MHz about the carrier centre, so an
       SSB off centre is lost.
     - A complex mixer with an NCO set by ``SSB_OFFSET`` ahead of each
       decimator, in the RTL and both models.
     - Bench run ``test=ssb``: SSB 17.28 MHz off centre at known indices.
       Passes (r06).
   * - R8
     - high
     - The planned stage contents leave the lane stages' slacks spread over
       about 430 ps.
     - Spread defined over ``mul_a``, ``mul_b``, ``acc`` and ``result``,
       worst over lanes, with the logic balanced to 350 to 450 ps a stage.
     - Slack-spread script (``make check-slack-spread``) on every routed run.
       446 ps on the first layout (r04); 59.8 ps after the stages were
       rebalanced (r05), and 81.2 ps on r06.
   * - R9
     - medium
     - On the flow's clock wire estimate, a sink in the north-east corner
       needs about 370 ps of insertion delay.
     - Clock trunk on M6 and M7 with a non-default rule, control logic in the
       north centre. The rule is double spacing at minimum width, because
       ASAP7's M6 and M7 allow no width between 0.032 and 0.16 um.
     - Insertion and skew script (``make check-clock-tree``) on the routed
       database: 271.5 ps and 36.8 ps at SS (r05), 272.3 ps and 33.3 ps
       (r06).
   * - R10
     - medium
     - "Nearest 48,000" picks seven lanes, and then only seven slots in nine
       cycles.
     - Not adopted. The requirements accept 6 to 8 lanes after trial
       synthesis, so the rule stands, and the README gives the slots per
       period beside the throughput.
     - First synthesis cell count per unit, in ``runs/`` (r01): eight lanes,
       36,338 cells.
   * - R11
     - high
     - Clock gates closed on write or while disabled give no edges during
       reset, so synchronous resets never act.
     - Every clock gate's enable is ORed with its domain's synchronous reset.
     - Bench run ``test=resets`` with a request in the first cycle after
       each reset, and the four-state reset script (``make check-x-reset``).
       Both pass (r06).
   * - R12
     - high
     - A compute reset in mid-request makes the decoder take a data word as a
       header, and a response cut in mid-packet merges with the next.
     - Framing tracked in the fabric domain; a cut request is dropped and
       answered with ``ABORTED``, a cut response is closed by an aborted word.
     - Bench run ``test=abort``: compute reset after word 2 of a codebook
       write and after word 0 of a response. Passes (r06).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - S1
     - high
     - A reset synchronizer that asserts asynchronously feeds synchronous
       resets. Arriving just before an edge, it resets a codebook write's
       address register while its write enable still samples 1, so the write
       lands in word 0.
     - Each reset synchronizer is followed by two plain flip-flops, so the
       reset that the logic sees asserts on a clock edge and is timed.
     - The reset tail is timed in both modes like any register path, and
       the whole sign-off's crossing and slack checks pass on it; bench run
       ``test=resets`` passes (r06).
   * - S2
     - high
     - Three one-word requests accepted whole, with ``ctl_out_ready`` low,
       get no response after a compute reset, because neither abort rule
       applies.
     - The fabric domain counts outstanding requests and answers each with
       ``ABORTED`` after a compute reset.
     - Bench run ``test=abort``: three responses held back, then three
       ``ABORTED`` words. Passes (r06).
   * - S3
     - high
     - A command that reaches the queue just after its symbol began waits a
       whole frame and holds back every later command.
     - Bit 27 carries the frame parity. Tags are compared modulo two frames,
       and a head command up to one frame old is dropped with
       ``COMMAND_LATE``.
     - Bench run ``test=boundary`` (a late command). Passes (r06). Late
       commands are now also swept during the symbol (F1).
   * - S4
     - medium
     - A strobe on phase 0 at the wrong symbol had no defined effect, so
       symbol boundaries could stay one period or hundreds of symbols off.
     - Every strobe loads phase 0 and symbol 0. Once locked, a strobe that is
       not at the expected frame start sets ``STROBE_ERROR``.
     - Bench runs ``test=pattern`` and ``test=boundary`` (erroneous
       strobes, and strobes in the last symbol of a frame). Pass (r06).
   * - S5
     - medium
     - The SSB window had no defined end, and the PSS peak comes after its
       symbol, so a one-symbol window averages noise.
     - A window lasts the two symbols from its command's boundary, latches its
       index when it opens, and later commands neither close nor extend it.
     - Bench run ``test=ssb`` (two windows on one index, one window
       command while a window is open). Passes (r06).
   * - S6
     - medium
     - An off-phase strobe starts a period whose slot 0 reloads the
       accumulators before the interrupted period's result is taken.
     - An off-phase strobe cancels the period that it interrupts. Its tx slots
       stay idle, and earlier periods leave whole.
     - Bench run ``test=pattern``: the cancelled period's tx slots stay idle.
       Passes (r06).

Closure review
==============

The repository was read once more after RTL freeze (r05). Nothing was run for
the reading. Each finding was first shown by a test or a run on the design as
it stood, and then fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - F1
     - high
     - Four commands are acknowledged well before a boundary, the first
       three for symbols already past and the fourth for the coming one. The
       scheduler examined at most two late commands at a boundary, so the
       fourth and its beam switch missed their boundary.
     - Late heads are swept during the symbol, one every two cycles, against
       the current symbol. The specification (Scheduler) gives the latest
       push that is still considered, and the model follows it.
     - Bench run ``test=boundary``: three late commands ahead of a due one, a
       full queue of 63 late commands ahead of a due one, and three late ones
       behind a waiting head. It failed on the RTL of r05 (missing beam
       switch at cycle 8652) and passes (r06).
   * - F2
     - medium
     - A strobe slip in the last symbol of a frame was taken by the scheduler
       as the expected frame start, with the whole queue examined, while the
       timebase set ``STROBE_ERROR``.
     - The scheduler takes the kind of every boundary from the timebase, so
       such a boundary is examined as a restart, as any unexpected one. A
       command applied when the boundary was evaluated stays applied if a
       strobe comes before it. Specification and model state both rules.
     - Bench run ``test=boundary``: strobes in the last symbol of a frame at
       phase 4 and in the cycle that symbol would begin. The second failed on
       the RTL of r05 and passes (r06).
   * - F3
     - low
     - Row R4 said that the netlists were not simulated, though r05 ran every
       bench run on both netlists.
     - Every state in this document was brought up to the last whole run.
     - States name r06.
   * - F4
     - medium
     - The floorplan check had never been seen to fail.
     - ``make check-floorplan-faults`` plants five faults in copies of the
       placed DEF (a west bank turned R0, a donor pin on the east edge, a
       signal wire on M8, chains crossing clock domains, a die wider than the
       frozen outline) and passes only if the check fails on each.
     - Every fault caught in r06, after the check passed on the unchanged
       copy (88 items).
   * - F5
     - medium
     - No record showed the paths behind the worst setup and hold slacks.
     - ``make paths`` lists the worst path of each timing group at SS and FF
       in both modes, the hold buffers and the slack that rests on the
       typical SRAM views.
     - Record r06: worst setup +38.6 ps through the queue macro's read data,
       kept while the real SS access is at most 1.28 times the typical view;
       worst hold +4.4 ps at the ``donor_rx_data[0]`` input; 2,831 hold
       buffers.
   * - F6
     - low
     - One mutant, the lost reset of the scheduler's ``ssb_open``, survived
       every test.
     - A test of compute resets at four phases around the pulse, then the
       first window after them. No output can show the mutant, and the
       mutation check now proves it equivalent. The specification
       (Verification) gives the reason. The design was not changed.
     - Bench run ``test=resets`` passes; mutants 30 of 30 caught, 20 of 20 in
       control, 3 proved equivalent (r06). On release 3.0 and 3.1, and on a
       rerun of release 1.4's draw, the proofs of this mutant stop at their
       time limits, so it counts as a survivor (specification, Verification).

Release 1.1 review
==================

Release 1.0 was read once more for margins that a chip team would not accept.
The finding was shown on the release 1.0 layout, rebuilt from its tag, before
anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - F7
     - high
     - Every SRAM view is typical-only, and the macros were timed at every
       corner with 10% each way, while the kit's cells are up to 1.59 times
       slower at SS. The worst setup path of release 1.0 held only while the
       queue's SS access stayed below 1.28 times typical. With the kit's own
       corner ratios the release 1.0 layout failed ten setup endpoints at SS:
       the queue read into ``u_scheduler.decision_late_q`` (-104.4 ps), the
       SSB average read into its subtraction (-65.8 ps) and the queue
       address (-5.8 ps).
     - The constraints carry corner derates for the macros, measured from
       the kit's Liberty at the layout's operating points (specification,
       Memory timing at the corners): SS 1.75 late, 2.25 setup, 1.75 hold, FF
       0.50 early, 1.30 setup, 1.15 hold. The scheduler judges a returning
       read with parallel-prefix compares beside the stored head, and
       registers the head's successor and ``count > 1``. The SSB average
       registers its read before the subtraction.
     - Record r08: SIGNOFF PASS, setup +32.6 ps at SS, hold +4.3 ps at FF;
       the queue read +59.1 ps, the SRAM inputs +47.9 ps. ``make
       check-derates`` passes on the final layout and fails on an eased copy.
       The locked bench passes unchanged.
   * - F8
     - medium
     - The new returning-read compare is reached by the locked bench only at
       frame lengths of 7, 8 and 40 and symbols up to 7: 18 of its 22
       single-bit below-term variants pass every bench run, and one survived
       the mutation draw of r08.
     - ``make check-scheduler`` drives the scheduler alone through one case
       for each bit of both compares. The bench is not changed in this
       release.
     - Every variant fails its own case, and the planted bit-10 variant,
       which the bench misses, fails the check (release run r09). The other
       survivor of the draw is equivalent (specification, Verification).

Release 1.2 review
==================

Release 1.1 was read again for what a chip team would question in its
layout and in its instructions. Each finding was shown on release 1.1,
rebuilt from its commit, before anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - F9
     - medium
     - The README and the integration notes told a chip team to build a
       release from its tag, but tags do not travel with the repository: in a
       fresh clone ``git checkout release-1.1`` fails with "pathspec
       'release-1.1' did not match".
     - The README has a release table of name, commit, run and change, and
       every build instruction names the commit (``git checkout 1b1ab06``).
       Local tags may still be made, but no instruction depends on one.
     - Releases 1.0 (960b876), 1.1 (1b1ab06) and 1.2 check out by commit in
       a fresh clone; release 1.2 was built that way in its release run.
   * - F10
     - medium
     - Hold repair added 3,752 of the 46,257 placed cells of release 1.1.
       ``make report-hold-buffers`` on that layout fails its limit of 1,876:
       2,013 buffers sat on scan links (chains stitched before the clock
       tree, so consecutive flops hung from different leaves), 1,347 at SRAM
       inputs (the flow repaired against the bounding derate row, 87.5 ps of
       hold at FF where sign-off asks 57.5 ps) and 304 on register paths, all
       repaired to a margin of 15 ps. The lanes' shift
       decode registers and the FIFO words loaded at every edge, and took
       1.7 mW of clock-pin power on the workload.
     - The scan chains are stitched again along the leaf clock nets after the
       tree. The flow reads SRAM corner views with the SS row at its slow
       corner and the FF row at its fast one, and the SRAMs' clock buffers
       hang one level higher in the tree. The hold margin is 9 ps, from the
       measured step between the global-route estimate and extraction, and
       the ECO margin 7 ps, from the step between the flow's extraction and
       sign-off's. The decode and select registers load only on a change of
       their input, each FIFO word has its own clock gate, and cells with
       setup to spare move to a slower threshold voltage.
     - Record r10: 979 hold buffers, the report passes; standard-cell power
       12.86 mW against 15.01 mW; setup +32.6 ps at SS, hold +4.4 ps at FF;
       SIGNOFF PASS. The locked bench passes unchanged, and the planted
       faults of both reports are caught.

Release 1.3 review
==================

Release 1.2 was read again for what a chip team needs once the block is in
silicon. The finding was shown on release 1.2 before anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - F11
     - medium
     - Release 1.2 has no spare cells. Its 40,869 placed cells are all in
       the logic, and its free sites hold only fillers, so one more gate in
       the status word (``STATUS_READ``) can't be made without new base
       layers: every mask would be made again.
     - 688 spare cells in 43 clusters of 16 (gates, a scan flop, a clock gate
       and the tie cells) stand on a checkerboard lattice over the standard
       cell area, fixed and dont_touch from before placement, with their
       inputs tied and outputs unconnected (specification, Spare cells).
       ``flow/metal_eco.tcl`` makes a metal-only change on a copy of the
       routed database, and the sign-off judges it with ``[frozen]``.
     - Record r12: the spares are 1.65% of the placed cells, every
       functional cell lies within 20.8 um of a spare of each logic kind and
       19.3 um of a spare flop, and ``make report-spares`` passes and catches
       its four planted faults. SIGNOFF PASS with every target of release
       1.2 held. The metal-only trial is in r12.


Release 1.4 review
==================

Release 1.3 was read again for what a field team needs once the repeater is
deployed. The finding was shown on release 1.3's RTL before anything was
changed: the new bench run ``+test=saturation`` fails on it with
``SATURATION read as 0, expected 1`` in each of its clamping cases (r14).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - F12
     - medium
     - A configuration with shift 0 and full-scale weights and inputs: every
       lane clamps its outputs to -2048 or 2047 and the beams distort, but
       no status bit says so, and the host can't tell that its shift is too
       small.
     - Sticky status bit 13, ``SATURATION``, set when a clamped sample leaves
       on a tx bus (specification, Clamped samples). Each lane registers a
       clamp flag beside its result, and a second flag moves down the output
       chain with the sample. The change is made in metal only, from 48
       spare cells of release 1.3, on its base layers
       (``flow/metal_eco.tcl``, ``flow/saturation_change.py``).
     - Bench run ``+test=saturation`` (I and Q, lanes 0 and 7, full scale
       without clamping, periods not forwarded, read and reset clears, both
       sides of the stated capture cycle). Record r14: SIGNOFF PASS with
       ``[frozen]`` keeping base layers, pins and outline, and ``equiv`` and
       ``rtl`` against the changed RTL. Release run r15.

Derivative review
=================

The plan for the six-lane derivative ``larches_bfe6`` was reviewed before its
design work, against the budgets and between its parts, in ordinary
operation, at limits and at mode changes. The rows carry on the numbering of
the first review. A row whose test or run has not been made says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - R13
     - high
     - A bank split into a ``fakeram_256x64`` and a ``fakeram7_256x32``
       stacked in one column keeps the 16.72 by 84 um box of a
       ``fakeram_256x128``, so the split saves no area. The 84 um columns
       leave a north band only about 20 um high, and the SSB detector,
       control and queue, which do not shrink with the lanes, crowd it far
       more than on ``larches_bfe``.
     - On each side the two ``fakeram_256x64`` stack in the outer column and
       the two ``fakeram7_256x32`` in the inner one, 25.08 by 84 um a side
       against 33.44 by 84 um. The outline is derived from the first
       synthesis. What does not fit in the north band at about 70% takes the
       north end of the lane region.
     - r17: north band 40.1% full, the lane region 66.0%, the west strip
       32.8%, with the placed picture; the SSB detector's mixer product is
       the worst setup path (+29.0 ps at SS) and the control paths keep over
       7 ns in ``shift``. The closing layouts in r18 and r19.
   * - R14
     - high
     - Release 1.3's base layout is rebuilt by the current floorplan, pin,
       power-grid and clock scripts. An edit for the derivative (a second
       macro kind in each bank, 8.36 um wide macros) that moves a macro, a
       pin or a strap of ``larches_bfe`` takes the base off its digest, and
       release 1.4 fails in ``make signoff``. CI did not rebuild the base, so
       no landing would show it.
     - A shared script may change only in ways that leave the base exactly
       as its digest says. Where the derivative needs something else, it
       gets a setting of its own in ``flow/larches_bfe6.mk`` or finds its
       macros by query. CI rebuilds release 1.3's base layout and checks its
       digest on every landing.
     - CI's base rebuild and digest check on every landing (``make ci``),
       and ``make signoff`` at the release (r19). The base matched its digest
       after every change to a shared script or constraint (r18). The
       derivative's memory derates became a table of its own for this reason
       (R20).
   * - R15
     - medium
     - Release 1.4's ``equiv`` and ``rtl`` checks compare it with the current
       RTL. A fault that the six-lane bench finds in shared logic, once
       fixed, changes the eight-lane function and fails those checks and the
       locked expected responses.
     - An edit to a shared RTL file keeps ``larches_bfe`` at ``LANES = 8``
       equal in function to release 1.4. A fault found in shared logic is
       listed with its failing test, and its fix is a new eight-lane release,
       not part of the derivative. The ``ID`` register already reads the lane
       count.
     - Release 1.4's ``equiv`` and ``rtl`` checks against the current RTL in
       ``make signoff``, and the eight-lane bench on the current RTL in CI. At
       eight lanes the current RTL synthesizes to a netlist byte-identical to
       release 1.4's.
   * - R16
     - medium
     - A 96-bit codebook word written as three data words makes every
       codebook write of a host driver written for ``larches_bfe`` fail with
       ``BAD_LENGTH`` on the derivative.
     - The codebook write keeps four data words on both. The derivative
       stores lanes 0 to 5, drops the bits of lanes 6 and 7, and answers a
       write to a row with ``j`` of 6 or 7 as ``larches_bfe`` does. The
       ``ID`` register's lane count tells the driver (:doc:`interface`,
       Derivative larches_bfe6).
     - The six-lane bench's codebook run, which writes words with nonzero
       lane 6 and 7 bits and rows with ``j`` of 6 and 7, and checks the
       outputs and responses against the model (case ``upper_lanes``, which
       also writes three- and five-word packets). It passes, and planted
       faults (rows 6 and 7 written into others, lanes 6 and 7 written into
       the lanes 4 and 5 memory, the ``ID`` reading 8) each fail it.
   * - R17
     - medium
     - At 2.5 mW per codebook macro, both halves of a bank counted, the eight
       codebook macros load 20 mW, 22.4 mW of macros in all against 12.4 mW,
       on a smaller die. A ``fakeram7_256x32`` draws four times the power
       density of a ``fakeram_256x128``. A grid that held the IR drop of
       ``larches_bfe`` need not hold here, and no IR figure would come before
       closure.
     - Every macro, the 8.36 um wide ones included, is crossed by at least
       two M5 straps of each rail. The macro grid's M5 straps stand 1.35 um
       apart, about six of each rail over an 8.36 um macro. The sign-off's IR
       drop is read on the first routed layout, before closure.
     - IR drop of the first routed ``larches_bfe6`` layout in r18, with the
       worst macro and rail, and the floorplan check's count of supply
       straps over each macro. r17: 1.35% on VDD and 1.08% on VSS, worst at
       the command queue macro; the codebook halves at most 0.34%. The
       floorplan check counts at least six M5 straps of each rail over every
       ``fakeram7_256x32`` and four over the ``fakeram7_64x21``.
   * - R18
     - low
     - Found in the derivative's first sign-off. Both halves of a bank are
       enabled together, and the kit's typical views give a
       ``fakeram7_256x32`` and a ``fakeram_256x64`` the same energy per
       access as a ``fakeram_256x128``. So the eight codebook macros draw
       24.87 mW on the workload against 12.45 mW for the four of
       ``larches_bfe``, and the derivative's power on the workload (62.79
       mW) is higher than the eight-lane block's (44.42 mW), although its
       standard cells draw a third less (8.74 against 12.79 mW).
     - Kept. The memories are the plan's, the views are estimates (the
       fakeram views do not scale energy with the word), and the IR drop
       stays within 1.35%. The specification and the integration notes give
       the power by part, so that a top budgets for it.
     - Power by instance in the sign-off runs of r17 and r18, and the
       standard-cell power by group in r18 (8.743 mW).
   * - R19
     - low
     - Found in the derivative's first full pass. The first global routes
       overflowed 11,184 tracks on 3,032 gcell edges, 3.5 times
       ``larches_bfe``'s, since the SSB detector and control keep their size
       on a die 19% smaller.
     - Kept. The router's own passes brought the overflow to 8 tracks on 8
       edges, and detailed routing ended with no violation and the layout
       clean at sign-off. A later change that grows the SSB detector or the
       control port should first be judged at global route.
     - r17: overflow after repair, 0 router and DRC violations.

   * - R20
     - medium
     - Found by the derate check on the derivative's first layout. At its
       operating points the kit's corner ratio for the SRAMs' read delay at
       SS is 1.7516 and for their hold 1.7846, above the 1.75 of
       ``larches_bfe``'s table, so the derivative's SRAM paths were timed a
       little too optimistically. Widening the shared table would move
       release 1.3's base layout and fail its digest.
     - The derivative's mode constraints name their own table,
       ``constraints/larches_bfe6_sram_derates.sdc``, written by
       ``flow/corner_ratios.py`` from its first layout and widened from
       ``larches_bfe``'s (1.80 late and hold at SS). The shared constraints
       take it when a level names it.
     - ``make TOP=larches_bfe6 check-derates`` on the closing layout, and
       ``make check-base`` with the shared constraints changed (r18).

One point was not adopted. The requirements name four ``fakeram_256x128``
codebook SRAMs and ten macros for Larches-BFE, and ``larches_bfe`` keeps
them. The derivative is a separate product whose codebook is sized to its own
word, so its memories differ by design, and the specification says so
(:doc:`spec`, Derivative larches_bfe6).

Release 3.0 review
==================

The plan for release 3.0, in which ``larches_bfe`` is laid out again on every
layer from the current RTL, was read for what holds the layouts once release
1.3's base is no longer rebuilt, and for what tells the new release from the
old one at the pins. The rows carry on the numbering of the derivative review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - R21
     - high
     - With release 1.3's digest gone, nothing holds the new layouts. A later
       edit of a shared script moves a cell of a released layout, and a
       ``[frozen]`` check still passes, because its base was rebuilt by the
       same scripts and moved with it. The metal stage serves only release
       1.4's change, so no metal-only change is ever tried on the new
       layouts.
     - The digests of both final layouts are committed in ``digests/`` at the
       release, and CI then rebuilds both layouts and checks them against
       their digests on every landing. A trial metal-only change raises the
       revision from 2 to 3 on each macro, with its layer report, its planted
       faults and a ``[frozen]`` sign-off configuration of its own.
     - CI's digest checks after the release (``make ci``, ``check-digest``
       on both levels, with ``check-digest-faults`` in ``make signoff``). The
       trial in ``make signoff``: ``make trial``, ``report-layers``,
       ``check-layer-faults``, ``check-metal-fault`` and
       ``signoff/LEVEL_trial.toml``.
   * - R22
     - medium
     - The spare plan's trial took one flip-flop per lane, but release 1.4's
       change took two flip-flops per lane and one AO22, one NAND2 and one
       INVx1 beside them. A trial that takes less than a real change shows
       more spares within reach than a second change of that kind would find.
     - The trial takes what release 1.4 took in each lane: two SDFHx1, one
       AO22x1, one NAND2x1 and one INVx1.
     - ``make report-spares`` with the trial selection on both macros (run
       r22).
   * - R23
     - medium
     - Nothing showed that release 3.0 behaves at the pins as release 1.4
       does, apart from ``ID``. Unlocking the control case responses for the
       new ``ID`` would also let an RTL edit change any other response
       without a failing check.
     - The revision is a parameter of the top (``REVISION``, 2), and ``make
       signoff`` proves the eight-lane RTL with ``REVISION = 1`` equivalent
       to release 1.4's RTL, whose changed files are kept in
       ``release_1_4/rtl``. Only the two responses that read ``ID`` are
       unlocked, and they are locked again only if they differ from release
       1.4's in ``ID`` words alone.
     - The equivalence run in ``make signoff`` (``make equiv-release-1-4``,
       and ``check-equiv-release-1-4-fault``, which must find the revision-2
       RTL different). The two responses compared at the release: each
       differs from release 1.4's in one word, 0x4C42_0108 to 0x4C42_0208
       (``git diff 4684a48 -- tests/cases/control``).
   * - R24
     - medium
     - Once the control responses are locked again at revision 2, the
       sign-off's lock check fails on a rebuild of release 1.4 or 2.0 from
       its commit, whose responses still read revision 1.
     - Not adopted as proposed. A release is built from its commit in a clean
       clone, with no lock list beside it, and the README's release table
       gives for each release the commit, the command and the result that
       the rebuild reproduces.
     - Rebuild of release 2.0 from b532557 in a clean clone without a lock
       list, compared with r19 (run r24).
   * - R25
     - low
     - Revision 1 does not tell release 1.3 from release 1.4. A driver that
       reads ``ID`` 0x4C42_0108 can't know whether ``SATURATION`` is there,
       and on release 1.3 the bit reads 0 as if no sample had clamped.
     - The interface gives the ``ID`` value and the presence of
       ``SATURATION`` for every release and macro (:doc:`interface`,
       Identification), and a driver does not take the bit as present on an
       eight-lane part of revision 1 without knowing the release.
     - The table checked against each release's run records and its commit's
       ``rtl/bfe_registers.sv`` and control case responses: 0x4C42_0108 from
       960b876 to b532557, 0x4C42_0106 for ``larches_bfe6`` at b532557.
   * - R26
     - medium
     - Found in r20. The tie fanout repair of the floorplan replaced each
       revision tie cell in use by a copy at its load and removed the unused
       twins, although synthesis had kept both. The layout then had no twin
       for a metal-only change to move a bit to.
     - The floorplan script marks the 16 revision tie cells dont_touch before
       that repair, and a hook before detailed placement puts each unused twin
       beside its cell in use.
     - The floorplan log's count of the 16 cells (it stops the flow on any
       other count), and ``flow/revision_change.py``, which refuses a twin
       that is missing, in use or more than 2 um away, in ``make trial``.
   * - R27
     - medium
     - Found in r20. Synthesis joined the four reset synchronizers' bypass
       select nets, which all invert ``test_mode``, so one dont_touch INVx1
       drove every bypass gate and two SSB gates across the die, with a slew
       of 0.48 ns against 0.32. The flow's repairs never time that net,
       because the constraints hold ``test_mode`` constant.
     - Synthesis keeps each synchronizer's select net, so each inverter drives
       its own bypass gate.
     - Sign-off's ``electrical`` check on every layout from r23 on.
   * - R28
     - low
     - Found in r22. Timing repair after placement can take out the buffer
       behind an input pin (``fabric_rst_n`` on ``larches_bfe6``), and
       sign-off's port buffer check then fails.
     - The ECO stage gives every input port whose net does not end in one
       buffer or inverter a buffer of its own, and routes the changed nets.
     - The ECO log's count of unbuffered ports, and sign-off's
       ``electrical`` check.
   * - R29
     - medium
     - Found in r26. The router's timer takes the inputs of a gate that carry
       one signal as switching together, where sign-off's timer takes each
       alone. About one cell in eight has two pins on one net, and on the path
       to ``ctl_out_valid`` one such OA331 put the hand-off models' early arc
       15 ps below the layout. The flow's hold repair saw the same early
       paths too soon and padded paths that sign-off finds met.
     - Every layout session and the hand-off sessions time joined inputs one
       by one, as sign-off does.
     - ``make check-views`` on every signal port at every corner, and the
       hold-buffer counts of r27.
   * - R30
     - high
     - Found after release 3.1. At a strobe that restarts the frame the
       scheduler examined the head alone, and the sweep of symbol 0 took a
       command that compares equal with the current symbol as late. A command
       due at symbol 0 behind a command made late by the restart was
       therefore lost, with its beam and direction.
     - The examination at a restart goes on through every late command and
       applies the due one from the first period that takes the state after
       it.
     - ``test=boundary``'s restart tests, with one, two, three and five late
       commands, at phase 0 and phase 4. They fail on release 3.1's RTL and
       pass (r29).
   * - R31
     - medium
     - Found after release 3.1. The timebase counted the symbols since the
       last long one, so a ``HALF_SUBFRAME_SYMS`` write inside a frame put
       the long symbols off the multiples of the new value until the frame
       ended, and the base station's next strobe was then taken as
       unexpected.
     - The coming symbol's index is divided by ``HALF_SUBFRAME_SYMS``, which
       is taken at the boundary's evaluation.
     - ``test=boundary``'s three ``HALF_SUBFRAME_SYMS`` tests, which read
       every symbol's length at the pins. They fail on release 3.1's RTL and
       pass (r29).
   * - R32
     - high
     - Found after release 3.2. At the first strobe after reset the scheduler
       still examined the head alone, so a command due at symbol 0 behind a
       late head was dropped by the sweep of symbol 0 and its beam was lost.
     - The first strobe after reset is examined as any restart, through
       every late command ahead of the due one.
     - ``test=boundary``'s first-strobe tests, with one to five late
       commands, each period's configuration read at the tx pins, and the
       ``scheduler`` case. They fail on release 3.2's RTL and pass (r30 to r32).
   * - R33
     - high
     - Found after release 3.3. The request FIFO's read side left a reset
       when the fabric side's link reset was seen to fall, and a flag left
       high by an earlier reset passed for the new one. A short fabric
       reset within about 20 ``clk`` cycles after an earlier reset of either
       domain then let a request taken as the reset reached the fabric logic
       be answered after it, and the count of outstanding requests was left
       one short, so a later compute reset sent 63 ``ABORTED`` words or none.
     - Each ``fabric_clk`` reset synchronizer keeps a running flag that its
       pin clears at once, and the read side waits for both flags through
       three ``clk`` stages.
     - ``test=resets``'s short fabric reset sweep, alone as
       ``test=link_reset``: pulses 5 to 30 ``clk`` cycles after ``rst_n``
       rises and after an earlier short pulse, each followed by compute
       resets with one request and with none outstanding. It fails on
       release 3.3's RTL and passes (r33).
