# Larches-BFE

Larches-BFE is the beam-relay engine of a 5G FR2 network-controlled repeater.
It takes the I/Q sample streams of one front end, forms as many beams as
weighted sums of all of them with weights from a 128-configuration codebook,
and sends the beams to the other front end, downlink or uplink as each TDD
symbol's command says. An SSB detector measures the donor cell's beams, and
configuration travels as packets on a 32-bit control link. Each macro is one
flat ASAP7 hard block, clocked at 1105.92 MHz, nine cycles for each 122.88 Msps
sample period. The repository builds two of them from one RTL:

| Macro | Lanes | Die | Memories | Picture |
|---|---|---|---|---|
| `larches_bfe` | 8 streams, 8 beams | 196.128 x 123.120 um | 10: four fakeram_256x128 codebook banks, five SSB, one queue | below |
| `larches_bfe6` | 6 streams, 6 beams | 177.984 x 110.160 um | 14: four codebook banks of one fakeram_256x64 and one fakeram7_256x32, five SSB, one queue | below |

The two are pin-compatible by name, and one host driver serves both: the
codebook write keeps four data words, and the derivative drops the weights of
lanes 6 and 7, which its `ID` register tells by its lane count (specification,
Derivative larches_bfe6).

### larches_bfe

![routed layout of larches_bfe](runs/final.png)

The eight-lane macro is release 1.4, a metal-only change of release 1.3 that
shares every base layer with it: the same cells in the same places and
orientations, the same fill, pins and outline. `make signoff` rebuilds release
1.3's layout from its committed RTL (`base/rtl/`), holds it to the committed
digest of release 1.3's final layout, makes the change on it in metal and vias
and signs it off, with `equiv` and `rtl` against the current RTL.

Release 1.4 added the sticky status bit 13, `SATURATION`, which tells the host
that a clamped sample left on a tx bus (specification, Clamped samples;
finding F12 of [doc/design_review.rst](doc/design_review.rst)). The bit is
built from 48 of release 1.3's 688 spare cells: 17 flip-flops on the lanes'
result and chain clocks and on `clk`, all in the scan chains, and 31 gates and
tie cells. No cell moved, came or went. The masks that change are M2 to M7 and
V1 to V6; M1 gains wiring only inside the cells' pin shapes, and V0 and every
layer below are release 1.3's. The hatched boxes in the picture are the spare
clusters, the magenta ones the spares in use and the yellow lines their nets.

A metal-only change may touch the metals M1 to M9 and the vias V1 to V9. A
signal change lands on the spares' M1 pins and on M2 to M7. V0 and every
layer below it are base layers and stay as they are: wells, fins, gates and
gate cuts, active areas, the select and threshold implants, and the local
interconnect. [doc/integration.rst](doc/integration.rst) gives the procedure.

### larches_bfe6

![routed layout of larches_bfe6](runs/larches_bfe6_final.png)

The six-lane derivative serves a lower-cost repeater with six streams per
side. Its top, `rtl/larches_bfe6.sv`, is one instance of `larches_bfe` with
`LANES = 6`, so both macros share every RTL file. The codebook word is 96
bits, in four banks of one fakeram_256x64 (lanes 0 to 3) and one
fakeram7_256x32 (lanes 4 and 5) behind one wrapper. On each side of the lane
array the two fakeram_256x64 stand stacked in the outer column and the two
fakeram7_256x32 in the inner one. The outline was derived from the
derivative's own first synthesis (r16) by the rule of `larches_bfe`, 54%
starting utilization at 1.6:1, and frozen at its first full pass (r17). The
first pass met every target, so the layout in the picture is that pass's, and
it came out the same in every later build. The floorplan, pin, power-grid,
clock, scan and spare-cell scripts are those of `larches_bfe`, which find the
macros by query; the derivative's own settings are in `flow/larches_bfe6.mk`.

## Releases

Releases are named by commit, because tags do not travel with a clone. Each
one builds from its commit in a fresh clone, as the table says.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 960b876 | r07 | first signed-off block |
| 1.1 | 1b1ab06 | r09 | SRAM macros timed with measured corner derates; scheduler compare and SSB average read fixed to meet them |
| 1.2 | 5b122dd | r11 | hold buffers 3,752 to 979, standard-cell power 15.01 to 12.86 mW; SRAM corner views in the flow, scan restitched after the tree, measured hold margins, clock gates on the lane decode and FIFO words |
| 1.3 | ec4bf47 | r12, r13 | 688 spare cells in 43 clusters for metal-only changes; metal-only change trial and its sign-off configuration |
| 1.4 | 181f60d | r14, r15 | status bit 13 `SATURATION`, made from 48 spares in metal and vias on release 1.3's base layers |
| 2.0 | b532557 | r16 to r19 | the six-lane derivative `larches_bfe6` from RTL to GDS and hand-off, built and signed off beside `larches_bfe` release 1.4, which is unchanged |

