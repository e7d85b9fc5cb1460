# Davenport-MEC

The memory-effect canceller (MEC) removes the sample-and-hold kickback and
memory effect of the eight four-way interleaved ADCs of a direct-RF receiver.
Each channel delivers four 12-bit samples per 1.0 GHz cycle (32 GS/s in all).
A tile per channel subtracts a four-tap correction from every sample and
correlates the residual with the samples before it. The top feeds the tiles,
sums their correlations in four SRAMs, steps the coefficients and commits the
new set to all tiles on one cycle. AHB-Lite on a 400 MHz fabric clock gives
software the coefficients, the step size and a snapshot of the correlations.

The block is one hierarchical hard macro in ASAP7: eight copies of the
hardened partition `mec_tile` in one row under `mec_top`. Release 2.0 is a
second implementation of release 1.1's function with the compute clock at
1.2 GHz (0.833 ns, 38.4 GS/s), for ADCs at 4.8 GS/s, with the same outline,
pins and abstract. Release 2.1 is release 2.0 with islands of spare cells
in the base layers of both levels, so that a later fix can change metal and
vias alone. Release 2.2 adds a saturation flag per channel to 2.1 as such a
fix: a metal-only ECO on 2.1's routed top with 2.1's spares. Release 2.3
builds 2.2's function again at both levels for less power on the workload.

![Routed top](runs/mec_top_layout.png)

The routed top of the clean sign-off run (runs/, *Clean sign-off run*): the
west control block with its four SRAMs, the eight tiles, the south and
north strips, and no top M7 wiring in the bands kept over the tiles.

**Status: releases 1.0, 1.1, 2.0, 2.1 and 2.2 signed off.** One `make
signoff` from a clean checkout of commit `c3e9c53` (run 9) rebuilt release
1.0 (tile and top) to GDS, made release 1.1 as an ECO on 1.0's routed top,
built releases 2.0 and 2.1 beside them and made release 2.2 as a metal-only
ECO on 2.1's routed top. It gave SIGNOFF PASS for `mec_tile`, `mec_top`,
`mec_top_eco1`, `mec_tile_1200`, `mec_top_1200`, `mec_tile_spares`,
`mec_top_spares` and `mec_top_eco2` after 149 minutes, and then stopped on
2.1's bench on 2.2's RTL, whose design description took 2.2's list of runs.
Commit `5f21f5d` takes 2.1's list, and the steps that had not run (2.1's
bench on 2.2's RTL and netlist, 2.2's own checks, flat timing, hand-off,
drop and abstract compare, the other releases' abstract compares, the spare
check's bad layouts and the TAPS sweep) then ran on the same build at
`116bdb3` and all passed in 22 minutes. `mec_top_eco2` passed the release
bars on that build (run record *Release 2.2*). The routed DEFs of run 9
equal the work build's, and its figures for 1.0 to 2.1 equal run 7's.
Run 12 (below) built 1.0 to 2.3 again from a clean checkout in one go,
every step of 2.2 included, as 2.2's review asked. Its DEFs of 1.0 to 2.2
equal run 9's, and every level of 1.0 to 2.2 passed again. *Open items*
lists what is still weak.

**Release 2.3 is not signed off.** 2.3 now mends two faults at the top
that every earlier release carries, and its top was laid out again with
them (run record *Release 2.3 bus and register fixes*). Run 14 built
2.2's abstracts and then ran `make lp-signoff` from a clean checkout of
commit `ccd6eb3`: both 2.3 levels rebuilt to GDS, their sign-off, own
checks, the proofs of the power patches, flat timing, the hand-off set and
its chip load. Both 2.3 levels ended SIGNOFF OPEN: the tile on its power
goal, 10.80 mW on the workload against 10.27 mW, a tenth under 2.2's 11.42
mW (`tb/pending`), and the top, which meets its own goal (114.1 mW against
123.0), on `levels`, since the tile's run is open. Every other sign-off
check of both 2.3 levels passed, and so did their own checks but the
abstract compare: both abstracts differ from 2.2's by the RVTN and RVTP
obstructions that the tile's RVT cells add (`tb/pending`). The tile's
layout and figures are run 12's; the top's routed DEF equals the work
build's. Run 12 (`make signoff` of `535b72c` in one go, 244 minutes) is the
last run that built every release together; the sources and scripts of 1.0 to
2.2 have not changed since.

### Release 1.1 against 1.0

- New register `HOLD` (0x018): an update does not step a channel that was
  held at any edge of its period, so a channel's coefficients stay still
  while its ADC is calibrated and the other channels go on adapting.
  `ID[7:0]` reads 1. With `HOLD` at zero, 1.1 behaves as 1.0 but for reads
  of `ID` and accesses to 0x018 (`doc/interface.rst`, `doc/specification.rst`).
- The change is in the top's register file and update unit, made as an ECO
  on 1.0's routed top (`eco/eco1.mk`, `flow/mec_top_eco1/`): 228 cells
  added (217 of the patch, 11 hold buffers), 181 swept, none moved or
  resized, 810 nets rerouted, all within targets derived before its first
  sign-off run (run record *Release 1.1 ECO*). 1.0's RTL and scripts are
  unchanged and still rebuild 1.0; the RTL, model and bench changes are
  patches in `eco/eco1/` that make applies to a copy.
- The tile, the ports, the pin map, the outline and the abstract are 1.0's
  (`make eco1-lef-compare`).

![Control block of 1.1](runs/eco1_region.png)

The control block of the routed 1.1 top: 1.0's cells grey, the cells that
the ECO added red, the SRAMs and the first tile outlined.

