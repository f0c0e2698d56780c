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

**Release 1.2** is commit 5b122dd. The block is **signed off**: in a clean
clone with an empty build, `make signoff` gave SIGNOFF PASS at every check,
with every own check passing and every planted fault caught, in 20.0 minutes
on 15 cores, and `signoff run signoff/larches_bfe.toml --release` on the same
build gave SIGNOFF PASS with nothing open (run r11,
[runs/r11_release.rst](runs/r11_release.rst)).

Release 1.2 cuts the hold repair of release 1.1 to about a quarter and
lowers its power. Hold repair had added 3,752 buffers to the 46,257 placed
cells, for four reasons. The scan chains were stitched before the clock tree
existed, so consecutive flip-flops hung from different leaf buffers, and about
2,000 buffers held the links against the skew at FF. The flow timed both
corners in one session with the typical SRAM views, so it could hold only the
bounding derate row and repaired 87.5 ps of hold at the SRAM inputs at FF
where sign-off asks 57.5 ps. The SRAMs' own clock buffers clocked them after
the registers that write them. And every repair aimed at a 15 ps margin. Now
the chains are stitched again along the leaf clock nets after the tree, the
flow reads corner views of the SRAMs with each corner's own row, the SRAM
clock buffers hang one level higher, and the margins come from the measured
step between estimated and extracted wires (9 ps for the flow, 7 ps for the
ECO stage). For power, the lanes' shift decode and select registers, which
reloaded an unchanged value at every edge, and the words of both FIFOs sit
behind their own clock gates, and cells with setup to spare move to a slower
threshold voltage. Run r10 ([runs/r10_hold_power.rst](runs/r10_hold_power.rst))
gives 979 hold buffers and 12.86 mW of standard-cell power on the sign-off
workload, against 15.01 mW in release 1.1, with setup still +32.6 ps at SS
and SIGNOFF PASS. The pins' behaviour, latency 16 and nine cycles a period are
unchanged, and the locked bench passes unchanged. Findings F9 and F10 of
[doc/design_review.rst](doc/design_review.rst) give the failing cases.

Releases are named by commit, because tags do not travel with a clone. Each
one builds from its commit in a fresh clone, as the table says.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 960b876 | r07 | first signed-off block |
| 1.1 | 1b1ab06 | r09 | SRAM macros timed with measured corner derates; scheduler compare and SSB average read fixed to meet them |
| 1.2 | 5b122dd | r11 | hold buffers 3,752 to 979, standard-cell power 15.01 to 12.86 mW; SRAM corner views in the flow, scan restitched after the tree, measured hold margins, clock gates on the lane decode and FIFO words |

The RTL was frozen at commit 58c7f54 and changed after that only for
findings of the reviews in [doc/design_review.rst](doc/design_review.rst). The
outline is frozen at the RTL-freeze die. The block is flat, so flat timing
across a hierarchy has nothing to join.

What stays open is outside the sign-off. The SRAM views are still
typical-only, so the memories' corner timing rests on the measured derates,
and their power and the IR drop are estimates. The DRC deck judges 52 of the
die's 260 windows, and ASAP7 has no LVS deck with device extraction. The
sign-off's mutation draw left two survivors in the scheduler. One is
equivalent. The other is in the compare that the locked bench reaches only at
short frame lengths, and `make check-scheduler` covers it outside the bench
(specification, Verification). The reset term of the new lane decode gate is
not reached by the locked bench either: without it the bench still passes,
because no period at shift 0 is forwarded before the first shift change.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 904.224 ps, SRAMs with corner derates | +32.6 ps, TNS 0 | r10 |
| Hold at SS / FF | 8 ps uncertainty | +22.5 / +4.4 ps | r10 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +7.24 ns | r10 |
| Lanes and slots | 6 to 8 lanes | 8 lanes, 8 slots in every 9 cycles | r01 |
| Throughput | 9 cycles a period | `bench_period_cycles` 9 | r10 |
| Latency | at most 16 cycles, constant | 16 in every run, spread 0 | r10 |
| Cells | about 48,000 (ceiling 96,000) | 38,300 synthesized, 40,869 placed | r10 |
| Hold buffers | at most 1,876 (half of release 1.1) | 979 | r10 |
| SLVT share | at most 25% of cells | 1.9% | r10 |
| Clock insertion and skew | 350 ps, 80 ps | 265.3 ps, 39.9 ps | r10 |
| Broadcast fanout | at most 16 loads | 15 | r10 |
| Lane stage slack spread | at most 150 ps | 115.6 ps | r10 |
| Static IR drop | 3% per rail | 1.24% | r10 |
| Die area | at most 24,150 um2 | 24,147 um2, 196.128 x 123.120 um, 54.9% after routing | r10 |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | r10 |
| Power on the workload | below release 1.1 in standard cells (15.01 mW) | 44.5 mW, 12.86 mW of it in standard cells, 31.6 mW in macros; SS leakage of the standard cells 0.32 mW (0.31 mW in 1.1) | r10 |
| Line and branch coverage | at least 90% each | 99.4%, 99.1% | r10 |
| Mutants caught | at least 85%, and 70% in control | 30 of 30, and 18 of 20 in control | r10 |
| Memory derates | at least the measured ratios, with 10% | table covers the layout (SS late 1.736 and hold 1.735 needed, 1.75 set) | r10 |
| Hand-off views | agree with each other and the layout | ports, size and timing within 3 ps | r10 |

One drawn mutant, the lost reset of the scheduler's `ssb_open` pulse, can't be
caught by any test: only the SSB detector reads the pulse, and the same reset
holds the detector off while the pulse lingers. The mutation check proves it
equivalent, and the specification's verification section gives the reason.
Two further draws of the mutation check (`--seed 1` and `--seed 2`), run after
release 1.0, left eight mutants alive on that release's bench. Tests added
since catch four of them, and the other four can't reach a pin, for the
reasons in the same section. Repeated on the build of release 1.1 (r09), the
two draws left only those four alive (29 of 30 and 28 of 30 caught). On the
build of r10 they caught 28 of 30 each: beside two of those four in each draw,
one mutant in each holds a lane's new select gate open, which changes no
output, since such a gate opens on a change of its register's input
(specification, Verification).

Run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds the
recorded figures of r10.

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
`make derates` (widens the derate table from the final layout),
`make report-hold-buffers` (hold buffers by class), `make report-power`
(sign-off's power by group, and leakage at SS), `make check-measure-faults`
(their planted faults) and `make signoff`, which rebuilds the layout through
the ECO stage, runs the whole sign-off with its figures recorded, the own
checks, the two reports and their faults, and writes and checks the hand-off
views and the memory derates.

The hand-off views are built from the final database with `make handoff`
(after `make eco`, or as part of `make signoff`) into `build/handoff/`: the
GDS that sign-off judged, the abstract LEF, Liberty and SPEF at SS, FF and TT,
the final netlist with and without supply pins, standalone constraints of both
modes, the specification, interface and integration notes, the fixed-point
model and a SHA-256 manifest with the commit. `make check-views` holds them to
each other and to the layout's timing. A chip team builds the views of a
release from its commit in the table above, for example release 1.2 with
`git checkout 5b122dd` and `make signoff` (20.0 minutes on 15 cores in r11),
or `make eco handoff` to skip the sign-off. How to integrate the block is in
[doc/integration.rst](doc/integration.rst).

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
