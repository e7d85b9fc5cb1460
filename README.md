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

![Placed top](runs/mec_top_placed.png)

The placed top from the run *First top placements* (runs/): the west
control block with its four SRAMs, the eight tiles, the south and north
strips, and the M7 bands kept free over the tiles.

**Status: not signed off.** The tile is routed to GDS and passes sign-off's
logic, timing, layout and deck groups; its power and IR checks and its
function checks beyond the bench have not run in one whole run. The top is
placed. See *Open items* below.

## Targets and results

| target | limit | tile | top | run |
|---|---|---|---|---|
| clock `clk` | 1.0 GHz | met, +80 ps setup at SS routed | met at placement, +113 ps at SS (ideal clocks) | *Tile routing and sign-off*; *First top placements* |
| hold at FF | >= 0 | +9.4 ps routed | not run | *Tile routing and sign-off* |
| latency ADC to DDC | fixed, at most 10 cycles | -- | 8 cycles on every channel and phase | bench `+test=latency` |
| throughput | 32 GS/s | -- | 32.0 GS/s (`FIGURE gsps`) | bench `+test=workload` |
| bit-exact against the model | every output bit | -- | 7 cases pass | bench |
| SLVT share | at most 35% | 2.7% | 0.3% (placed) | own check `check_vt_share.py` |
| flop fanout after routing | at most 20 | 18 | not routed | own check `check_fanout.py` |
| tile outline | 1:2, 58% at start | 48.87 x 97.74 um, 58.0% | -- | *Tile placement, TAPS = 4* |
| channels between tiles | at most 10 um | -- | 3.40 um | *First top placements* |
| M7 kept free | one third of the tracks | -- | 33.4% | *First top placements* |
| static IR drop | 1.0% tile, 2.0% top | 0.70% VDD, 0.58% VSS (flow estimate) | not run | *Tile routing and sign-off* |
| cells | 24,000 a tile, 14,000 top | 15,346 at TAPS = 4 | 16,974 | synthesis, *Tile trial synthesis* |

Tile figures come from the routed tile built from the RTL at commit
`8704194`; top figures from the placement at commit `7e34a88`. Figures that
rest on the SRAM's typical-only view are estimates.

## Open items

- The top is placed but has no clock tree, routing or GDS yet, so its
  timing with a built tree, hold, IR drop, DRC and LVS are open.
- The tile's sign-off `power` and `ir` checks wait for a whole run with the
  bench on the final netlist (`signoff/pending`).
- Coverage, gate-level simulation and flat timing across the hierarchy have
  not been run. Four mutants survive (bars met), see `doc/design_review.rst`
  and the run records.
- The tile is 36% under the planned 24,000 cells at TAPS = 4, the setting
  nearest to it, and the top 21% over its 14,000 (the specification,
  section Size).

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