**Release 2.0** is commit b532557. It holds both macros: `larches_bfe` exactly
as release 1.4, and the new `larches_bfe6`. In a clean clone with an empty
build, `make signoff` rebuilt release 1.3's base layout and held it to its
digest, made release 1.4's metal change, and gave SIGNOFF PASS for
`larches_bfe` (29 checks); it then built `larches_bfe6` from its RTL and gave
SIGNOFF PASS for it (28 checks), with every own check passing and every
planted fault caught at both levels, in 45.0 minutes on 15 cores and exit 0.
`signoff run --release` then gave SIGNOFF PASS on both configurations (run
r19, [runs/r19_release.rst](runs/r19_release.rst)).

The RTL of `larches_bfe` was frozen at commit 58c7f54 and changed after that
only for findings of the reviews in
[doc/design_review.rst](doc/design_review.rst). The derivative's changes to
shared RTL files (the codebook picks its bank wrapper by lane count) leave the
eight-lane netlist byte for byte as release 1.4's, and release 1.4's `equiv`
and `rtl` checks run against the current RTL. Release 1.4 still builds from
its commit: `make metal` in a clean clone of 181f60d gave the same final DEF,
byte for byte, as the current build of `larches_bfe`.

## What stays open

- `larches_bfe`: the standard-cell power on the workload is 0.017 mW over its
  target when only the used spares' own cells count as their share (12.791
  mW). Most of it is the charge of the new flops' clock pins and the branches
  to them on the lanes' chain clocks, which run eight cycles in nine, and three
  placements of the spares brought it from 0.024 to 0.017 mW (r14). It stands
  in `signoff/pending`.
- `larches_bfe`: the spares left in the middle of the lane array are far
  apart: 71.0 um from the farthest functional cell to an unused flop, and up
  to 53.9 um to an unused AO22, INVx1 or NAND2.
- `larches_bfe6` draws more power on the workload than `larches_bfe` (62.79
  against 44.42 mW), because the typical views give each half of a split
  codebook bank the energy per access of a whole fakeram_256x128 (finding
  R18). The views are estimates, and the memories are the plan's.
- `larches_bfe6`'s mutation draw left five survivors, all in logic that
  `larches_bfe` shares: two of 30 over all modules (a lost reset of the
  scheduler's configuration register, which a command overwrites before it is
  read, and an SSB clear inside the four-cycle average update) and three of
  20 in control (a lane stage's clock gate held open, the request FIFO's
  preload stuck, and a scheduler flag that re-checks the queue head). By
  reading they are equivalent or reachable only with a timing reference the
  specification does not give; none is proved. The compute-clock side of the
  test-mode reset bypass is not tested at six lanes.
- The codebook builds banks for six and eight lanes only. The model and the
  other RTL take seven, but a seven-lane build would have no codebook, and
  nothing stops it at elaboration.
- The bench times a status read's capture from the frame parity's change at
  the ports, so a design whose parity and saturation bit were both one cycle
  late would pass it (specification, Verification).
- The SRAM views are typical-only, so the memories' corner timing rests on
  the measured derates, and their power and the IR drop are estimates. The
  DRC deck judges only some of the die's windows, and ASAP7 has no LVS deck
  with device extraction. The sign-off's mutation draw on `larches_bfe` left
  two survivors in the scheduler: one is equivalent, and the other is in the
  compare that the bench reaches only at short frame lengths, which
  `make check-scheduler` covers outside the bench (specification,
  Verification).

## Targets and results

### larches_bfe

