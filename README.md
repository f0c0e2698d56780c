# Larches-BFE

Larches-BFE is the beam-relay engine of a 5G FR2 network-controlled repeater.
It takes eight 12-bit I/Q sample streams from one front end, forms eight beams
as weighted sums of all of them with weights from a 128-configuration
codebook, and sends the beams to the other front end, downlink or uplink as
each TDD symbol's command says. An SSB detector measures the donor cell's
beams, and configuration travels as packets on a 32-bit control link. It is
one flat ASAP7 hard macro with ten SRAMs, clocked at 1105.92 MHz, nine cycles
for each 122.88 Msps sample period.

![routed layout](runs/final.png)

**Release 1.1** is commit 1b1ab06 (tag `release-1.1`). The block is **signed
off**: in a clean clone with an empty build, `make signoff` gave SIGNOFF PASS
at every check, with every own check passing and every planted fault caught,
in 17.3 minutes on 15 cores, and `signoff run signoff/larches_bfe.toml
--release` on the same build gave SIGNOFF PASS with nothing open (run r09,
[runs/r09_release.rst](runs/r09_release.rst)).

Release 1.1 closes the one margin that release 1.0 left to the SRAM views.
Every SRAM view in the kit is typical-only, and release 1.0 timed the macros
at every corner with 10% each way, while the kit's cells are up to 1.59 times
slower at SS. The constraints now move each macro arc by the kit's own
SS/TT and FF/TT ratio, measured on the block's cells, slews and loads, with the
10% on top (SS: 1.75 on the access, 2.25 on setup, 1.75 on hold; FF: 0.50 on
the access, 1.30 on setup, 1.15 on hold). The method and figures are in the
specification (Memory timing at the corners), and `make check-derates` holds
the table to each new layout. Sign-off, the flow, the path report, the own
checks and the hand-off views all apply them. With these derates the release
1.0 layout failed three setup paths at SS, and the RTL was changed at their
cause: the scheduler judges a head returning from the queue macro with
parallel-prefix compares (-104.4 ps before), and the SSB average registers its
read before the subtraction (-65.8 ps before). The pins' behaviour, latency 16
and nine cycles a period are unchanged, and the locked bench passes unchanged.
The record is [runs/r08_corner_derates.rst](runs/r08_corner_derates.rst), and
finding F7 of [doc/design_review.rst](doc/design_review.rst) gives the failing
case.

Release 1.0 is commit 960b876 (tag `release-1.0`, run r07,
[runs/r07_release.rst](runs/r07_release.rst)), and it still builds from its
tag. The RTL was frozen at commit 58c7f54 and changed after that only for
findings of the reviews in [doc/design_review.rst](doc/design_review.rst). The
outline is frozen at the RTL-freeze die. The block is flat, so flat timing
across a hierarchy has nothing to join.

What stays open is outside the sign-off. The SRAM views are still
typical-only, so the memories' corner timing rests on the measured derates,
and their power and the IR drop are estimates. The DRC deck judges 52 of the
die's 260 windows, and ASAP7 has no LVS deck with device extraction. The
sign-off's mutation draw left two survivors in the scheduler. One is
equivalent. The other is in the new compare, which the locked bench reaches
only at short frame lengths, and `make check-scheduler` covers it outside the
bench (specification, Verification).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 904.224 ps, SRAMs with corner derates | +32.6 ps, TNS 0 | r09 |
| Hold at SS / FF | 8 ps uncertainty | +27.1 / +4.3 ps | r09 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +7.16 ns | r09 |
| Lanes and slots | 6 to 8 lanes | 8 lanes, 8 slots in every 9 cycles | r01 |
| Throughput | 9 cycles a period | `bench_period_cycles` 9 | r09 |
| Latency | at most 16 cycles, constant | 16 in every run, spread 0 | r09 |
| Cells | about 48,000 (ceiling 96,000) | 40,280 synthesized, 46,257 placed | r09 |
| SLVT share | at most 25% of cells | 1.4% | r09 |
| Clock insertion and skew | 350 ps, 80 ps | 270.0 ps, 32.7 ps | r09 |
| Broadcast fanout | at most 16 loads | 16 | r09 |
| Lane stage slack spread | at most 150 ps | 63.7 ps | r09 |
| Static IR drop | 3% per rail | 1.25% | r09 |
| Die area | at most 24,150 um2 | 24,147 um2, 196.128 x 123.120 um, 56.6% after routing | r09 |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | r09 |
| Power on the workload | | 46.6 mW (31.6 mW in macros) | r09 |
| Line and branch coverage | at least 90% each | 99.4%, 99.1% | r09 |
| Mutants caught | at least 85%, and 70% in control | 30 of 30, and 18 of 20 in control | r09 |
| Memory derates | at least the measured ratios, with 10% | table covers the layout (SS late 1.748 needed, 1.75 set) | r09 |
| Hand-off views | agree with each other and the layout | ports, size and timing within 3 ps | r09 |

