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

**Status: signed off at both levels.** The whole sign-off run gave
SIGNOFF PASS for the tile and then for the top, the project's own checks
pass at both levels, and flat timing across the hierarchy passes in both
modes at SS and FF. The RTL is frozen at commit `de741d4`. *Open items*
lists what is still weak.

## Targets and results

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 26 checks | PASS, 29 checks | `runs/signoff/` |
| clock `clk`, setup at SS | 1.0 GHz, slack >= 0 | +79.8 ps | +138.1 ps | sign-off `slack` |
| hold at FF | slack >= 0 | +9.4 ps | +5.5 ps | sign-off `slack` |
| flat timing, both modes | slack >= 0 | setup +79.5 ps at SS, hold +3.5 ps at FF | | `make flat-timing` |
| latency ADC to DDC | fixed, at most 10 cycles | -- | 8 cycles on every channel and phase | bench `+test=latency` |
| throughput | 32 GS/s | -- | 32.0 GS/s (`FIGURE gsps`) | bench `+test=workload` |
| bit-exact against the model | every output bit | -- | 7 cases pass | bench |
| coverage, lines and branches | 90% | 100%, 100% | 99.4%, 99.0% | sign-off `coverage` |
| mutants caught, all and control | 85%, 70% | pass | 29 of 30, 18 of 20 | sign-off `mutants` |
| SLVT share | at most 35% | 2.7% | 2.2% | own check `check_vt_share.py` |
| flop fanout after routing | at most 20 | 18 | 7 | own check `check_fanout.py` |
| clock slew at register pins, TT | 60 ps | 28.1 ps | 27.1 ps | sign-off `clocks` |
| port register skew | 30 ps | 6.3 ps | 10.9 ps | sign-off `clocks` |
| tile outline | 1:2, 58% at start | 48.87 x 97.74 um, 58.0% | -- | *Tile placement, TAPS = 4* |
| channels between tiles | at most 10 um | -- | 3.40 um | own check `check_top_floorplan.py` |
| M7 kept free | one third of the tracks | -- | 2,552 of 7,645 tracks | own check `check_top_floorplan.py` |
| static IR drop | 1.0% tile, 2.0% top | 0.13% | 1.58% | sign-off `ir` |
| power on the workload, TT | -- | 9.5 mW | 116 mW (tiles included) | sign-off `power` |
| routing, DRC, LVS | no fault | 0 | 0 | sign-off `routing`, `drc`, `lvs` |
| cells | 24,000 a tile, 14,000 top | 15,338 at TAPS = 4 | 16,957 synthesized, 32,324 placed | sign-off `size`; specification, Size |

The tile's figures come from its routed layout of commit `8704194` (tile RTL
unchanged since), the top's from its layout rebuilt at commit `15a9dfe`,
both judged with the RTL of commit `de741d4`. Power, IR drop and every path
through the SRAMs rest on the SRAM's typical-only view, and are estimates.

## Open items

- The top's hold repair added about 9,500 buffers (4,400 after the clock
  tree and 5,080 after global routing), far over the 1,200 planned at the
  SRAM inputs. They sit on scan hops and short register-to-register paths,
  and most of the growth from 3,900 to 4,930 um2 of cells is theirs. A
  count on the routed top shows 3,121 of them ending on scan inputs and
  1,359 on flop data inputs, with 4,372 more buffers in chains behind them,
  so most scan hops need two or three. The cause (the divergence of
  neighbouring chain flops in the tree, or the hold margin) is not settled.
- Flat hold at FF is only +3.5 ps (a scan input into tile 0), and the tile's
  own hold margin is +9.4 ps.
- Four mutants survive within the bars. Each is argued unreachable from the
  ports in `doc/design_review.rst`; no test reaches them.
- The flow's finish step drops the M7 band blockages from the final DEF, so
  the bands are checked on the router's DEF, and the hand-off LEF has them
  cut out afterwards (`make handoff`).
- The tile is 36% under the planned 24,000 cells at TAPS = 4, the setting
  nearest to it, and the top's synthesized logic 21% over its 14,000 (the
  specification, section Size).
- The SRAM has a typical timing view only, so its paths, power and drop
  are estimates.

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the model's tests, sign-off's lock, design, bench and mutant
checks, the tile through placement with its floorplan, scan, equivalence and
early constraint checks, and the top's early constraint check.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off,
the project's own checks, flat timing, the hand-off views and the TAPS
sweep. `make help` lists the flow targets (`tile-synth`, `tile-place`,
`tile-route`, `tile-final`, `tile-views`, `top-final`, `check-tile`,
`flat-timing`, `handoff` and so on). Build results go to `build/`, which should be a link to a scratch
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
