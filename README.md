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

**Release 1.0** is commit 960b876. The block is **signed off**: in a clean
clone with an empty build, `make signoff` gave SIGNOFF PASS at every check,
with every own check passing and every planted fault caught, and
`signoff run signoff/larches_bfe.toml --release` on the same build gave
SIGNOFF PASS with nothing open (run r07,
[runs/r07_release.rst](runs/r07_release.rst)). The RTL was frozen at commit
58c7f54 and changed once after, for two findings of the closure review (the
scheduler's look-ahead and strobe slips in a frame's last symbol, see
[doc/design_review.rst](doc/design_review.rst)). The outline is frozen at the
RTL-freeze die. The block is flat, so flat timing across a hierarchy has
nothing to join.

What stays open is outside the sign-off. Every SRAM view is typical-only, so
SRAM-path timing, power and IR drop are estimates, and the worst setup path
runs through the command queue's macro (+38.6 ps, kept while its real SS
access is at most 1.28 times the typical). The DRC deck judges 52 of the
die's 260 windows, and ASAP7 has no LVS deck with device extraction.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 904.224 ps | +38.6 ps, TNS 0 | r07 |
| Hold at SS / FF | 8 ps uncertainty | +21.1 / +4.4 ps | r07 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +7.18 ns | r07 |
| Lanes and slots | 6 to 8 lanes | 8 lanes, 8 slots in every 9 cycles | r01 |
| Throughput | 9 cycles a period | `bench_period_cycles` 9 | r07 |
| Latency | at most 16 cycles, constant | 16 in every run, spread 0 | r07 |
| Cells | about 48,000 (ceiling 96,000) | 40,164 synthesized, 45,098 placed | r07 |
| SLVT share | at most 25% of cells | 1.2% | r07 |
| Clock insertion and skew | 350 ps, 80 ps | 272.3 ps, 33.3 ps | r07 |
| Broadcast fanout | at most 16 loads | 15 | r07 |
| Lane stage slack spread | at most 150 ps | 81.2 ps | r07 |
| Static IR drop | 3% per rail | 1.25% | r07 |
| Die area | at most 24,150 um2 | 24,147 um2, 196.128 x 123.120 um, 53.9% at the start | r07 |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | r07 |
| Power on the workload | | 46.9 mW (31.6 mW in macros) | r07 |
| Line and branch coverage | at least 90% each | 99.4%, 99.1% | r07 |
| Mutants caught | at least 85%, and 70% in control | 30 of 30, and 20 of 20 in control | r07 |
| Hand-off views | agree with each other and the layout | ports, size and timing within 3 ps | r07 |

One drawn mutant, the lost reset of the scheduler's `ssb_open` pulse, can't be
caught by any test: only the SSB detector reads the pulse, and the same reset
holds the detector off while the pulse lingers. The mutation check proves it
equivalent, and the specification's verification section gives the reason.
Two further draws of the mutation check (`--seed 1` and `--seed 2`), run after
the release, left eight mutants alive on the release bench. Tests added since
catch four of them (29 of 30 and 28 of 30 are now caught in those draws), and
the other four can't reach a pin, for the reasons in the same section.

Run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds the
recorded figures of r07, which equal those of r06.

## Using it

The test command, which CI runs on a clean clone:

    make ci

It runs `signoff run signoff/larches_bfe.toml --only lock,design,bench,mutants,coverage`,
synthesis, the flow through global placement, the equivalence check of the
placed netlist against the RTL, `signoff run --early` on the placed DEF and the
floorplan check. Other targets: `make lint`, `make bench`, `make cases`,
`make synth`, `make place`, `make cts`, `make route`, `make final`,
`make eco`, `make equiv`, `make early`, `make checks` (the project's own
checks), `make check-faults` (their planted faults), `make paths` (worst
paths by timing group) and `make signoff`, which rebuilds the layout through
the ECO stage, runs the whole sign-off with its figures recorded, the own
checks and their faults, and writes and checks the hand-off views.

The hand-off views are built from the final database with `make handoff`
(after `make eco`, or as part of `make signoff`) into `build/handoff/`: the
GDS that sign-off judged, the abstract LEF, Liberty and SPEF at SS, FF and TT,
the final netlist with and without supply pins, standalone constraints of both
modes, the specification, interface and integration notes, the fixed-point
model and a SHA-256 manifest with the commit. `make check-views` holds them to
each other and to the layout's timing. A chip team builds the views of
release 1.0 by checking out commit 960b876 and running `make signoff` (about 15
minutes on 15 cores), or `make eco handoff` to skip the sign-off. How to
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
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | floorplan, power grid, scan, placement, ECO, hand-off and path-report scripts, ORFS settings |
| tools/ | tool commands and scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