### Release 2.0 against 1.1

- The same RTL as 1.1 (1.0's files with 1.1's patches), built again at both
  levels as `mec_tile_1200` and `mec_top_1200` with `clk` at 0.833 ns, in a
  copy of the sources (`grade/1200.mk`). No output, register or cycle
  changes; the latency stays 8 cycles (6.66 ns).
- The same floorplans, pins, M9 straps and M7 bands, so the abstract equals
  1.1's line for line (`make grade-lef-compare`). The grid gains M5, M6 and
  M7 straps over the SRAMs and M8 at half pitch, and two groups of leaves
  get one more clock buffer (run record *Release 2.0 layout*). Registers
  stay on LVT.
- The tile closed at 0.833 ns from synthesis with SLVT on its critical
  cones (6.6% of its cells), with none of the plan's RTL fallbacks.
- Its bench is 1.1's with `grade/1200/bench.patch`, which derives the
  `hclk` phases and the late-synchronizer plan from the period and adds the
  `HOLD` writes at a period's first and last edge.

### Release 2.1 against 2.0

- The same RTL, bench, constraints, floorplans, pins, grid and abstract as
  2.0, built again as `mec_tile_spares` and `mec_top_spares`
  (`grade/spares.mk`, `flow/mec_tile_spares/`, `flow/mec_top_spares/`).
  Both abstracts equal 2.0's (`make spares-lef-compare`).
- One step after global placement and scan stitching places islands of 18
  spare cells (two scan flops, a clock gate, 13 gates, a tie pair), fixed,
  with every input tied low and every output open: 12 a tile on a 2 x 6
  grid, and at the top 20 over the control block and one under and over
  each tile (`flow/common/spares.tcl`). 2,376 spares in all.
- The spare check holds every island to the plan (`make
  check-tilesp-spares check-topsp-spares`), and the base-layer compare
  holds every layer up to M1 and every component's place to 2.1's for the
  next fix (`make base-compare`, `make base-compare-top`). The integration
  notes list every spare for the chip.

![Release 2.1 tile](runs/mec_tile_spares_layout.png)

The routed 2.1 tile with its twelve islands in red.

### Release 2.2 against 2.1

- `STATUS[15:8]` holds a sticky saturation flag per channel, set when an
  update sweep writes back a coefficient that saturated outward and cleared
  per channel by `CMD[15:8]`; `ID[7:0]` reads 2 (`doc/interface.rst`,
  `doc/specification.rst`). Otherwise 2.2 behaves as 2.1 in every cycle.
- The change is an ECO on 2.1's routed top that changes metal and vias
  only (`eco/eco2.mk`, `eco/eco2/`, `flow/mec_top_eco2/`): the changed
  cones are found by functional comparison, mapped onto the spare masters
  (part by hand, proved equal), bound to 118 of the top's 648 spares, and
  routed incrementally from M2 to M7 outside the bands. No cell is added,
  removed, moved or resized (sign-off `frozen`), every base layer equals
  2.1's (`make eco2-base-compare`), and the abstract equals 2.1's (`make
  eco2-lef-compare`). 2.1's RTL, bench patch and scripts rebuild 2.1
  unchanged; the tile is 2.1's.
- 2.1's netlist has no net that carries the stepper's saturation, so the
  limit is rebuilt from the adder's carries in 41 spare gates, and the
  flags' clock gate has a copy in each of their eight islands (run record
  *Release 2.2 metal-only ECO*).

![Control block of 2.2](runs/mec_top_eco2_control.png)

The control block of the routed 2.2 top: the islands framed in red, the
118 spares that the ECO uses filled in blue.

### Release 2.3 against 2.2

- Every output bit in every cycle is 2.2's but where 2.3 mends two faults
  at the top that releases before it carry: a write cut by the fabric reset
  is no longer carried out with undefined write data (releases 1.0 to 2.2
  carry this fault), and no access is carried out on the boundary edge that
  starts an update sweep, where a write took effect one edge into the period
  that started, so the `HOLD` bits that it cleared still held that period
  (releases 1.1 to 2.2). `ID[7:0]` stays 2. 2.2's bench runs bit-exact on
  2.3's RTL and netlists, with two runs added for the fixes (run record
  *Release 2.3 bus and register fixes*). Both levels are synthesized,
  placed and routed again (`lp/lp.mk`, `lp/*.patch`, `flow/mec_tile_lp/`,
  `flow/mec_top_lp/`).
- 2.3's top stitches no scan chain to end on a synchronizer's first stage
  and stops its flow where one would; 2.0 to 2.2 inherit a guard that could
  not match those flops.
- Each SRAM's clock is gated off in cycles with no read or write, by a gate
  at the head of the macro's early clock branch, ahead of the buffer that
  drives its clock pins. The four macros fell from 26.4 to 8.5 mW.
- The tile's cells with setup slack over the 50 ps floor for a metal fix
  move to RVT and to the smaller sizes after the clock tree
  (`flow/common/power_recovery.tcl`), one residual register serves two
  estimator slots, and the block strobe's and load copies share a clock
  gate. The tile has 33 spare islands (12 in 2.1), so that every row site
  has 20 spare gates, 4 spare flops and a spare clock gate within 20 um.
- The power split of 2.2 and 2.3, each measure's gain and the four attempts
  at the tile are in the run record *Release 2.3 power recovery*.

![Routed tile of 2.3](runs/mec_tile_lp_layout.png)

The routed 2.3 tile with its 33 spare islands in red.

