=====================
Building Larches-BFE
=====================

Both macros are built from the one RTL in ``rtl/`` by the same scripts and
make targets. ``make TARGET`` builds ``larches_bfe`` from ``design.json`` in
``build/``, and ``make TOP=larches_bfe6 TARGET`` builds the six-lane derivative
from ``larches_bfe6.json`` in ``build/larches_bfe6/``. We call these the two
levels of the build. Each level has its own sign-off configuration
(``signoff/larches_bfe.toml`` and ``signoff/larches_bfe6.toml``, each with its
locked limits) and its own settings in ``flow/larches_bfe.mk`` and
``flow/larches_bfe6.mk``. Both read the same constraints and the same flow
scripts, which find a level's macros by query.

Every layout is built from the RTL through synthesis, floorplan, placement,
clock tree, routing and the ECO stage, whose database is the final layout of
the level. Each stage saves its database, and a stage runs again only when the
content of its inputs changes, so a second call of a target after an edit
starts from the first stage that the edit reaches. Thread counts are pinned
(four up to placement, eight from the clock tree on), so that runs repeat.
The release runs r13, r15 and r19 gave the final DEF of the build before them
byte for byte.

Within a level's build folder, the stages write ``synth/``, ``flow/`` (the
layout flow with its saved databases, reports and pictures), ``equiv/``,
``checks/``, ``signoff/`` and ``handoff/``. The equivalence with release 1.4
stands in ``build/equiv_release_1_4/``. Every folder can be deleted, and the
next call of a target builds it again.

Required tools
==============

The build needs the ``signoff`` command (the sign-off checks), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform, Verilator, Python 3 with NumPy,
and the synthesis, place-and-route, simulation and equivalence tools named in
``tools/README.rst``, which also gives their versions and the step each one
runs. ``make tool-check`` reports a tool that is not installed.

Whole sign-off
==============

::

    make signoff

This builds both levels from their RTL and judges each of them in full. A
release run starts it in a clean clone with an empty build folder. It starts with the checks that belong to ``larches_bfe`` alone:

* ``equiv-release-1-4``: the eight-lane RTL is synthesized with ``REVISION``
  at 1 and proved equivalent to release 1.4's RTL, whose changed files are
  kept in ``release_1_4/rtl``. The scheduler and the timebase, whose repairs
  in releases 3.2 and 3.3 change their function, are taken as they are now on both
  sides, and so are the reset synchronizers and the request FIFO's read-side
  reset of release 3.4, which the copies of ``bfe_control.sv`` and
  ``larches_bfe.sv`` carry. The proof holds every other module to release 1.4. The planted fault
  (``check-equiv-release-1-4-fault``) holds the same netlist to the current
  RTL, whose revision is 2, and must find it different.
* ``check-lane-count``: the top elaborates at 6 and 8 lanes, and 7 lanes
  stop with a message that names the supported counts.

Then each level in turn, ``larches_bfe`` first, goes through these steps:

#. synthesis and the layout flow through the ECO stage (``make synth eco``)
#. the whole sign-off with its figures recorded (``signoff run
   signoff/LEVEL.toml --record``)
#. the project's own checks and the floorplan check on the final database
   with its extracted parasitics
#. the hold-buffer, power, spare-cell and path reports
#. the planted faults of the checks and the reports, and the bench's planted
   faults (``check-bench-faults``)
#. the hand-off views, then the memory derates and the views checked, each
   with its planted faults
#. the final layout against the release's committed digest with its planted
   faults, once ``digests/LEVEL.digest`` exists
#. the metal-only revision trial (``make trial trial-synth``) with its own
   sign-off (``signoff/LEVEL_trial.toml``), its layer report and the planted
   faults of the report, of the revision change and of the metal-only check

After ``larches_bfe``'s steps, its die and macro places are held to release
1.4's (``check-macro-places``, with its planted fault).

Every step runs even when an earlier one fails, and the command exits
nonzero if any step of either level failed. The sign-off logs stand in
``build/signoff/signoff.log`` and ``build/larches_bfe6/signoff/signoff.log``,
and the sign-off's own reports in ``build/signoff/LEVEL/``. A release is
then judged with ``signoff run signoff/LEVEL.toml --release`` on each
configuration, in the same build.

