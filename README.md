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

**Release 1.3** is commit ec4bf47. The block is **signed off**: in a clean
clone with an empty build, `make signoff` gave SIGNOFF PASS at every check,
with every own check passing and every planted fault caught, in 23.4 minutes
on 15 cores, and `signoff run signoff/larches_bfe.toml --release` on the same
build gave SIGNOFF PASS with nothing open (run r13,
[runs/r13_release.rst](runs/r13_release.rst)).

Release 1.3 adds spare cells, so that a later change of function can be
made in metal and vias alone, with every base layer of a made block kept.
Release 1.2 had none, so even one gate more in the status word would have
needed every mask again (finding F11 of
[doc/design_review.rst](doc/design_review.rst)). 688 spares in 43 clusters of
16 (inverters and buffers of two strengths, NAND2, NOR2, AOI21, OAI21, XOR2,
XNOR2, AO22, a scan flop, a clock gate and the tie cells) stand on a
checkerboard lattice over the standard-cell area. They are fixed and marked
dont_touch before the first placement, with every input tied low through the
cluster's own tie cells and every output unconnected, and they stay off the
clock tree and the scan chains (specification, Spare cells). They are 1.65% of
the placed cells, and every functional cell lies within 20.8 um of a spare of
each logic kind and within 19.3 um of a spare flop. `make report-spares`
measures that on the final layout and checks that no repair moved, resized or
removed a spare. The hatched boxes in the picture are the clusters. A
metal-only change was made on a copy of the routed database
(`make metal-trial`): a spare buffer went before a register's D input, three
nets were routed again with no cell moved, and the sign-off with a frozen
table of base layers, pins and outline passed. Every target of release 1.2
still holds, the pins' behaviour is unchanged, and the locked bench passes
unchanged (run r12, [runs/r12_spare_cells.rst](runs/r12_spare_cells.rst)).

A metal-only change may touch the metals M1 to M9 and the vias V1 to V9. A
signal change lands on the spares' M1 pins and on M2 to M7. V0 and every
layer below it are base layers and stay as they are: wells, fins, gates and
gate cuts, active areas, the select and threshold implants, and the local
interconnect. [doc/integration.rst](doc/integration.rst) gives the procedure.

Releases are named by commit, because tags do not travel with a clone. Each
one builds from its commit in a fresh clone, as the table says.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 960b876 | r07 | first signed-off block |
| 1.1 | 1b1ab06 | r09 | SRAM macros timed with measured corner derates; scheduler compare and SSB average read fixed to meet them |
| 1.2 | 5b122dd | r11 | hold buffers 3,752 to 979, standard-cell power 15.01 to 12.86 mW; SRAM corner views in the flow, scan restitched after the tree, measured hold margins, clock gates on the lane decode and FIFO words |
| 1.3 | ec4bf47 | r12, r13 | 688 spare cells in 43 clusters for metal-only changes; metal-only change trial and its sign-off configuration |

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
because no period at shift 0 is forwarded before the first shift change. The
metal-only trial used a spare buffer. A change that takes the spare flop must
also join it to a leaf clock net and a scan chain, and that was not tried.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 904.224 ps, SRAMs with corner derates | +25.0 ps, TNS 0 | r13 |
| Hold at SS / FF | 8 ps uncertainty | +19.9 / +2.0 ps | r13 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +7.34 ns | r13 |
| Lanes and slots | 6 to 8 lanes | 8 lanes, 8 slots in every 9 cycles | r01 |
| Throughput | 9 cycles a period | `bench_period_cycles` 9 | r13 |
| Latency | at most 16 cycles, constant | 16 in every run, spread 0 | r13 |
| Cells | about 48,000 (ceiling 96,000) | 38,300 synthesized, 41,779 placed with 688 spares | r13 |
| Spare cells | 1 to 3% of the placed cells | 688, 1.65% (84.6 um2, 1.32% of the cell area) | r13 |
| Spare reach | 25 um to each logic kind, 40 um to a flop | 20.8 um (INVx1), 19.3 um | r13 |
| Hold buffers | at most 1,876 (half of release 1.1) | 837 | r13 |
| SLVT share | at most 25% of cells | 1.6% | r13 |
| Clock insertion and skew | 350 ps, 80 ps | 257.8 ps, 35.9 ps | r13 |
| Broadcast fanout | at most 16 loads | 15 | r13 |
| Lane stage slack spread | at most 150 ps | 53.8 ps | r13 |
| Static IR drop | 3% per rail | 1.24% | r13 |
| Die area | at most 24,150 um2 | 24,147 um2, 196.128 x 123.120 um, 55.4% after routing | r13 |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | r13 |
| Power on the workload | standard cells at most release 1.2 (12.86 mW) and the spares' share | 44.4 mW, 12.76 mW of it in standard cells (spares 0.001 mW), 31.6 mW in macros; SS leakage of the standard cells 0.32 mW | r13 |
| Line and branch coverage | at least 90% each | 99.4%, 99.1% | r13 |
| Mutants caught | at least 85%, and 70% in control | 30 of 30, and 18 of 20 in control | r13 |
| Memory derates | at least the measured ratios, with 10% | table covers the layout | r13 |
| Hand-off views | agree with each other and the layout | ports, size and timing within 3 ps | r13 |
| Metal-only change | base layers, pins and outline unchanged | one spare buffer taken in, 3 nets rerouted, 0 cells moved, SIGNOFF PASS with `[frozen]` on the trial | r12, r13 |
| Rebuild from an empty build | none | `make signoff` 1,401 s (23.4 minutes) on 15 cores, `--release` 490 s | r13 |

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
recorded figures of r12, which r13 reproduced unchanged.