## Targets and results

Figures are from the clean sign-off run of commit `1f72cfc`, which the
run of `607105e` gave again; the tile is the same in both releases.

| target | limit | tile | top 1.0 | top 1.1 | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks | PASS, 30 checks | `runs/signoff/` |
| clock `clk`, setup at SS | 1.0 GHz, slack >= 0 | +79.8 ps | +158.8 ps | +145.7 ps | sign-off `slack` |
| hold at FF | slack >= 0 | +9.4 ps | +4.1 ps | +4.6 ps | sign-off `slack` |
| flat timing, both modes | slack >= 0 | -- | setup +79.5 ps, hold +4.1 ps | setup +79.5 ps, hold +4.6 ps | `make flat-timing`, `make eco1-flat-timing` |
| hand-off set loaded as a macro | within 3 ps of flat timing | -- | 2.81 ps | 2.81 ps | `make handoff-check`, `make eco1-handoff-check` |
| latency ADC to DDC | fixed, at most 10 cycles | -- | 8 cycles on each of the 32 lanes | 8 cycles | bench `+test=latency` |
| throughput | 32 GS/s | -- | 32.0 GS/s | 32.0 GS/s | bench `+test=workload` |
| bit-exact against the model | every output bit | -- | 12 runs, 0 mismatches | 12 runs, 0 mismatches; 1.0's 12 runs on 1.1 | bench |
| coverage, lines and branches | 90% | 100%, 100% | 99.4%, 99.0% | 99.5%, 99.0% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| SLVT share | at most 35% | 2.7% | 2.7% | 2.7% | own check `check_vt_share.py` |
| flop fanout after routing | at most 20 | 18 | 7 | 11 | own check `check_fanout.py` |
| scan chains flushed | every chain | 4 | 41 (the tiles' included) | 41, chain 32 of 957 flops | own check `scan_shift.py` |
| clock slew at register pins, TT | 60 ps | 28.1 ps | 27.3 ps | 49.1 ps | sign-off `clocks` |
| port register skew | 5% of the period (50 ps) | 6.3 ps | 11.9 ps | 11.9 ps | sign-off `clocks` |
| tile outline | 1:2, 58% at start, at most 4,777 um2 | 48.87 x 97.74 um (4,776.6 um2) | -- | -- | sign-off `goals` |
| top outline | at most 55,222 um2 | -- | 489.294 x 112.86 um (55,221.7 um2) | the same | sign-off `goals` |
| channels between tiles | at most 10 um | -- | 3.40 um | the same | own check `check_top_floorplan.py` |
| M7 kept free | one third of the tracks | -- | 2,552 of 7,645 tracks | the same abstract | `make handoff` (`lef_bands.py`) |
| static IR drop, worst rail | 1.0% tile, 2.0% top | 0.13% | 1.58% | 1.58% | sign-off `ir` |
| power on the workload, TT | -- | 9.46 mW | 114.8 mW | 114.8 mW | sign-off `power` |
| routing, DRC, LVS | no fault | 0 | 0 | 0 | sign-off `routing`, `drc`, `lvs` |
| cells | about 15,500 a tile and 17,000 top (specification, Size); ceilings 31,000 and 28,000 | 15,338 synthesized, 16,456 placed | 16,957 synthesized, 24,160 placed | 17,037 synthesized, 24,207 placed | sign-off `size` |
| hold buffers at the top | under 2,000 | 482 | 1,271 | 1,282 | `make top-hold-buffers`, `make check-eco1` |
| ECO targets | goals of `signoff/mec_top_eco1.toml` | -- | -- | all met | sign-off `frozen`, `goals` |

### Release 2.0 targets

Every target of 1.0 holds at 0.833 ns, with the grade's own in addition.
Figures are from the clean sign-off run of commit `607105e`; the 1.1 column
repeats the table above at 1.0 ns.

| target | limit | 1.1 (top), tile | 2.0 tile | 2.0 top | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, then `--release` | PASS, PASS | PASS (27), release PASS (28) | PASS (29), release PASS (30) | `runs/signoff/`, `runs/release.rst` |
| clock `clk`, setup at SS | 0.833 ns, slack >= 0 | +145.7, +79.8 ps at 1.0 ns | +22.7 ps | +78.9 ps | sign-off `slack` |
| hold at FF | slack >= 0 | +4.6, +9.4 ps | +9.2 ps | +3.1 ps | sign-off `slack` |
| flat timing, both modes | slack >= 0 | setup +79.5, hold +4.6 ps | -- | setup +22.7, hold +3.1 ps | `make grade-flat-timing` |
| hand-off set loaded as a macro | within 3 ps of flat timing | 2.81 ps | -- | 2.47 ps | `make grade-handoff-check` |
| latency ADC to DDC | 8 cycles on each of the 32 lanes | 8 cycles | -- | 8 cycles (6.66 ns) | bench `+test=latency` |
| throughput | 38.4 GS/s, every run at 0.833 ns | 32.0 GS/s | 38.415 GS/s | 38.415 GS/s | bench `+test=workload` |
| bit-exact against the model | every output bit | 12 runs | 12 runs, 0 mismatches | 12 runs, 0 mismatches | bench |
| coverage, lines and branches | 90% | 99.5%, 99.0% | 100%, 100% | 99.5%, 99.0% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| SLVT share, every stage | at most 35% | 2.7% | at most 8.6% (placed), 6.6% routed | at most 3.5% (synthesized), 3.2% routed | own check `check_vt_share.py`, `make grade-vt-stages` |
| scan chains flushed | every chain | 41, chain 32 of 957 flops | 4 | 41, chains 32 to 38 of 935 flops | own check `scan_shift.py` |
| flop fanout after routing | at most 20 | 11, 18 | 17 | 7 | own check `check_fanout.py` |
| static IR drop, worst rail | 1.0% tile, 2.0% top | 1.58%, 0.13% | 0.15% | 0.87% | sign-off `ir` |
| drop of both levels added | 1.65% VDD, 1.70% VSS | 1.65%, 1.70% | -- | 1.01%, 0.96% | `make grade-drop` |
| hold buffers at the top | under 2,000 | 1,282 | -- | 1,652 | `make check-top1200` |
| clock slew at register pins, TT | 60 ps | 49.1 ps | 27.6 ps | 28.4 ps | sign-off `clocks` |
| port register skew | 5% of the period (41.7 ps) | 11.9 ps | 7.1 ps | 25.1 ps | sign-off `clocks` |
| abstract | 1.1's outline, pins, bands | -- | -- | equal to 1.1's | `make grade-lef-compare` |
| routing, DRC, LVS | no fault | 0 | 0 | 0 | sign-off `routing`, `drc`, `lvs` |
| cells | ceilings 31,000 tile, 28,000 top | 17,037, 15,338 | 15,503 synthesized, 16,712 placed | 17,088 synthesized, 24,698 placed | sign-off `size` |
| power on the workload, TT | -- | 114.8 mW | 11.4 mW | 136.9 mW | sign-off `power` |

### Release 2.1 targets

Every target of 2.0 holds for 2.1, with the spare check in addition.
Figures are from the clean sign-off run of commit `2493e8e` (run 7); the
2.0 columns are of the same run, which gave 2.0's earlier figures again.

| target | limit | 2.0 tile, top | 2.1 tile | 2.1 top | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, then `--release` | PASS, PASS | PASS (27), release PASS (28) | PASS (29), release PASS (30) | `runs/signoff/`, `runs/release.rst` |
| clock `clk`, setup at SS | 0.833 ns, slack >= 0 | +22.7, +78.9 ps | +42.6 ps | +84.2 ps | sign-off `slack` |
| hold at FF | slack >= 0 | +9.2, +3.1 ps | +8.6 ps | +4.0 ps | sign-off `slack` |
| flat timing, both modes | slack >= 0 | setup +22.7, hold +3.1 ps | -- | setup +42.5, hold +4.1 ps | `make spares-flat-timing` |
| hand-off set loaded as a macro | within 3 ps of flat timing | 2.47 ps | -- | 1.42 ps | `make spares-handoff-check` |
| throughput | 38.4 GS/s, every run at 0.833 ns | 38.415 GS/s | 38.415 GS/s | 38.415 GS/s | bench `+test=workload` |
| coverage, lines and branches | 90% | 100% and 100%, 99.5% and 99.0% | 100%, 100% | 99.5%, 99.0% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 29 of 30 each | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| SLVT share, every stage | at most 35% | at most 8.6%, 3.5% | at most 8.5% (placed) | at most 3.5% (synthesized) | `make spares-vt-stages` |
| scan chains flushed | every chain | 4, 41 | 4 | 41 | own check `scan_shift.py` |
| flop fanout after routing | at most 20 | 17, 7 | 17 | 7 | own check `check_fanout.py` |
| static IR drop, worst rail | 1.0% tile, 2.0% top | 0.15%, 0.87% | 0.16% | 0.87% | sign-off `ir` |
| drop of both levels added | 1.65% VDD, 1.70% VSS | 1.01%, 0.96% | -- | 1.01%, 1.03% | `make spares-drop` |
| hold buffers at the top | under 2,000 | 1,652 | -- | 1,191 | `make check-topsp` |
| clock slew at register pins, TT | 60 ps | 27.6, 28.4 ps | 27.9 ps | 28.5 ps | sign-off `clocks` |
| port register skew | 5% of the period (41.7 ps) | 7.1, 25.1 ps | 5.3 ps | 20.7 ps | sign-off `clocks` |
| abstract | 2.0's | -- | equal to 2.0's | equal to 2.0's | `make spares-lef-compare` |
| spare islands | the plan's mix, tied, open, fixed, in reach (20 um tile, 35 um top) | -- | 12 islands, worst 17.4 um | 36 islands, worst 28.7 um | `make check-tilesp-spares`, `check-topsp-spares` |
| routing, DRC, LVS | no fault | 0 | 0 | 0 | sign-off `routing`, `drc`, `lvs` |
| cells | ceilings 31,000 tile, 28,000 top | 16,712, 24,698 placed | 15,503 synthesized, 16,827 placed | 17,093 synthesized, 24,992 placed | sign-off `size` |
| power on the workload, TT | -- | 11.4, 136.9 mW | 11.4 mW | 136.6 mW | sign-off `power` |

### Release 2.2 targets

Every target of 2.1 holds for 2.2 at the top and flat with 2.1's tile,
with the ECO's own in addition. Figures are from clean sign-off run 9
(commit `c3e9c53`, with the steps after 2.2's sign-off run again at
`116bdb3` on the same build); coverage and mutants are of the work build,
whose routed DEF equals run 9's.

| target | limit | 2.1 top | 2.2 top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, then `--release` | PASS (29), release PASS (30) | PASS (30), release PASS (31) | `runs/signoff/mec_top_eco2.txt`, `runs/release.rst` |
| clock `clk`, setup at SS | 0.833 ns, slack >= 0 | +84.2 ps | +44.4 ps | sign-off `slack` |
| hold at FF, both modes | slack >= 0 | +4.0 ps | +1.8 ps | sign-off `slack` |
| flat timing with 2.1's tile, both modes | slack >= 0 | setup +42.5, hold +4.1 ps | setup +42.5, hold +1.7 ps | `make eco2-flat-timing` |
| hand-off set loaded as a macro | within 3 ps of flat timing | 1.42 ps | 1.42 ps | `make eco2-handoff-check` |
| bench, bit-exact | every output bit, 12 runs | 12 runs | 12 runs, 2.1's 12 runs on 2.2's RTL | sign-off `bench`, `make eco2-compat` |
| throughput | 38.4 GS/s | 38.415 GS/s | 38.415 GS/s | bench `+test=workload` |
| coverage, lines and branches | 90% | 99.5%, 99.0% | 99.5%, 99.1% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 (the same survivors) | sign-off `mutants` |
| cells added, removed, moved, resized | 0 each | -- | 0, 0, 0, 0 | sign-off `frozen`, `goals` |
| nets rerouted | at most 250 (run record) | -- | 216 | sign-off `goals` |
| base layers against 2.1 | every layer up to M1, every component | -- | equal | `make eco2-base-compare` |
| abstract | 2.1's | equal to 2.0's | equal to 2.1's | `make eco2-lef-compare` |
| spares left | 2.1's spare check | 36 islands | pass, 118 in use not judged | `make check-eco2-spares` |
| SLVT share | at most 35% | 3.5% (synthesized) | 3.22% (routed) | own check `check_vt_share.py` |
| scan chains flushed | every chain | 41 | 41, one of them 10 flops longer | own check `scan_shift.py` |
| flop fanout after routing | at most 20 | 7 | 7 | own check `check_fanout.py` |
| hold buffers at the top | under 2,000 | 1,191 | 1,191 | `make check-eco2` |
| clock slew at register pins, TT | 60 ps | 28.5 ps | 38.7 ps | sign-off `clocks` |
| port register skew | 41.7 ps | 20.7 ps | 20.2 ps | sign-off `clocks` |
| static IR drop, worst rail | 2.0% top | 0.87% | 0.86% VDD, 0.87% VSS | sign-off `ir` |
| drop of both levels added | 1.65% VDD, 1.70% VSS | 1.01%, 1.03% | 1.01%, 1.03% | `make eco2-drop` |
| routing, DRC, LVS | no fault | 0 | 0 | sign-off `routing`, `drc`, `lvs` |
| power on the workload, TT | -- | 136.6 mW | 136.7 mW | sign-off `power` |

Power, IR drop and every path through the SRAMs rest on the SRAM's
typical-only view, and are estimates.

### Release 2.3 targets

Every target of 2.2 holds for 2.3 at the top and flat with 2.3's tile, with
the power goals in addition. Figures are from clean run 14 at commit
`ccd6eb3` (`runs/signoff/mec_tile_lp.txt`, `runs/signoff/mec_top_lp.txt`);
the tile's equal run 12's.

| target | limit | 2.2 tile, top | 2.3 tile | 2.3 top | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, then `--release` | PASS (27), PASS (30) | **OPEN**: 25 checks pass (`lock` run on its own), `goals` open | **OPEN**: 27 checks pass (`lock` run on its own), `levels` open (the tile's run is open) | `runs/signoff/` |
| power on the workload, TT | tile 10.27 mW, top 123.0 mW | 11.42 mW, 136.7 mW | **10.80 mW, missed** (`tb/pending`) | 114.1 mW | sign-off `power`, `goals` |
| clock `clk`, setup at SS | 0.833 ns, slack >= 0 | +42.6 ps, +44.4 ps | +67.9 ps | +92.2 ps | sign-off `slack` |
| setup floor for a metal fix, every group | 50 ps tile, 61 ps top, or 2.2's slack where lower | -- | every group, worst +66.3 ps | every group, worst +75.1 ps (`u_acc` +91.2 ps) | `make lp-slack-groups` |
| hold at FF, both modes | slack >= 0 | +8.6 ps, +1.8 ps | +8.1 ps | +3.4 ps | sign-off `slack` |
| flat timing with 2.3's tile, both modes | slack >= 0 | setup +42.5, hold +1.7 ps | -- | setup +66.3, hold +3.3 ps | `make lp-flat-timing` |
| hand-off set loaded as a macro | within 3 ps of flat timing | 1.42 ps | -- | 2.11 ps | `make lp-handoff-check` |
| bench, bit-exact | 2.2's 12 runs | 12 runs | 12 runs | 12 runs | sign-off `bench`, `gatesim` |
| the two fixes | fail without, pass with them | -- | -- | `cut_write`, `hold_boundary`, 2 seeds each: pass; all four fail on the RTL without the fixes | `make check-toplp-bench-late` (all 16 runs) |
| no scan chain ends on a synchronizer's first stage | every chain | -- | -- | 9 chains; the guard stops on a chain made to end on one | flow, `make check-toplp-scan-end-fault` |
| throughput | 38.4 GS/s | 38.415 GS/s | 38.415 GS/s | 38.415 GS/s | bench `+test=workload` |
| coverage, lines and branches | 90% | 100% and 100%, 99.5% and 99.1% | 100%, 100% | 99.5%, 99.1% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 29 of 30 each, 20 and 18 of 20 | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 (2.2's survivors) | sign-off `mutants` |
| power patches equal to 2.2's units | sequential proof, seen to fail on a wrong enable | -- | estimator equal (1,353 s), its mutant differs | SRAM wrapper equal, its mutant differs | `make lp-proofs` |
| abstract | 2.2's | -- | **differs**: RVTN and RVTP obstructions added (`tb/pending`) | **differs**: the same, alone | `make lp-lef-compare` |
| spare islands | tile: 20 gates, 4 flops, a clock gate within 20 um of every site; top: in reach (35 um) | 12 islands (short at the edges), 36 | 33 islands, the worst site 26 gates, 4 flops, 2 clock gates | 36 islands | `make check-tilelp-spares`, `check-toplp-spares` |
| SLVT share, every stage | at most 35% | 3.22% (top) | at most 14.5%, 14.3% routed (RVT 45.6%) | at most 5.4%, 5.4% routed | `make lp-vt-stages` |
| scan chains flushed | every chain | 4, 41 | 4 | 41 | own check `scan_shift.py` |
| flop fanout after routing | at most 20 | 17, 7 | 17 | 7 | own check `check_fanout.py` |
| hold buffers at the top | under 2,000 | 1,191 | -- | 1,902 | `make check-toplp` |
| clock slew at register pins, TT | 60 ps | 27.9 ps, 38.7 ps | 26.0 ps | 26.2 ps | sign-off `clocks` |
| port register skew | 41.7 ps | 5.3 ps, 20.2 ps | 6.6 ps | 21.7 ps | sign-off `clocks` |
| static IR drop, worst rail | 1.0% tile, 2.0% top | 0.16%, 0.87% | 0.13% | 0.82% | sign-off `ir` |
| drop of both levels added | 1.65% VDD, 1.70% VSS | 1.01%, 1.03% | -- | 0.93%, 0.94% | `make lp-drop` |
| routing, DRC, LVS | no fault | 0 | 0 | 0 | sign-off `routing`, `drc`, `lvs` |
| cells | ceilings 31,000 tile, 28,000 top | 15,503, 17,088 synthesized | 14,947 synthesized, 17,129 placed | 17,158 synthesized, 25,716 placed | sign-off `size` |

## Open items

- The 392 ADC inputs still take 793 hold buffers, two to three each. Their
  hold budget of zero from the mean clock arrival has no common clock path
  to credit against the derates, and clocking the capture registers early
  moved the misses to the next stage (run record *Top hold repair*).
- Hold margins are thin: +4.6 ps at FF at 1.1's top and flat (+4.1 ps at
  1.0), +9.4 ps in the tile. The flow asks 9 ps more hold
  of the top's `clk` inputs than their budget, because flat timing counts
  port budgets from a mean arrival that includes the tiles' registers.
- 1.1's `HOLD` flops sit behind a new clock gate at the end of a clock
  leaf, with 49.1 ps of clock slew at TT (limit 60 ps) and a clock arrival
  about 49 ps after the latest register of 1.0, so 1.1's timing models
  give a latest `clk` tree path of 365.3 ps at SS (1.0: 317.6 ps). The
  same leaf launches the worst setup path, which lost 13.1 ps to +145.7 ps.
- Sign-off's mutant count leaves survivors that the bench cannot show:
  tile 3's shadow enable (proof `shadow_order`) and the tile's reset copy
  (proof `coef_reset`) in both releases; `u_regs.armed`, which the
  project's bench build with late synchronizers now catches with the seed
  that runs (`make check-top-bench-late`), though sign-off's runs have no
  such model; and in 1.0 `u_ahb.cleared`, whose guard the proof
  `fabric_guard` shows idle under the minimum fabric reset. Sign-off's
  mutant of that register only changes the wait count, which the interface
  does not bound; 1.1's `regs` run catches it (`doc/design_review.rst`,
  section Surviving mutants).
- The late-synchronizer model runs only in the project's own bench build,
  since sign-off's coverage check builds the RTL without the bench.
- The hand-off timing models cannot carry the `rst_n` bound
  (`set_max_delay -ignore_clock_latency`), so the integration notes give it
  as a number; the hand-off files still carry the writing tool's
  `generated-by` line.
- The SRAM has a typical timing view only, so its paths, power and drop
  are estimates. Sign-off times the tiles in the top by their views, which
  see each tile's clock pin about 5 ps late; flat timing covers them with
  their own netlists.
- The ECO's router moves wires that the patch does not touch (counted in
  `nets_rerouted`, not held as fixed wiring), and 1.1's released bench
  does not test `HOLD` writes at a period's first or last edge; the grade's
  bench does.