Release 1.4's figures (r14, r15), which the closing build (r18) gave again
unchanged: the base layout matched its digest and every own check gave the
same figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 904.224 ps, SRAMs with corner derates | +25.0 ps, TNS 0 | r14 |
| Hold at SS / FF | 8 ps uncertainty | +21.5 / +2.7 ps | r14 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +7.34 ns | r14 |
| Lanes and slots | 6 to 8 lanes | 8 lanes, 8 slots in every 9 cycles | r01 |
| Throughput | 9 cycles a period | `bench_period_cycles` 9 | r14 |
| Latency | at most 16 cycles, constant | 16 in every run, spread 0 | r14 |
| Cells | about 48,000 (ceiling 96,000) | 38,448 synthesized from the release 1.4 RTL, 41,779 placed with 688 spares | r14 |
| Base layers | release 1.3's | 91,927 components, rows and die as in release 1.3's digest; `[frozen]` base layers, pins and outline unchanged | r14 |
| Metal-only change | metal and vias only, no cell added, removed, moved or resized | 48 spares taken, 48 nets added and 109 rerouted on M2 to M7, 0 router violations; masks M2 to M7 and V1 to V6 | r14 |
| Spare cells | 1 to 3% of the placed cells | 688, 1.65%; 48 used, 640 left | r14 |
| Spare reach | 25 um to each logic kind, 40 um to a flop | 20.8 um (INVx1), 19.3 um over all spares; of those left up to 53.9 um and 71.0 um | r14 |
| Full scan | every functional flop on a chain | 7,931 flops on 16 chains, the 17 used spare flops among them | r14 |
| Hold buffers | at most 1,876 (half of release 1.1) | 837 | r14 |
| SLVT share | at most 25% of cells | 1.6% | r14 |
| Clock insertion and skew | 350 ps, 80 ps | 258.0 ps, 36.0 ps | r14 |
| Broadcast fanout | at most 16 loads | 15 | r14 |
| Lane stage slack spread | at most 150 ps | 35.7 ps | r14 |
| Static IR drop | 3% per rail | 1.24% | r14 |
| Die area | at most 24,150 um2 | 24,147 um2, 196.128 x 123.120 um, 55.4% after routing | r14 |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | r14 |
| Power on the workload | standard cells at most release 1.3 (12.760 mW) and the used spares' own share | 44.4 mW, 12.791 mW of it in standard cells: the used spares' cells 0.014 mW, and 0.017 mW over the target in the base cells that drive their pins (pending) | r14 |
| Line and branch coverage | at least 90% each | 99.4%, 99.1% | r14 |
| Mutants caught | at least 85%, and 70% in control | 30 of 30, and 18 of 20 in control | r14 |
| Memory derates | at least the measured ratios, with 10% | table covers the layout | r14 |
| Hand-off views | agree with each other and the layout; LEF and pins release 1.3's | ports, size and timing within 3 ps; 211 pins and the size as in release 1.3 | r14 |
| Rebuild from an empty build | none | `make signoff` 1,436 s (23.9 minutes) on 15 cores, `--release` 477 s | r15 |


### larches_bfe6

Measured on the closing layout, commit 0e5ab2d, in run r18 (sign-off with its
figures recorded, and the own checks and reports), unless the row names r16 or
r17.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 904.224 ps, SRAMs with the derivative's corner derates | +23.2 ps, TNS 0 | r18 |
| Hold at SS / FF | 8 ps uncertainty | +22.9 / +7.4 ps | r18 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +7.26 ns | r18 |
| Lanes and slots | 6 streams in, 6 beams out | 6 slots in every 9 cycles; tx at phases 7, 8, 0 to 3 | r18 |
| Throughput | 9 cycles a period | `bench_period_cycles` 9 | r18 |
| Latency | at most 16 cycles, constant | 16 in every run, spread 0 | r18 |
| Cells | about 31,500 logic cells (ceiling 64,000) | 32,592 at the first synthesis (r16), 32,598 cells synthesized with the derivative's derates, 35,993 placed with 576 spares | r16, r18 |
| Outline | derived at 54% and 1.6:1, frozen at the first full pass | 177.984 x 110.160 um, 19,606.7 um2, the die-area goal | r16, r18 |
| Codebook write | four data words, lanes 6 and 7 dropped, rows j = 6, 7 answered | case `upper_lanes` in the codebook run passes; planted faults fail it | r18 |
| Spare cells | 1 to 3% of the placed cells | 576 in 36 clusters, 1.60% | r18 |
| Spare reach | 25 um to each logic kind, 40 um to a flop | 21.9 um (ICGx1), 21.2 um (SDFHx1) | r18 |
| Full scan | every functional flop on a chain | 6,941 flops on 16 chains, each shifted in the simulation | r18 |
| Hold buffers | at most 1,876 | 851 | r18 |
| SLVT share | at most 25% of cells | 1.4% | r18 |
| Clock insertion and skew | 350 ps, 80 ps | 257.8 ps, 66.5 ps | r18 |
| Broadcast fanout | at most 16 loads | 15 | r18 |
| Lane stage slack spread | at most 150 ps | 65.7 ps | r18 |
| Static IR drop | 3% per rail | 1.35% on VDD at the queue macro (first routed layout, r17: 1.35%) | r17, r18 |
| Supply straps over macros | at least two of each rail over each | six of each over every fakeram7_256x32, four over the fakeram7_64x21 | r18 |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | r18 |
| Power on the workload | reported | 62.79 mW at TT, 8.743 mW of it in standard cells; the split codebook doubles the SRAMs' share (finding R18) | r18 |
| Line and branch coverage | at least 90% each | 99.4%, 99.1% | r18 |
| Mutants caught | at least 85%, and 70% in control | 28 of 30, and 17 of 20 in control | r18 |
| Memory derates | at least the measured ratios | own table, 1.80 late and hold at SS (measured 1.7516 and 1.7846) | r18 |
| Hand-off views | agree with each other and the layout, named larches_bfe6 | ports, size and timing within 1 ps | r18 |
| Rebuild from an empty build | none | `make signoff` of both levels 2,698 s (45.0 minutes) on 15 cores, then `--release` on each | r19 |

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
recorded figures of `larches_bfe` from r14, which r15, r18 and r19 reproduced
unchanged, and of `larches_bfe6` from r18, which r19 reproduced.