Continuous integration
======================

::

    make ci

CI runs this on a clean clone at every landing. For ``larches_bfe`` it runs
the sign-off's lock, design, bench, mutation and coverage checks (``make
check``), the scheduler unit check, synthesis, the flow through global
placement, the equivalence check of the placed netlist against the RTL, the
early sign-off of the placed DEF (``make early``) and the floorplan check. For
``larches_bfe6`` it runs the sign-off's lock, design and bench checks, the
flow through global placement with the equivalence check, and the early
sign-off.

Once a release has committed the digests of its layouts, CI also builds both
levels to their final layouts and holds each to its digest. A change to a
shared script or constraint that moves a cell or a wire of a released layout
then fails on the landing that makes it, not at the next release
(:doc:`design_review`, finding R21).

The two levels' checks and layouts run as three parts side by side, with
each part's output in ``build/ci/PART.log`` and a line giving its time. The
two final layouts take eight threads each and are built one after the other.
On 01d5402, whose build inputs are release 3.4's, ``.ci/run`` took 364 s with
an empty HOME, the three parts 216 s, 272 s and 363 s, while a sign-off
release run shared the machine (run r33). On an otherwise idle machine
release 3.2's took 327 s (run r29).

Targets
=======

Every target below builds or checks the level given by ``TOP``. Targets that
compare with release 1.4 stop at any level other than ``larches_bfe``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Result
   * - ``lint``, ``bench``, ``cases``
     - lint of the RTL, the testbench runs, and the test cases written again
       by the model (both lane counts)
   * - ``synth``
     - the synthesized netlist in ``build/synth``
   * - ``floorplan``, ``place``, ``cts``, ``route``, ``final``, ``eco``
     - the layout flow up to that stage in ``build/flow``, where ``eco``
       writes the final layout (``final.def``, ``final.gds``, ``final.v`` and
       ``final.spef``)
   * - ``equiv``
     - the last netlist of the flow, or else the synthesized one, proved
       equivalent to the RTL
   * - ``early``, ``check``
     - ``signoff run --early`` on the placed DEF, and ``signoff run --only``
       with the groups of CI
   * - ``checks``, ``check-faults``
     - the project's own checks (``checks/README.rst``) and their planted
       faults
   * - ``check-floorplan``, ``check-floorplan-faults``
     - the floorplan check and its planted faults
   * - ``check-scheduler``
     - the scheduler unit check
   * - ``paths``
     - worst paths by timing group at SS and FF in both modes
   * - ``report-hold-buffers``, ``report-power``, ``check-measure-faults``
     - hold buffers by class, power by group with leakage at SS, and their
       planted faults
   * - ``report-spares``, ``check-spare-faults``
     - spare cells with the ones used, their reach and wiring, and the
       planted faults
   * - ``check-derates``, ``check-derates-faults``, ``derates``
     - the memory derate table against the final layout, its planted fault,
       and the table widened from the final layout
   * - ``handoff``, ``check-views``, ``check-views-faults``
     - the hand-off views, their check and its planted faults
   * - ``equiv-release-1-4``, ``check-equiv-release-1-4-fault``
     - the eight-lane RTL at revision 1 against release 1.4's RTL with this
       release's scheduler and timebase, and the planted fault
       (``larches_bfe`` only)
   * - ``check-lane-count``
     - elaboration at 6, 7 and 8 lanes
   * - ``check-macro-places``, ``check-macro-places-fault``
     - ``larches_bfe``'s die and macros against ``release_1_4/layout.digest``,
       and a moved macro that must be named
   * - ``check-bench-faults``
     - the saturation, ssb, boundary and resets runs on the RTL and on five
       copies with one fault each
   * - ``check-digest``, ``check-digest-faults``
     - the final layout against ``digests/LEVEL.digest``, and two planted
       faults: a standard cell moved by one site, which must be named, and a
       routed segment shifted by one unit, which must fail on the nets
   * - ``write-digest``
     - the digest of the final layout, written once at a release
   * - ``trial``, ``trial-rtl``, ``trial-synth``
     - the metal-only revision trial (revision 2 to 3) on a copy of the
       final layout, the patched copy of the RTL and bench (``eco/``), and its
       synthesis for the trial's sign-off
   * - ``check-revision-faults``
     - the revision change's planted faults: a twin missing, in use or too far
   * - ``report-layers``, ``check-layer-faults``
     - the nets, layers and masks that the trial changed against the final
       layout, and the report's planted faults
   * - ``check-metal-fault``
     - the planted fault of the trial's metal-only check: a filler moved,
       one removed, one added and one given another master
   * - ``signoff``, ``ci``
     - the whole sign-off of both levels, and CI