One drawn mutant, the lost reset of the scheduler's `ssb_open` pulse, can't be
caught by any test: only the SSB detector reads the pulse, and the same reset
holds the detector off while the pulse lingers. The mutation check proves it
equivalent, and the specification's verification section gives the reason.
Two further draws of the mutation check (`--seed 1` and `--seed 2`), run after
release 1.0, left eight mutants alive on that release's bench. Tests added
since catch four of them, and the other four can't reach a pin, for the
reasons in the same section. Repeated on the build of release 1.1 (r09), the
two draws left only those four alive (29 of 30 and 28 of 30 caught).

Run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds the
recorded figures of r08, which equal those of r09.

## Using it

The test command, which CI runs on a clean clone:

    make ci

It runs `signoff run signoff/larches_bfe.toml --only lock,design,bench,mutants,coverage`,
synthesis, the flow through global placement, the equivalence check of the
placed netlist against the RTL, `signoff run --early` on the placed DEF and the
floorplan check and the scheduler unit check. Other targets: `make lint`, `make bench`, `make cases`,
`make synth`, `make place`, `make cts`, `make route`, `make final`,
`make eco`, `make equiv`, `make early`, `make checks` (the project's own
checks), `make check-faults` (their planted faults), `make paths` (worst
paths by timing group), `make check-scheduler` (the scheduler unit check),
`make check-derates` (the memory derates against the final layout),
`make derates` (widens the derate table from the final layout) and
`make signoff`, which rebuilds the layout through the ECO stage, runs the
whole sign-off with its figures recorded, the own checks and their faults,
and writes and checks the hand-off views and the memory derates.

The hand-off views are built from the final database with `make handoff`
(after `make eco`, or as part of `make signoff`) into `build/handoff/`: the
GDS that sign-off judged, the abstract LEF, Liberty and SPEF at SS, FF and TT,
the final netlist with and without supply pins, standalone constraints of both
modes, the specification, interface and integration notes, the fixed-point
model and a SHA-256 manifest with the commit. `make check-views` holds them to
each other and to the layout's timing. A chip team builds the views of
release 1.1 by checking out tag `release-1.1` and running `make signoff` (17.3
minutes on 15 cores in r09), or `make eco handoff` to skip the sign-off.
Release 1.0 builds the same way from tag `release-1.0`. How to
integrate the block is in [doc/integration.rst](doc/integration.rst).

Required tools: the `signoff` command (sign-off checks), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform, Verilator, Python 3 with NumPy,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the
step each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | self-checking testbench |
| model/ | fixed-point reference model, SSB floating-point model and range analysis, case generators |
| tests/cases/ | test cases generated by model/gen_cases.py |
| constraints/ | SDC for the functional and scan-shift modes, and the SRAM corner derates |
| flow/ | floorplan, power grid, scan, placement, ECO, hand-off and path-report scripts, ORFS settings |
| tools/ | tool commands and scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
