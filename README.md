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

**Status: signed off at both levels; release 1.0.** One
`make signoff` from a clean checkout of commit `2c7e806` rebuilt both levels
to GDS and gave SIGNOFF PASS for the tile (27 checks) and the top (29
checks, levels included). The project's own checks, flat timing across the
hierarchy in both modes at SS and FF, and the hand-off set's chip load
against flat timing pass in the same run. The RTL is frozen at commit
`de741d4`; since then only a simulation model behind a define that the
project's own bench build alone sets was added to the synchronizer wrapper. *Open items* lists what is still
weak.

## Targets and results

All figures are from the clean sign-off run at commit `2c7e806`.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks | `runs/signoff/` |
| clock `clk`, setup at SS | 1.0 GHz, slack >= 0 | +79.8 ps | +158.8 ps | sign-off `slack` |
| hold at FF | slack >= 0 | +9.4 ps | +4.1 ps | sign-off `slack` |
| flat timing, both modes | slack >= 0 | setup +79.5 ps at SS, hold +4.1 ps at FF | | `make flat-timing` |
| hand-off set loaded as a macro | within 3 ps of flat timing at every port | -- | 2.81 ps at most | `make handoff-check` |
| latency ADC to DDC | fixed, at most 10 cycles | -- | 8 cycles on each of the 32 lanes | bench `+test=latency` |
| throughput | 32 GS/s | -- | 32.0 GS/s (`FIGURE gsps`) | bench `+test=workload` |
| bit-exact against the model | every output bit | -- | 12 runs, 0 mismatches | bench |
| coverage, lines and branches | 90% | 100%, 100% | 99.4%, 99.0% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| SLVT share | at most 35% | 2.7% | 2.7% | own check `check_vt_share.py` |
| flop fanout after routing | at most 20 | 18 | 7 | own check `check_fanout.py` |
| scan chains flushed | every chain | 4 | 41 (the tiles' included) | own check `scan_shift.py` |
| clock slew at register pins, TT | 60 ps | 28.1 ps | 27.3 ps | sign-off `clocks` |
| port register skew | 5% of the period (50 ps) | 6.3 ps | 11.9 ps | sign-off `clocks` |
| tile outline | 1:2, 58% at start, at most 4,777 um2 | 48.87 x 97.74 um (4,776.6 um2) | -- | sign-off `goals` |
| top outline | at most 55,222 um2 | -- | 489.294 x 112.86 um (55,221.7 um2) | sign-off `goals` |
| channels between tiles | at most 10 um | -- | 3.40 um | own check `check_top_floorplan.py` |
| M7 kept free | one third of the tracks | -- | 2,552 of 7,645 tracks | `make handoff` (`lef_bands.py`) |
| static IR drop, worst rail | 1.0% tile, 2.0% top | 0.13% | 1.58% | sign-off `ir` |
| power on the workload, TT | -- | 9.46 mW | 114.8 mW (tiles included) | sign-off `power` |
| routing, DRC, LVS | no fault | 0 | 0 | sign-off `routing`, `drc`, `lvs` |
| cells | about 15,500 a tile and 17,000 top (specification, Size); ceilings 31,000 and 28,000 | 15,338 synthesized, 16,456 placed | 16,957 synthesized, 24,160 placed | sign-off `size` |
| hold buffers at the top | under 2,000 | 482 | 1,271 | `make top-hold-buffers` |

Power, IR drop and every path through the SRAMs rest on the SRAM's
typical-only view, and are estimates.

## Open items

- The 392 ADC inputs still take 793 hold buffers, two to three each. Their
  hold budget of zero from the mean clock arrival has no common clock path
  to credit against the derates, and clocking the capture registers early
  moved the misses to the next stage (run record *Top hold repair*).
- Flat hold is +4.1 ps at FF, the top's own sign-off hold +4.1 ps and the
  tile's +9.4 ps. The flow asks 9 ps more hold of the top's `clk` inputs
  than their budget, because flat timing counts port budgets from a mean
  arrival that includes the tiles' registers.
- Four mutants still survive in sign-off's count. Tile 3's shadow enable
  and the tile's reset copy have committed proofs (`make formal`, outside
  CI); `u_regs.armed` is caught by the bench run with late synchronizers
  in 2 of 40 seeds, not in the seed that runs; `u_ahb.cleared` is caught
  by nothing, and acts only after a fabric reset shorter than its minimum
  (`doc/design_review.rst`, section Surviving mutants).
- The late-synchronizer model runs only in the project's own bench build
  (`make check-top-bench-late`), since sign-off's coverage check builds the
  RTL without the bench.
- The hand-off timing models cannot carry the `rst_n` bound
  (`set_max_delay -ignore_clock_latency`), so the integration notes give it
  as a number; the hand-off files still carry the writing tool's
  `generated-by` line.
- The SRAM has a typical timing view only, so its paths, power and drop
  are estimates. Sign-off times the tiles in the top by their views, which
  see each tile's clock pin about 5 ps late; flat timing covers them with
  their own netlists.
- The tile is about 36% under the first estimate of 24,000 cells; the
  specification (section Size) now plans the measured sizes.

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci` (about 13 minutes): the model's tests, sign-off's lock, design,
bench, mutant and coverage checks, the tile through placement with its
floorplan, scan, equivalence and early constraint checks, and the top's
early constraint check.

`make signoff` rebuilds both levels to GDS from an empty `build/` and runs
the whole sign-off of each (recording its figures in `runs/signoff.csv`),
the project's own checks, flat timing, the hand-off views and their chip
load, and the TAPS sweep; it took 56 minutes on 15 cores. `make formal`
runs the proofs of two mutant survivors (about 6 minutes), and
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
- `runs/README.rst`: the table of layout runs, with a record of each.