## Using it

The test command, which CI runs on a clean clone:

    make ci

It runs `signoff run signoff/larches_bfe.toml --only lock,design,bench,mutants,coverage`,
synthesis, the flow through global placement, the equivalence check of the
placed netlist against the base RTL, `signoff run --early` on the placed DEF and the
floorplan check and the scheduler unit check. It then rebuilds release 1.3's
base layout and holds it to its digest, and for `larches_bfe6` runs the
sign-off's lock, design and bench checks, its flow through global placement
with the equivalence check against its RTL, and `--early`.

Every target builds `larches_bfe` in `build/`. With `TOP=larches_bfe6`
(for example `make TOP=larches_bfe6 eco`), the same target builds the
derivative in `build/larches_bfe6/`; the targets of the base layers and the
metal-only change belong to `larches_bfe` alone. Other targets: `make lint`, `make bench`, `make cases`,
`make synth`, `make base-synth` (the netlist of the base layers), `make place`,
`make cts`, `make route`, `make final`,
`make eco`, `make equiv`, `make early`, `make checks` (the project's own
checks), `make check-faults` (their planted faults), `make paths` (worst
paths by timing group), `make check-scheduler` (the scheduler unit check),
`make check-derates` (the memory derates against the final layout),
`make derates` (widens the derate table from the final layout),
`make report-hold-buffers` (hold buffers by class), `make report-power`
(sign-off's power by group, and leakage at SS), `make check-measure-faults`
(their planted faults), `make report-spares` (spare cells, the ones used,
their reach and wiring), `make check-spare-faults` (its planted faults),
`make check-base` (the base layers against release 1.3's), `make check-base-fault`
(its planted fault), `make trial-rtl` and `make trial-synth` (the
revision 3 copy of the RTL and bench, patched from `eco/`, and its netlist),
`make trial` (revision 3 made in metal on the final layout, written as
`trial.*`), `make check-metal-fault` (the planted fault of its metal-only
check), `make check-revision-faults` (the revision change's planted faults),
`make report-layers` (the nets and masks the trial touched),
`make check-layer-faults` and `make signoff`, which rebuilds the base layout
through the ECO stage, holds it to release 1.3's, makes the metal-only change,
runs the whole sign-off with its figures recorded, the own checks, the four
reports and their faults, and writes and checks the hand-off views and the
memory derates; it then builds `larches_bfe6` from its RTL to its final
layout and runs its sign-off (`signoff/larches_bfe6.toml`), own checks,
reports, faults, hand-off views and derates. It exits nonzero if any step of
either level fails.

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
| rtl/ | SystemVerilog RTL, one module per file; `larches_bfe6.sv` is the derivative's top |
| design.json, larches_bfe6.json | the two levels' sources, bench, macros and constraints |
| base/ | release 1.3's copies of the RTL files changed since, from which the base layers are built, and the digest of release 1.3's layout |
| sim/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | self-checking testbench |
| model/ | fixed-point reference model, SSB floating-point model and range analysis, case generators |
| tests/cases/ | test cases generated by model/gen_cases.py, the six-lane ones in tests/cases/lanes6/ |
| constraints/ | SDC for the functional and scan-shift modes, and the SRAM corner derates |
| flow/ | floorplan, power grid, scan, placement, ECO, hand-off and path-report scripts, ORFS settings |
| tools/ | tool commands and scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
