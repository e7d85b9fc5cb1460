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
hardened partition `mec_tile` in one row under `mec_top`.

![Routed top](runs/mec_top_layout.png)

The routed top of the clean sign-off run (runs/, *Clean sign-off run*): the
west control block with its four SRAMs, the eight tiles, the south and
north strips, and no top M7 wiring in the bands kept over the tiles.

**Status: release 1.1, signed off.** One `make signoff` from a clean
checkout of commit `1f72cfc` rebuilt release 1.0 (tile and top) to GDS,
made release 1.1 as an ECO on 1.0's routed top, and gave SIGNOFF PASS for
the tile, 1.0's top and 1.1's top, with the project's own checks, flat
timing and the hand-off sets' chip load at both releases. 1.1 passed the
release bars (`signoff run signoff/mec_top_eco1.toml --release`) on that
run's build, and 1.0's two configurations pass `--only lock`. Commits
after `1f72cfc` change documents and one comment only. *Open items* lists
what is still weak.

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

## Targets and results

Figures are from the clean sign-off run of commit `1f72cfc`; the tile is
the same in both releases.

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

Power, IR drop and every path through the SRAMs rest on the SRAM's
typical-only view, and are estimates.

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
  `nets_rerouted`, not held as fixed wiring), and `HOLD` writes at a
  period's first or last edge are not tested.

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci` (about 15 minutes): the model's tests, sign-off's lock, design,
bench, mutant and coverage checks, the same lock, design and bench checks
of 1.1's patched copy, the tile through placement with its floorplan,
scan, equivalence and early constraint checks, and the top's early
constraint check.

`make signoff` rebuilds both levels of 1.0 to GDS from an empty `build/`
and runs the whole sign-off of each (recording its figures in
`runs/signoff.csv`), the project's own checks, flat timing, the hand-off
views and their chip load; then it makes release 1.1 as an ECO on 1.0's
routed top (`make eco1-final`), runs its whole sign-off and 1.0's bench on
its RTL and netlists, its own checks (`make check-eco1`), flat timing,
hand-off views and chip load, compares its abstract with 1.0's, and ends
with the TAPS sweep; it took 110 minutes on 15 cores. `make formal`
runs the proofs of three mutant survivors (about 9 minutes), and
`make worst-paths`, `make top-hold-paths` and `make top-hold-buffers` give
the timing reports that the run records quote. `make help` lists the flow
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
