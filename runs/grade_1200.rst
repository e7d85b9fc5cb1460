Release 2.0 layout
==================

Release 2.0 builds release 1.1's RTL again at a ``clk`` period of 0.833 ns,
with 1.0's floorplans, pin plans, M7 bands and scripts, as the levels
``mec_tile_1200`` and ``mec_top_1200`` (``flow/mec_tile_1200/``,
``flow/mec_top_1200/``, ``grade/1200.mk``). The figures below are from the
work build. Setup is at SS and hold at FF, from sign-off's extraction
unless a figure is marked as the flow's.

The routed top of the grade (``make grade-picture``,
``runs/mec_top_1200_layout.png``) shows 1.0's floorplan; the added straps
are supply nets, which the picture leaves out.

Tile
----

The plan expected the tile to miss by about 87 ps at 0.833 ns in the
estimator's product and block accumulator and by 75 to 85 ps in correction
stage 5, from 1.0's sign-off slack scaled to the new period. Synthesis at
0.833 ns with LVT and SLVT cells met its own estimate with 1 ps to spare
(15,554 cells, 5.3% SLVT), and the first routed tile passed sign-off's
``slack`` with +23.0 ps of setup and +8.7 ps of hold. 1.0's netlist was
mapped for 1.0 ns with LVT alone, so the scaled gap was not the gap of a
netlist built for the new clock. No RTL change was needed, and none of the
plan's fallbacks (retiming the upper carry-propagate bits, moving the
regressor's recoding, a faster accumulator adder) was made.

Synthesis also took SLVT flops (18 in the tile, 458 in the top). Their
faster clock-to-output takes hold margin, and at the top the DDC output
registers among them needed hold buffers at every output, so the grade
bars SLVT flops at both levels (``DFF*_ASAP7_75t_SL`` in the levels' and
the flows' don't-use lists). The tile then gave:

============================ ============== ==============
figure                       SLVT flops     LVT flops
============================ ============== ==============
cells after synthesis        15,554         15,503
setup at SS                  +23.0 ps       +22.7 ps
hold at FF                   +8.7 ps        +9.2 ps
SLVT share of placed cells   7.0%           6.6%
============================ ============== ==============

Top: supply drop
----------------

With 1.1's grid, a partial sign-off run of the first routed top (``ir``,
``slack``, ``clocks`` and ``electrical``) read 1.74% on VDD and 1.81% on
VSS, both at an SRAM (1.1: 1.52% and 1.58%). With the tile's 0.13%
and 0.12% that would pass each level's limit but not the block's share of
1.65% and 1.70%. Each SRAM counts in the analysis with its view's power on
the workload plus the specification's 2 mW (sign-off adds the limit to the
view's figure), 8.6 mW at 1.2 GHz against 7.5 mW at 1.0 GHz, so the drop
at the macros rose with the clock.

To find where the drop builds up, sign-off's own solver script was run
again on the routed top with one pair of layers at 1% of its resistance:

