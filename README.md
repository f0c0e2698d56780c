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

Release 3.0 lays `larches_bfe` out again on every layer from the current RTL,
`SATURATION` included, in release 1.4's outline and with its pins and macro
places. Its `ID` register reads revision 2 from eight tie cells, each with a
twin of the other value beside it, so that a later release can raise the
revision in metal alone; a trial of that bump to revision 3 is made and
signed off on every build. The function at the pins is release 1.4's apart
from `ID` (specification, Release 3.0). The hatched boxes in the picture are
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

Release 3.0, measured in its release run (r25): `make signoff` in a clean
clone with an empty build, then `signoff run --release`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 904.224 ps, SRAMs with corner derates | +28.0 ps, TNS 0 | r25 |
| Hold at SS / FF | 8 ps uncertainty | +23.9 / +9.0 ps (release 1.4: +21.5 / +2.7 ps) | r25 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +7.27 ns | r25 |
| Lanes and slots | 6 to 8 lanes | 8 lanes, 8 slots in every 9 cycles | r25 |
| Throughput | 9 cycles a period | `bench_period_cycles` 9 | r25 |
| Latency | at most 16 cycles, constant | 16 in every run, spread 0 | r25 |
| Function at the pins | release 1.4's, apart from `ID` | eight-lane RTL at revision 1 proved equivalent to release 1.4's RTL; the planted revision-2 run names bits 8 and 9 | r25 |
| Revision | `ID` bits 15:8 read 2, each bit from its own tie cell with a twin beside it | 0x4C420208; 16 tie cells kept, twins 0.86 um or less from their cells | r25 |
| Cells | about 48,000 (ceiling 96,000) | 38,526 synthesized, 42,159 placed with 948 spares | r25 |
| Outline, pins, macros | release 1.4's | die 196.128 x 123.120 um and the 10 macros as in release 1.4, 211 pins as in release 1.3 and 1.4 | r25 |
| Spare cells | 1 to 3% of the placed cells | 948 in 95 clusters, 2.25% | r25 |
| Spare reach | 25 um to each logic kind, 40 um to a flop | 20.6 um (INVx4), 19.1 um; after the per-lane trial of R22, 20.5 um and 31.3 um from the lane array | r25 |
| Full scan | every functional flop on a chain | 7,931 flops on 16 chains, each shifted in the simulation | r25 |
| Hold buffers | at most 1,876 (half of release 1.1) | 775 | r25 |
| SLVT share | at most 25% of cells | 1.9% | r25 |
| Clock insertion and skew | 350 ps, 80 ps | 263.8 ps, 31.1 ps | r25 |
| Broadcast fanout | at most 16 loads | 15 | r25 |
| Lane stage slack spread | at most 150 ps | 50.3 ps | r25 |
| Static IR drop | 3% per rail | 1.24% | r25 |
| Die area | at most 24,150 um2 | 24,147 um2, 55.6% after routing | r25 |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | r25 |
| Power on the workload | standard cells at most release 1.4's 12.791 mW | 44.12 mW, 12.488 mW of it in standard cells: `SATURATION` 0.011 mW, the 948 unused spares 0.001 mW | r25 |
| Line and branch coverage | at least 90% each | 99.4%, 99.1% | r25 |
| Mutants caught | at least 85%, and 70% in control | 29 of 30, and 18 of 20 in control | r25 |
| Memory derates | at least the measured ratios, with 10% | table covers the layout (SS late 1.80, setup 2.65, hold 1.90) | r25 |
| Hand-off views | agree with each other and the layout within 3 ps; pins and size release 1.3's | missed: `ctl_out_valid`'s early arc 13.6 ps below the layout at SS (pending); every other arc within 1 ps, pins and size as in release 1.3 | r25 |
| Rebuild from an empty build | none | `make signoff` of both levels 158.5 minutes, sharing 15 cores with the `--release` runs and CI | r25 |

### larches_bfe6