- 2.0's top has the thinnest hold of all: +3.1 ps at FF alone and flat, on
  scan hops and accumulator copies that the repair left just above its
  5 ps margin. Its 1,652 hold buffers rest on one more clock buffer on the
  leaves of the DDC output registers and of the power accumulators, which
  the tree clocked well before the mean arrival (run record *Release 2.0
  layout*); 896 of them still sit at the ADC inputs.
- In 2.0 `u_ahb.cleared` survives sign-off's mutants again, since the
  grade's `regs` run has other bus timing than 1.1's; the proof
  `fabric_guard`, run again at three or four `clk` rises per `hclk`
  period, covers its guard.
- 2.0's grid differs from the plan, which asked for added straps on M8
  only: an M8 without resistance still left the top at 1.56% and 1.64%,
  so the SRAMs' macro grid also gained M5, M6 and M7 straps. The M9 straps
  and the abstract are 1.1's.
- Sign-off counts each SRAM with its view's power on the workload plus
  the specification's 2 mW (7.5 mW at 1.0 GHz, 8.6 mW at 1.2 GHz), where
  the specification asks for 2 mW, so every drop figure is pessimistic at
  the SRAMs.
- The grade's bench still asserts fabric resets at random times, not kept
  clear of `clk` edges.
- 2.1's spares reach every row site, but the tile's row sites within 8 um
  of its core's edge (25% of them) reach only 9 to 19 spare gates and 2 or
  3 flops within 20 um, short of the plan's 20 gates and 4 flops, and 24
  sites at its east edge have no spare clock gate in reach. Three groups
  of the tile's paths have less than the 40 to 50 ps that a metal fix
  costs: the estimator's accumulator (+42.5 ps) and product (+44.0 ps),
  and one lane sum of the correction (+47.6 ps) (run record *Release 2.1
  spare cells*). Release 2.2 is the first metal fix, at the top; none has
  been made in the tile.
