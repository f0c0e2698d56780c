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
lanes 6 and 7, which its `ID` register tells by its lane count. Bits 15:8 of
`ID` give the hardware revision (interface, Identification).

How to build either macro, the make targets, what `make signoff` and
`make ci` run, and the layout of the repository are in
[doc/build.rst](doc/build.rst). The tools, their versions and the step each
one runs are in [tools/README.rst](tools/README.rst). The function is in
[doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and what a chip team needs to place
the block in [doc/integration.rst](doc/integration.rst).

### larches_bfe

![routed layout of larches_bfe](runs/final.png)

Release 3.4 holds the request FIFO's read side in reset until the fabric side
shows it has passed through the same reset, so a short fabric reset soon after
another reset no longer lets a request in flight be answered, and lays both
macros out again (specification, Release 3.4). Release 3.3 examines the first
strobe after reset as any restart, so a command due at symbol 0 behind late
commands is applied there too (specification, Release 3.3). Release 3.2 mended two
scheduling rules at the pins of both macros: a command due at symbol 0 of a
frame restarted by a strobe is applied behind late commands, and long symbols
follow a `HALF_SUBFRAME_SYMS` write inside a frame (specification, Release
3.2). Release 3.1 laid both
macros out again with joined gate inputs timed in every layout step as
sign-off times them, which makes the hand-off models agree with the layout at
every port (specification, Release 3.1). Release 3.0 laid `larches_bfe` out again on
every layer from the current RTL,
`SATURATION` included, in release 1.4's outline and with its pins and macro
places. Its `ID` register reads revision 2 from eight tie cells, each with a
twin of the other value beside it, so that a later release can raise the
revision in metal alone; a trial of that bump to revision 3 is made and
signed off on every build. The function at the pins is release 1.4's apart
from `ID`, the scheduling rules that releases 3.2 and 3.3 mend and the link's
reset that release 3.4 mends. The hatched boxes in the picture are
the spare clusters, with their own denser lattice over the lane array.

### larches_bfe6

![routed layout of larches_bfe6](runs/larches_bfe6_final.png)

The six-lane derivative serves a lower-cost repeater with six streams per
side. Its top, `rtl/larches_bfe6.sv`, is one instance of `larches_bfe` with
`LANES = 6`, so both macros share every RTL file and are built by the same
scripts. The codebook word is 96 bits, in four banks of one fakeram_256x64
(lanes 0 to 3) and one fakeram7_256x32 (lanes 4 and 5). On each side of the
lane array the two fakeram_256x64 stand stacked in the outer column and the
two fakeram7_256x32 in the inner one. The outline was derived from the
derivative's first synthesis (r16) by the rule of `larches_bfe` and frozen at
its first full pass (r17). Its own settings are in `flow/larches_bfe6.mk`.

## Targets and results

### larches_bfe

Release 3.4, measured in its release run (r33): `make signoff` in a clean
clone with an empty build, then `signoff run --release`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 904.224 ps, SRAMs with corner derates | +42.7 ps, TNS 0 | r33 |
| Hold at SS / FF | 8 ps uncertainty | +27.5 / +10.2 ps (release 3.3: +26.1 / +9.4 ps) | r33 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +7.23 ns | r33 |
| Lanes and slots | 6 to 8 lanes | 8 lanes, 8 slots in every 9 cycles | r33 |
| Throughput | 9 cycles a period | `bench_period_cycles` 9 | r33 |
| Latency | at most 16 cycles, constant | 16 in every run, spread 0 | r33 |
| Scheduling at a strobe and after a length write | a command due at symbol 0 is applied behind late ones at the first strobe after reset and at a strobe that restarts the frame; long symbols at the multiples of `HALF_SUBFRAME_SYMS` | the boundary run's first-strobe, restart and `HALF_SUBFRAME_SYMS` tests pass; the first-strobe tests fail on release 3.2's scheduler, the others on release 3.1's RTL | r33 |
| Link after a short fabric reset | a request taken up to the edge at which a fabric reset reaches the logic is never answered, and every later compute reset sends one `ABORTED` for each request outstanding | the resets run's sweep of 0.9 ns `fabric_rst_n` pulses 5 to 30 `clk` cycles after `rst_n` rises and after an earlier pulse, at three `fabric_clk` phases, passes; it fails on release 3.3's RTL | r33 |
| Function at the pins | release 1.4's, apart from `ID`, the scheduling rules above and the link's reset | eight-lane RTL at revision 1 proved equivalent to release 1.4's RTL with this release's scheduler, timebase, reset synchronizers and request FIFO read-side reset; the planted revision-2 run names bits 8 and 9 | r33 |
| Revision | `ID` bits 15:8 read 2, each bit from its own tie cell with a twin beside it | 0x4C420208; 16 tie cells kept; the trial's bit 0 twin 1.19 um from its cell | r33 |
| Cells | planned 48,000; sign-off's bar 72,000 synthesized (1.5 times the plan) | 38,658 synthesized, 42,662 placed with 1,048 spares | r33 |
| Outline, pins, macros | release 1.4's | die 196.128 x 123.120 um and the 10 macros as in release 1.4, 211 pins as in release 1.3 and 1.4 | r33 |
| Spare cells | 1 to 3% of the placed cells | 1,048 in 115 clusters, 2.46% | r33 |
| Spare reach | 25 um to each logic kind, 40 um to a flop | 20.7 um (ICGx1), 19.0 um; after the per-lane trial of R22, 20.3 um and 24.1 um from the lane array | r33 |
| Full scan | every functional flop on a chain | 7,955 flops on 16 chains, each shifted in the simulation | r33 |
| Hold buffers | at most 1,876 (half of release 1.1) | 1,306 (release 3.3: 1,241) | r33 |
| SLVT share | at most 25% of cells | 1.5% | r33 |
| Clock insertion and skew | 350 ps, 80 ps | 262.1 ps, 29.2 ps | r33 |
| Clock-pin slew at TT | 60 ps | 40.9 ps | r33 |
| Broadcast fanout | at most 16 loads | 15 | r33 |
| Lane stage slack spread | at most 150 ps | 62.2 ps | r33 |
| Static IR drop | 3% per rail | 1.24% | r33 |
| Die area | at most 24,150 um2 | 24,147 um2, 55.8% after routing | r33 |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | r33 |
| Power on the workload | standard cells at most release 1.4's 12.791 mW | 44.19 mW, 12.554 mW of it in standard cells: `SATURATION` 0.012 mW, the 1,048 unused spares 0.001 mW | r33 |
| Line and branch coverage | at least 90% each | 99.4%, 99.1% | r33 |
| Mutants caught | at least 85%, and 70% in control | 29 of 30, and 18 of 20 in control | r33 |
| Memory derates | at least the measured ratios, with 10% | table covers the layout (SS late 1.80, setup 2.65, hold 1.90) | r33 |
| Hand-off views | agree with each other and the layout within 3 ps; pins and size release 1.3's | 1,218 figures at all 203 timed ports within 3 ps at SS, FF and TT (worst 1.0 ps); pins and size as in release 1.3 | r33 |
| Rebuild from an empty build | none | `make signoff` of both levels 88.3 minutes on 15 cores, exit 0 | r33 |

### larches_bfe6

Release 3.4, measured in its release run (r33).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 904.224 ps, SRAMs with the derivative's corner derates | +32.8 ps, TNS 0 | r33 |
| Hold at SS / FF | 8 ps uncertainty | +20.5 / +8.0 ps (release 3.3: +26.9 / +10.2 ps) | r33 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +7.26 ns | r33 |
| Lanes and slots | 6 streams in, 6 beams out | 6 slots in every 9 cycles; tx at phases 7, 8, 0 to 3 | r33 |
| Throughput | 9 cycles a period | `bench_period_cycles` 9 | r33 |
| Latency | at most 16 cycles, constant | 16 in every run, spread 0 | r33 |
| Scheduling at a strobe and after a length write | as for `larches_bfe` | the boundary run's first-strobe, restart and `HALF_SUBFRAME_SYMS` tests pass; the first-strobe tests fail on release 3.2's scheduler, the others on release 3.1's RTL | r33 |
| Link after a short fabric reset | as for `larches_bfe` | the resets run's sweep passes; it fails on release 3.3's RTL | r33 |
| Revision | `ID` bits 15:8 read 2 | 0x4C420206; the revision 3 trial signed off | r33 |
| Cells | planned 31,500 logic cells; sign-off's bar 47,250 synthesized (1.5 times the plan) | 32,696 synthesized, 36,879 placed with 901 spares | r33 |
| Outline | frozen at the first full pass | 177.984 x 110.160 um, 19,606.7 um2, the die-area goal | r33 |
| Spare cells | 1 to 3% of the placed cells | 901 in 101 clusters, 2.44% | r33 |
| Spare reach | 25 um to each logic kind, 40 um to a flop | 21.5 um (OAI21x1), 21.2 um; after the per-lane trial of R22, 20.2 um and 24.0 um from the lane array | r33 |
| Full scan | every functional flop on a chain | 16 chains, each shifted in the simulation | r33 |
| Hold buffers | at most 1,876 | 1,412 (release 3.3: 1,539), with the FF hold derate at 1.35 | r33 |
| SLVT share | at most 25% of cells | 2.4% | r33 |
| Clock insertion and skew | 350 ps, 80 ps | 266.4 ps, 40.8 ps | r33 |
| Clock-pin slew at TT | 60 ps | 44.3 ps | r33 |
| Broadcast fanout | at most 16 loads | 15 | r33 |
| Lane stage slack spread | at most 150 ps | 105.3 ps | r33 |
| Static IR drop | 3% per rail | 1.35% | r33 |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | r33 |
| Power on the workload | reported | 62.76 mW at TT, 8.709 mW of it in standard cells (`SATURATION` 0.008 mW); the split codebook doubles the SRAMs' share (finding R18) | r33 |
| Line and branch coverage | at least 90% each | 99.4%, 99.1% | r33 |
| Mutants caught | at least 85%, and 70% in control | 29 of 30, and 19 of 20 in control | r33 |
| Memory derates | at least the measured ratios, with 10% | table covers the layout (SS late 1.80, setup 2.65, hold 1.90; FF hold 1.35, measured 1.2227 with the 10%) | r33 |
| Hand-off views | agree with each other and the layout within 3 ps, named larches_bfe6 | 1,218 figures at all 203 timed ports within 3 ps at SS, FF and TT (worst 1.0 ps) | r33 |

The mutants that survive, and why no test catches them, are in the
specification (Verification). Run records are in [runs/](runs/README.rst),
and `runs/signoff.csv` holds the recorded figures of both levels and both
revision trials.

## Releases

Releases are named by commit, because tags do not travel with a clone. Each
release is rebuilt in a clean clone with an empty build folder:
`git checkout COMMIT`, then the command in the table, which reproduces the
result beside it. `signoff run signoff/LEVEL.toml --release` then judges the
same build against the release bars.

| Release | Commit | Rebuild | Result the rebuild reproduces | Run | What changed |
|---|---|---|---|---|---|
| 1.0 | 960b876 | `make signoff` | SIGNOFF PASS (28 checks), setup +38.6 ps at SS, the layout of r06 | r07 | first signed-off block |
| 1.1 | 1b1ab06 | `make signoff` | SIGNOFF PASS (28 checks), setup +32.6 ps at SS with the SRAM corner derates, the layout of r08 | r09 | SRAM macros timed with measured corner derates, and the scheduler compare and SSB average read fixed to meet them |
| 1.2 | 5b122dd | `make signoff` | SIGNOFF PASS (28 checks), 979 hold buffers, standard cells 12.862 mW, the layout of r10 | r11 | hold buffers 3,752 to 979, standard-cell power 15.01 to 12.86 mW |
| 1.3 | ec4bf47 | `make signoff` | SIGNOFF PASS (28 checks), 688 spare cells, the final DEF of r12 byte for byte | r13 | 688 spare cells in 43 clusters for metal-only changes |
| 1.4 | 181f60d | `make signoff` (or `make metal` for the layout alone) | base layout on release 1.3's digest, SIGNOFF PASS (29 checks), the final DEF of r14 byte for byte | r15, r19 | status bit 13 `SATURATION`, made from 48 spares in metal and vias on release 1.3's base layers |
| 2.0 | b532557 | `make signoff`; for the derivative alone, `make TOP=larches_bfe6 eco` and `signoff run signoff/larches_bfe6.toml` | SIGNOFF PASS for `larches_bfe` (29 checks) and `larches_bfe6` (28 checks), both final DEFs of r18 byte for byte, 45.0 minutes on 15 cores; the derivative alone, without a lock folder beside the clone, SIGNOFF PASS with r19's figures (r24) | r19, r24 | the six-lane derivative `larches_bfe6` beside `larches_bfe` release 1.4, which is unchanged |
| 3.0 | a3a60d0 | `make signoff` | SIGNOFF PASS for `larches_bfe` and `larches_bfe6` and for both revision trials, both final layouts on the digests in `digests/` | r25 | `larches_bfe` laid out on every layer from the current RTL in release 1.4's outline, pins and macro places; revision field in `ID`; lane spare lattice; both macros by the same scripts |
| 3.1 | c9c12a9 | `make signoff` | SIGNOFF PASS for `larches_bfe` and `larches_bfe6` (28 checks each) and both revision trials (29), every own check and planted fault passing, exit 0 after 149.5 minutes; `--release` PASS on both (29 checks, record 18 of 18); both final layouts on the digests in `digests/` | r28 | hand-off models whose early arcs agree with the layout at every port; joined gate inputs timed as sign-off does in every layout step, 716 and 1,351 hold buffers |
| 3.2 | dfe8d67 | `make signoff` | SIGNOFF PASS for `larches_bfe` and `larches_bfe6` (28 checks each) and both revision trials (29), every own check and planted fault passing, exit 0 after 82.6 minutes; `--release` PASS on both (29 checks, record 18 of 18); both final layouts on the digests in `digests/` | r29 | a command due at symbol 0 of a restarted frame applied behind late ones, and long symbols at the multiples of a `HALF_SUBFRAME_SYMS` written inside a frame; the ECO stage repairs hold below its margin; size bars from the planned sizes |
| 3.3 | 02f287d | `make signoff` | SIGNOFF PASS for `larches_bfe` and `larches_bfe6` (28 checks each) and both revision trials (29), every own check and planted fault passing, exit 0 after 83.2 minutes; `--release` PASS on both (29 checks, record 18 of 18); both final layouts on the digests in `digests/` | r30, r31, r32 | a command due at symbol 0 behind late ones applied at the first strobe after reset too; clock tree leaves aimed at 60 ps of slew; lane spare clusters also beside the sample-bus pins; scan enable mains; electrical repair with `test_mode` free; `larches_bfe6`'s FF hold derate 1.35 |
| 3.4 | 01d5402 | `make signoff` | SIGNOFF PASS for `larches_bfe` and `larches_bfe6` (28 checks each) and both revision trials (29), every own check and planted fault passing, exit 0 after 88.3 minutes; `--release` PASS on both (29 checks, record 18 of 18); both final layouts on the digests in `digests/` | r33 | the request FIFO's read side held in reset until the fabric side's running flags show it through the same reset, so a request in flight at a short fabric reset is never answered and the outstanding count stays exact |

## What stays open

- `larches_bfe6` draws more power on the workload than `larches_bfe`,
  because the typical views give each half of a split codebook bank the
  energy per access of a whole fakeram_256x128 (finding R18 of
  [doc/design_review.rst](doc/design_review.rst)). The views are estimates,
  and the memories are the plan's.
- Two mutants of `larches_bfe6`'s draw survive with their reasons and no
  proof: the scheduler configuration register's lost reset, which a command
  rewrites before a forwarded period reads it, and the mul_b stage's clock
  gate held open (specification, Verification). The other three of release
  2.0's five are caught by new tests. On `larches_bfe` two scheduler mutants
  of release 1.1 survive, a below term of the returning compare forced to 0
  and `~sweep_q` forced to 1 in the apply condition, and so does the lost
  reset of `ssb_open`, which no pin can show but whose proof stopped at its
  limit in r33 (it was proved in r32). The check sets aside a codebook bank
  address bit inverted at its macro pin, not proved (specification,
  Verification).
- `ID` reads revision 2 on releases 3.0 to 3.4 alike, because the locked
  responses read it. Releases 3.2 to 3.4 also differ in scheduling rules and
  in the link's reset, which a driver can only know from the release
  (interface, Identification).
- `larches_bfe`'s standard cells draw 12.554 mW on the workload, 0.237 mW
  under the bar (r33). Between layouts of one netlist the figure moves by
  some 0.4 mW with the clock tree alone (12.512 to 12.945 mW over the layouts
  of r30 and its trials), so a layout change can still cross the bar without
  any change of function. `larches_bfe` has 1,306 hold buffers against
  release 3.1's 716, within the limit of 1,876 (r29, r33).
- The request FIFO's read side stays in reset without a gap because a pin
  clears its running flag, seen on `clk` within four edges, while the `clk`
  side's own reset lasts to the fifth edge after the pin rises
  (specification, Clocks, resets and test). That argument counts `clk` edges
  alone and so holds at any `fabric_clk` rate, but the testbench checks it at
  the nominal rates only, and no formal proof covers it.
- The SRAM views are typical-only, so the memories' corner timing rests on
  the measured derates, and their power and the IR drop are estimates. The
  DRC deck judges only some of the die's windows, and ASAP7 has no LVS deck
  with device extraction.