Release 3.0, measured in its release run (r25).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock at SS, setup | 904.224 ps, SRAMs with the derivative's corner derates | +30.8 ps, TNS 0 | r25 |
| Hold at SS / FF | 8 ps uncertainty | +24.5 / +7.2 ps | r25 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +7.12 ns | r25 |
| Lanes and slots | 6 streams in, 6 beams out | 6 slots in every 9 cycles; tx at phases 7, 8, 0 to 3 | r25 |
| Throughput | 9 cycles a period | `bench_period_cycles` 9 | r25 |
| Latency | at most 16 cycles, constant | 16 in every run, spread 0 | r25 |
| Revision | `ID` bits 15:8 read 2 | 0x4C420206; the revision 3 trial signed off | r25 |
| Cells | about 31,500 logic cells (ceiling 64,000) | 32,714 synthesized, 36,821 placed with 806 spares | r25 |
| Outline | frozen at the first full pass | 177.984 x 110.160 um, 19,606.7 um2, the die-area goal | r25 |
| Spare cells | 1 to 3% of the placed cells | 806 in 82 clusters, 2.19% | r25 |
| Spare reach | 25 um to each logic kind, 40 um to a flop | 21.7 um (OAI21x1), 21.4 um; after the per-lane trial of R22, 18.9 um and 31.3 um from the lane array | r25 |
| Full scan | every functional flop on a chain | 16 chains, each shifted in the simulation | r25 |
| Hold buffers | at most 1,876 | 1,462 | r25 |
| SLVT share | at most 25% of cells | 1.7% | r25 |
| Clock insertion and skew | 350 ps, 80 ps | 272.3 ps, 45.6 ps (release 2.0: 257.8 ps, 66.5 ps; cause and fix in r21) | r25 |
| Broadcast fanout | at most 16 loads | 15 | r25 |
| Lane stage slack spread | at most 150 ps | 90.0 ps | r25 |
| Static IR drop | 3% per rail | 1.35% | r25 |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | r25 |
| Power on the workload | reported | 62.87 mW at TT, 8.820 mW of it in standard cells (`SATURATION` 0.008 mW); the split codebook doubles the SRAMs' share (finding R18) | r25 |
| Line and branch coverage | at least 90% each | 99.4%, 99.1% | r25 |
| Mutants caught | at least 85%, and 70% in control | 29 of 30, and 19 of 20 in control | r25 |
| Memory derates | at least the measured ratios, with 10% | table covers the layout (SS late 1.80, setup 2.65, hold 1.90) | r25 |
| Hand-off views | agree with each other and the layout within 3 ps, named larches_bfe6 | missed: `ctl_out_valid`'s early arc 15.0 ps below the layout at SS (pending); every other arc within 1 ps | r25 |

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

## What stays open

- The hand-off models' early clock-to-output arc of `ctl_out_valid` lies
  13.6 ps below the layout's at SS on `larches_bfe` (15.0 ps on
  `larches_bfe6`), against the view check's 3 ps, so `make check-views`
  fails at both levels. Every other arc and port agrees within 1 ps. The
  model is the earlier, so a top's hold check at that port is pessimistic.
  The cause is not found (r23), and the row stands in `signoff/pending`.
- `larches_bfe6` draws more power on the workload than `larches_bfe`,
  because the typical views give each half of a split codebook bank the
  energy per access of a whole fakeram_256x128 (finding R18 of
  [doc/design_review.rst](doc/design_review.rst)). The views are estimates,
  and the memories are the plan's.
- Two mutants of `larches_bfe6`'s draw survive with their reasons and no
  proof: the scheduler configuration register's lost reset, which a command
  rewrites before a forwarded period reads it, and the mul_b stage's clock
  gate held open (specification, Verification). The other three of release
  2.0's five are caught by new tests. On `larches_bfe` the lost reset of
  `ssb_open` survives beside the two scheduler mutants. No pin can show it,
  and the mutation check's proofs of it stop at their CPU-time limits
  without an answer, on release 1.4's commit as well (specification,
  Verification).
- The SRAM views are typical-only, so the memories' corner timing rests on
  the measured derates, and their power and the IR drop are estimates. The
  DRC deck judges only some of the die's windows, and ASAP7 has no LVS deck
  with device extraction.