- A top-level sign-off run started before its tile's own run counts the
  tiles with no power, without a note; `make signoff` always runs the tile
  first.
- 2.2's hold at FF is +1.8 ps, on a scan hop in `u_acc` that the patch does
  not touch: the eight copies of the flags' clock gate load the tree's
  trunk nets and move that hop's leaves apart.
- 2.2 uses 118 spares against the plan's 40 to 70 gates, 10 flops and one
  gate, because 2.1's netlist has no net with the stepper's saturation (the
  limit is rebuilt from the adder's carries in 41 gates) and one spare gate
  could not clock all eight flags within the slew limit.
- 2.2's bench cannot show a flag set one cycle late (the bus crossing hides
  single cycles) nor a set and a clear on one edge (not reachable at the
  ports); 2.2's bench drops 2.1's second `resets` seed to stay within 12
  runs, which 2.1's bench on 2.2's RTL still runs.
- 2.2's own findings are closed in 2.3's work: the proof of the mapped
  patch runs in the equivalence checker (and must find two swapped
  clears), `make formal-eco2` proves that `SAT[c]` rises on exactly the
  second cycle after a qualifying write-back (and fails on a flag one
  cycle late), and no make include outside `tools/` names the router.
- Release 2.3's tile misses its power goal: 10.80 mW against 10.27 mW
  (`tb/pending`). Four attempts by cell choice and repair gave 10.83,
  10.80, 10.98 and 10.83 mW: cell recovery (RVT and the smaller sizes), one
  shared residual register and a gated block strobe saved about 1.0 mW, of
  which the repair buffers for the 50 ps floor, more hold and clock buffers
  and the wider placement around 33 spare islands took back 0.4 mW. Two
  datapath patches (regressor copies shared two slots to a copy, and each
  block sum's upper bits behind a clock gate) then took the tile to 10.30
  mW, but left two registers at 24 loads; with those mended by a buffer the
  tile read 10.37 mW, and the top built with it missed its hold-buffer
  limit (2,114) and the `u_acc` group's 61 ps floor (57.9 ps), because the
  tree clocked the DDC output registers earlier. Those patches were taken
  out and 2.3 keeps the tile of attempt b. The repair's buffers vary by
  about 0.28 mW between layouts of one design, more than the 0.10 mW that
  the datapath attempt left (run record *Release 2.3 power recovery*).
  With the tile open, the top's `levels` check is open too.
- 2.3's abstracts, the tile's and the block's, differ from 2.2's by the
  RVTN and RVTP obstructions over the outline that the tile's RVT cells
  add; pins, outline, metal obstructions and bands are equal. The plan's
  RVT move and its equal abstract conflict here, and the record keeps the
  RVT cells (0.21 mW at each tile); `make lp-lef-compare` fails and is
  listed in `tb/pending`.
- 2.3's top holds 1,902 hold buffers (1,191 in 2.2, 1,697 in 2.3 before
  the register fixes), 98 under the limit: its hold repair aims at 10 ps,
  because the first build met hold at FF by 0.01 ps in sign-off's
  extraction. Its hold at FF is +3.4 ps.