## Using it

The test command, which CI runs on a clean clone:

    make ci

It runs `signoff run signoff/larches_bfe.toml --only lock,design,bench,mutants,coverage`,
synthesis, the flow through global placement, the equivalence check of the
placed netlist against the base RTL, `signoff run --early` on the placed DEF and the
floorplan check and the scheduler unit check. Other targets: `make lint`, `make bench`, `make cases`,
`make synth`, `make base-synth` (the netlist of the base layers), `make place`,
`make cts`, `make route`, `make final`,
`make eco`, `make equiv`, `make early`, `make checks` (the project's own
checks), `make check-faults` (their planted faults), `make paths` (worst
paths by timing group), `make check-scheduler` (the scheduler unit check),
`make check-derates` (the memory derates against the final layout),
`make derates` (widens the derate table from the final layout),
`make report-hold-buffers` (hold buffers by class), `make report-power`
(sign-off's power by group, and leakage at SS), `make check-measure-faults`
(their planted faults), `make report-spares` (spare cells, their reach and
wiring), `make check-spare-faults` (its planted faults), `make metal-trial`
(a metal-only change on a copy of the final layout, with its sign-off
configuration in `build/metal_trial/`), `make check-metal-trial-fault`,
`make check-base` (the base layers against release 1.3's), `make check-base-fault`
(its planted fault) and `make signoff`, which rebuilds the layout through the
ECO stage, holds its base layers to release 1.3's, runs the
whole sign-off with its figures recorded, the own checks, the three reports
and their faults, writes and checks the hand-off views and the memory
derates, and makes the metal-only trial.

The hand-off views are built from the final database with `make handoff`
(after `make eco`, or as part of `make signoff`) into `build/handoff/`: the
GDS that sign-off judged, the abstract LEF, Liberty and SPEF at SS, FF and TT,
the final netlist with and without supply pins, the scan chain order,
standalone constraints of both modes, the specification, interface and
integration notes, the fixed-point model and a SHA-256 manifest with the
commit. Once a metal-only change has written its own database, the views come
from that one. `make check-views` holds them to each other, to the layout's
timing and netlist, and the pins and size to those of release 1.3. A chip team builds the views of a
release from its commit in the table above, for example release 1.3 with
`git checkout ec4bf47` and `make signoff` (23.4 minutes on 15 cores in r13),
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
| base/ | release 1.3's copies of the RTL files changed since, from which the base layers are built, and the digest of release 1.3's layout |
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