The digest of a layout holds every component (cells, spares, fillers, taps
and macros) by its own record, so that a failing check names what moved, and
the other sections of the DEF, the wiring among them, by sum. It is written at
the release from that release's final layout:

::

    make write-digest DIGEST_SOURCE='release 3.0, COMMIT, RUN'
    make TOP=larches_bfe6 write-digest DIGEST_SOURCE='release 3.0, COMMIT, RUN'

and committed with the release. A later release writes digests of its own.

Hand-off views
==============

The hand-off views are written from the final database with ``make handoff``
(after ``make eco``, or as part of ``make signoff``) into ``build/handoff/``:

* the GDS that the sign-off judged and the abstract LEF
* Liberty views and SPEF at SS, FF and TT
* the final netlist with and without supply pins, and the scan chain order
* standalone constraints of both modes
* the specification, the interface and the integration notes
* the fixed-point model
* a SHA-256 manifest with the commit

Every view is named after its level, so both macros can stand in one library.
``make check-views`` holds the views to each other, to the layout's timing and
netlist, and, for ``larches_bfe``, the pins and size to those of release 1.3,
which every later release keeps. A chip team builds the views with ``make eco
handoff`` when it needs no sign-off. How to integrate the block is in
:doc:`integration`.

Rebuilding a release
====================

Releases are named by commit, because tags do not travel with a clone. A
release is rebuilt from its commit in a clean clone with an empty build
folder, for example release 2.0:

::

    git clone REPOSITORY larches_bfe
    cd larches_bfe
    git checkout b532557
    make signoff

This took 45.0 minutes on 15 cores in r19. The README's release table gives
for each release its commit, the command that rebuilds it and the result that
the rebuild reproduces. The rebuild runs without the lock list of a later
release beside the clone, because that list holds the locked cases as the
later release has them, and the expected responses of an older commit differ
from them at least in ``ID`` (:doc:`design_review`, finding R24).

Layout of the repository
========================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog RTL, one module per file, with the derivative's top in
       ``larches_bfe6.sv`` and the revision's tie cells in ``bfe_revision.sv``
   * - ``design.json``, ``larches_bfe6.json``
     - the two levels' sources, bench, macros and constraints
   * - ``release_1_4/``
     - release 1.4's copies of the RTL files changed since, for the
       equivalence with release 1.4
   * - ``digests/``
     - the digests of both final layouts, committed at a release
   * - ``eco/``
     - the patch of the metal-only revision trial
   * - ``sim/``
     - simulation models of the SRAM macros, the clock-gate cell and the tie
       cells
   * - ``tb/``
     - self-checking testbench
   * - ``model/``
     - fixed-point reference model, SSB floating-point model and range
       analysis, case generators
   * - ``tests/cases/``
     - test cases generated by ``model/gen_cases.py``, the six-lane ones in
       ``tests/cases/lanes6/``
   * - ``constraints/``
     - SDC for the functional and scan-shift modes, and the SRAM corner
       derates of each level
   * - ``flow/``
     - floorplan, power grid, pins, spare cells, scan, placement, clock tree,
       ECO, hand-off and path-report scripts, and the flow settings of each
       level
   * - ``checks/``
     - the project's own checks, reports and their planted faults
   * - ``tools/``
     - the tools' commands and scripts, with their versions
   * - ``signoff/``
     - sign-off configurations and locked limits of both levels and their
       trials, and the pending list
   * - ``doc/``
     - specification, interface, integration notes, design review and this
       page
   * - ``runs/``
     - run table and run records