- The tile's smaller cells (4,868 at xp sizes) make a later metal fix on
  their nets slower than the floor's model, which takes an INVx1 driver.
- Releases 1.0 to 2.2 keep two faults that 2.3 mends, since their sources
  stay frozen: a write cut by the fabric reset can be carried out with the
  bits that the bus holds during the reset (from 1.0), and a write carried
  out on the boundary edge that starts an update sweep completes without
  waiting but takes effect one edge into the period that started, so the
  `HOLD` bits that it clears still hold that period (from 1.1). Their scan
  guard against a chain ending on a synchronizer's first stage matches only
  `u_reset_sync.first` (2.0 to 2.2); no check has looked at their chains'
  last flops.
- 2.3's two new runs stand in the bench's own list, run in full by `make
  check-toplp-bench-late` on the RTL; sign-off allows 12 bench runs and
  2.2's list holds 12, so they run on no netlist and under no mutant.
- 2.3's `hold_boundary` run places its write by the bench's crossing
  latency, taken from the RTL, and tries four edges for that reason; with
  the late-synchronizer model two of eight seeds missed the fault on the
  unfixed RTL. `cut_write` on the fixed RTL only sees cut writes not
  happen, so its branch for a write that completes intact has not run.
  `STATUS.BUSY` now reads 1 one cycle earlier at a boundary that starts a
  sweep; the bench checks `BUSY` only where its value is fixed.

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci` (about 25 minutes): the model's tests, sign-off's lock, design,
bench, mutant and coverage checks, the same lock, design and bench checks
of 1.1's patched copy, the tile through placement with its floorplan,
scan, equivalence and early constraint checks, the top's early
constraint check, and for release 2.0 the lock, design and bench checks
of both levels at 0.833 ns and the early constraint check of each level on
its synthesized netlist; for release 2.1 the lock of both levels, the
tile through placement with its floorplan and spare checks, the spare
check seen to fail on a tile without one island and with one open input,
and the early constraint check of the placed tile and of the top; for
release 2.2 the lock, design and bench checks of its patched copy and the
early constraint check on its synthesized netlist; for release 2.3 the
same checks of its copy, the tile through placement with its floorplan and
spare checks, and the early constraint checks of the placed tile and of
the top's synthesized netlist.

`make signoff` (about four hours on 15 cores, 244 minutes in run 12)
rebuilds both levels of 1.0 to GDS from an empty `build/` and runs the
whole sign-off of each (recording its figures in `runs/signoff.csv`), the
project's own checks, flat timing, the hand-off
views and their chip load; then it makes release 1.1 as an ECO on 1.0's
routed top (`make eco1-final`), runs its whole sign-off and 1.0's bench on
its RTL and netlists, its own checks (`make check-eco1`), flat timing,
hand-off views and chip load, and compares its abstract with 1.0's.
Beside that, in a log of its own, it builds both levels of release 2.0
(`make grade-signoff`), runs their whole sign-off, their own checks, the
floorplan rules, flat timing, the hand-off views and their chip load and
the drop of both levels added, and then release 2.1 the same way (`make
spares-signoff`), with the spare check at both levels, in a third log.
Then, after 2.1 in the same log, release 2.2 (`make eco2-signoff`): the
ECO on 2.1's routed top to GDS, its whole sign-off, 2.1's bench on its RTL
and netlist, its own checks with the bind step's stop, the bands, the
base-layer compare against 2.1, flat timing, the hand-off and its chip load,
the drop and the abstract against 2.1's. Release 2.3 follows in a log of
its own (`make lp-signoff`): both levels to GDS, their whole sign-off,
their own checks, the proofs of the power patches, flat timing, the
hand-off and its chip load, the drop, the slack by group against each
level's floor and both abstracts against 2.2's. At the end it compares 2.0's
abstract with 1.1's and 2.1's with 2.0's, runs the spare check on its two
bad layouts and ends with the TAPS sweep. `make handoff` and `make
flat-timing` take release 2.3. `make -j 4 formal` runs
the proofs of three mutant survivors and the fabric guard at both clock
ratios, in about 4 minutes, and
`make worst-paths`, `make top-hold-paths` and `make top-hold-buffers` give
the timing reports that the run records quote. For release 2.3, `make
lp-proofs` proves the power patches (about 20 minutes, most of it the
estimator), `make power-split SPLIT_RUN=build/signoff/NAME` splits a
level's sign-off power by group, `make lp-fix-cost` times the metal-fix
model behind the floors, `make lp-slack-groups` holds every group to its
floor and `make lp-spare-list` writes 2.3's spare list. `make help` lists the flow
targets. Build results go to `build/`, which should be a link to a scratch
folder.

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout, SBY with Yosys and Z3 (for
`make formal`), Python 3 with pytest, the `signoff` command (the sign-off
of record: only `SIGNOFF PASS` is signed off), and the synthesis, layout,
simulation and equivalence tools named in `tools/` (`tools/README.rst`
gives their versions and which step each one runs).

## Documents

- `doc/specification.rst`: formats, arithmetic, pipeline, schedule,
  memories, clocks, resets, scan.
- `doc/interface.rst`: ports, registers and the outcome of every meeting of
  requests.
- `doc/integration.rst`: integration notes for the chip: outline, pins,
  supplies, M7 bands, clocks, resets, scan, timing views and power.
- `doc/verification.rst`: the verification record: every bench run, the
  32 lanes' latency, gate-level, scan and four-state runs, coverage and
  mutants.
- `doc/tile_floorplan.rst`, `doc/top_floorplan.rst`: floorplans, grids,
  pin plans and clock trees with their sizes derived.
- `doc/design_review.rst`: the review findings and what covers each, and
  the surviving mutants.
- `runs/README.rst`: the table of layout runs, with a record of each;
  `runs/eco1.rst` is the ECO of release 1.1 and `runs/release.rst` the
  release runs.
- `eco/eco1/`: release 1.1's RTL, model, bench and test changes as
  patches on the frozen sources.
- `lp/lp.mk`, `lp/*.patch`: release 2.3's copy of the sources with its
  power patches, checks, hand-off and sign-off; `flow/mec_tile_lp/`,
  `flow/mec_top_lp/` its flows; `runs/power_2_3.rst` its record.
- `grade/1200.mk`, `grade/1200/`: release 2.0's copy of the sources, its
  bench patch, checks and hand-off; `flow/mec_tile_1200/`,
  `flow/mec_top_1200/` its flows; `runs/grade_1200.rst` its layout
  record.
- `grade/spares.mk`: release 2.1's checks and hand-off;
  `flow/mec_tile_spares/`, `flow/mec_top_spares/` its flows;
  `runs/spares_2_1.rst` its layout record; `doc/spare_cells.rst` the spare
  list (generated by `tests/spare_list.py`, `make eco2-spare-list` with
  the spares that 2.2 uses).
- `eco/eco2.mk`, `eco/eco2/`, `flow/mec_top_eco2/`: release 2.2's ECO
  (patches, cones, hand-mapped part, bind, rewire, timing);
  `runs/eco2_2_2.rst` its record.