============================ ============ ============
layers at 1% resistance      VDD          VSS
============================ ============ ============
none (1.1's grid)            1.74%        1.81%
M8 and V8                    1.56%        1.64%
M7 and V7                    1.49%        1.56%
M6 and V6                    1.16%        1.20%
M5 and V5                    1.16%        1.26%
M4 and V4                    0.83%        0.95%
============================ ============ ============

Even an M8 without resistance leaves the top at 1.56% and 1.64%, over the
1.49% and 1.56% that the block's share leaves it once the tile's part is
taken off, so more M8 alone cannot meet the share. The drop is in the
SRAMs' own thin M4 supply lines and the M5 and M6 straps over them. The
grade's grid (``flow/mec_top_1200/pdn.tcl``) keeps 1.1's M9 straps, which
are the supply pins, and adds:

- M8 at half of 1.1's pitch (5.4 um), as the plan asked;
- in the SRAMs' macro grid, M5 straps at a quarter of the core's pitch
  (1.08 um), M6 straps at half of it (2.16 um) and two M7 pairs over each
  macro.

The first version had no M7 of its own over the macros. The core's M7
pitch then left no VDD strap over the two unmirrored SRAMs, whose new M6
straps did not reach VDD at all: 12.5% on VDD at those macros, while VSS
fell to 0.74%. With the macros' own M7 pairs, a partial run of the same
checks on the final layout read 0.62% on VDD (4.37 mV at
``u_bank_b_snapshot``) and 0.85% on VSS.

Both partial runs counted the eight tiles with no power. A top's run takes
each tile's power from the tile's own sign-off run, which had not yet
given its figure, so the analysis carried 45.6 mW instead of 136.9 mW. The
full sign-off of the work build, and the clean run of commit ``607105e`` on
the same DEF, count each tile with 11.42 mW. They read the same 4.37 mV at
``u_bank_b_snapshot``, but the worst point moves to the tiles' supply pins:

=================== ============================ ============================
net                 partial run, no tile power   full run, tiles at 11.42 mW
=================== ============================ ============================
VDD                 0.62% (4.37 mV), SRAM        0.87% (6.05 mV), ``u_tile5``
VSS                 0.85% (5.92 mV), SRAM clock  0.85% (5.98 mV), ``u_tile0``
                    buffer
=================== ============================ ============================

The released figures are those of the full run. In the final layout the
tiles' current leaves the drop at the SRAMs as it was, so the figures above
for 1.1's grid and the layer study are read as the drop at the macros.

The abstract blocks M1 to M6, M8 and M9 over the whole die, and M7 outside
the eight bands over the tiles, which it leaves open (checked by
``tests/lef_bands.py`` in ``make grade-handoff``). The new straps lie under
these obstructions, so the abstract is unchanged and equals 1.1's line for
line (``make grade-lef-compare``).

Top: hold buffers
-----------------

The first routed top took 2,304 hold buffers, 779 of them at the DDC
outputs, against 55 there in 1.0. Sign-off's port budgets count from the
mean clock arrival of the top's registers. At FF the tree clocked the DDC
output registers 15 ps and the ADC capture registers 9 ps before that mean,
where 1.0 had them within 3 ps, and SLVT output flops made it worse.

================================================ ======== ====== ======== ======= =====
run                                              ADC in   DDC    other D  scan in total
================================================ ======== ====== ======== ======= =====
first top, SLVT flops allowed                    813      779    382      326     2,304
LVT flops, grade grid                            796      650    979      255     2,707
one more buffer on DDC output leaves             839      92     928      266     2,142
the same, and on power accumulator leaves        896      376    89       274     1,652
================================================ ======== ====== ======== ======= =====

A bound on the tree's skew (``-max_skew`` of 50 and 70 ps) changed
nothing: the builder reported that the tree was already balanced with no
skew on purpose. The remaining misses sit at the ends of gated branches.
With the grade's grid, 823 of the "other" buffers stood at the power
snapshot registers, whose clock gate drives 768 flops through three
levels, while each power word's gate drives 96 through two, so the
snapshot registers were clocked about 30 ps after the power accumulators
that they copy. Moving the ADC capture registers later as well was tried
and dropped: it moves their misses to the alignment registers behind them.

The grade's step after the tree (``flow/mec_top_1200/post_cts.tcl``)
therefore gives one more buffer, of the leaf's own size, to each leaf that
clocks only DDC output registers (292 of 464 on 15 leaves) or only power
accumulators (1,536 on 98 leaves). The accumulators' loop has both ends on
the same leaves, and their other paths have hundreds of ps of setup to
spare. 1,652 hold buffers remain, under the grade's limit of 2,000.

============================ =================== ===================
top                          first routed top    grade top
============================ =================== ===================
setup at SS                  +51.9 ps            +78.9 ps
hold at FF                   +2.7 ps             +3.1 ps
drop, VDD and VSS            1.74%, 1.81%        0.87%, 0.85%
hold buffers                 2,304               1,652
clock skew                   34.4 ps             52.4 ps
port register skew           21.6 ps             25.1 ps (limit 41.65)
clock slew at TT             22.8 ps             28.4 ps
SLVT share                   --                  3.2%
============================ =================== ===================

The first top's drop is that of the partial run, at an SRAM, and the grade
top's that of the full run, at a tile.

Hold stays thin at the top, +3.1 ps at FF alone and +2.4 ps flat with the
flow's parasitics, on scan hops between neighbouring flops. The flow
repairs to a margin of 5 ps, as in 1.0.

The ``HOLD`` clock gate of release 1.1 is part of the netlist from
synthesis on, so the tree is built with it and needs no step of its own.
Figures here were read on the work build; the release's figures come from
the clean sign-off run (run record *Release 2.0*).
