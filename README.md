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

The routed top from the run *Top routing and sign-off* (runs/): the west
control block with its four SRAMs, the eight tiles, the south and north
strips, and no top M7 wiring in the bands kept over the tiles.

**Status: not signed off.** Both levels are routed to GDS. The tile and the
top pass sign-off's logic, timing, layout and deck groups, the top's bench,
mutant and coverage checks pass, and the tile's gate-level runs pass. No
whole sign-off run has yet given SIGNOFF PASS at both levels; see *Open
items*.

## Targets and results

| target | limit | tile | top | run |
|---|---|---|---|---|
| clock `clk`, setup at SS | 1.0 GHz, slack >= 0 | +79.8 ps | +183.8 ps | *Tile routing and sign-off*; *Top routing and sign-off* |
| hold at FF | slack >= 0 | +9.4 ps | +5.0 ps | same |
| latency ADC to DDC | fixed, at most 10 cycles | -- | 8 cycles on every channel and phase | bench `+test=latency` |
| throughput | 32 GS/s | -- | 32.0 GS/s (`FIGURE gsps`) | bench `+test=workload` |
| bit-exact against the model | every output bit | -- | 7 cases pass | bench |
| coverage, lines and branches | 90% | 99%+ | 99.4%, 99.0% | sign-off `coverage` |
| SLVT share | at most 35% | 2.7% | 1.9% | own check `check_vt_share.py` |
| flop fanout after routing | at most 20 | 18 | 11 | own check `check_fanout.py` |
| clock slew at register pins, TT | 60 ps | 28 ps | 23.5 ps | sign-off `clocks` |
| tile outline | 1:2, 58% at start | 48.87 x 97.74 um, 58.0% | -- | *Tile placement, TAPS = 4* |
| channels between tiles | at most 10 um | -- | 3.40 um | *First top placements* |
| M7 kept free | one third of the tracks | -- | 33.4% | *First top placements* |
| static IR drop | 1.0% tile, 2.0% top | 0.70% VDD, 0.58% VSS (flow) | 1.52% VDD, 1.58% VSS | *Tile routing and sign-off*; *Top routing and sign-off* |
| routing and DRC | no marker | 0 | 0 | sign-off `routing`, `drc` |
| cells | 24,000 a tile, 14,000 top | 15,346 at TAPS = 4 | 16,974 synthesized, 31,878 placed | *Tile trial synthesis*; specification, Size |

Tile figures come from the routed tile built from the RTL at commit
`8704194`, top figures from the routed top of commit `9eff8e3` (RTL unchanged since
`7e34a88`). Figures that rest on the SRAM's
typical-only view are estimates.

## Open items

- No whole sign-off run at both levels yet, so the top's `levels` check is
  open (`signoff/pending`). Flat timing across the hierarchy has not been
  run.
- The top's hold repair added 9,184 buffers, far over the 1,200 planned at
  the SRAM inputs, and the top's cell area went from 3,896 to 4,904 um2.
  The tree is deep at FF (tiles' insertion ahead of the strips), and the
  buffers sit on scan hops and short flop-to-flop paths.
- Four mutants survive (within the bars) and are being given better tests.
- The flow's finish step drops the M7 band blockages from the final DEF, so
  the bands are checked on the routed database before that step. The
  block's LEF for the chip is not written yet.
- The tile is 36% under the planned 24,000 cells at TAPS = 4, the setting
  nearest to it, and the top's synthesized logic 21% over its 14,000 (the
  specification, section Size).

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the model's tests, sign-off's lock, design, bench and mutant
checks, the tile through placement with its floorplan, scan, equivalence and
early constraint checks, and the top's early constraint check.

`make help` lists the flow targets (`tile-synth`, `tile-place`,
`tile-route`, `tile-final`, `tile-views`, `top-place`, `check-tile` and so
on). Build results go to `build/`, which should be a link to a scratch
folder.

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout, Python 3 with pytest, the `signoff`
command (the sign-off of record: only `SIGNOFF PASS` is signed off), and the
synthesis, layout, simulation and equivalence tools named in `tools/`
(`tools/README.rst` gives their versions and which step each one runs).

## Documents

- `doc/specification.rst`: formats, arithmetic, pipeline, schedule,
  memories, clocks, resets, scan.
- `doc/interface.rst`: ports, registers and the outcome of every meeting of
  requests.
- `doc/tile_floorplan.rst`, `doc/top_floorplan.rst`: floorplans, grids and
  pin plans with their sizes derived.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/README.rst`: the table of layout runs, with a record of each.
