Worst paths
===========

The ten worst setup paths at SS and hold paths at FF of each level and of
the block flat, in functional mode, from ``make worst-paths``
(``tests/worst_paths.tcl``) on the layouts of the clean sign-off run (run
record *Clean sign-off run*, commit ``2c7e806``), with sign-off's parasitics. *Cells* counts
the cells on the data path, *cell* and *wire* split its delay in ps, and
*skew* is the capture clock's arrival less the launch clock's where both
ends are registers. Every path through an SRAM rests on its typical-only
view and is an estimate.

Tile
----

Setup at SS::

  slack  startpoint -> endpoint                                          cells  cell   wire  skew
  79.5   ...slots[1].correlation.regressor_q[1] -> ...product_q[15]        25  751.1   2.8   0.3
  80.0   phases[3].slots[2] regressor_q[1] -> product_q[15]                23  747.2   2.4   1.3
  81.1   phases[0].slots[1] regressor_q[1] -> product_q[15]                25  753.6   2.4   0.1
  81.1   phases[2].slots[2] regressor_q[1] -> product_q[15]                25  752.5   2.6   0.8
  82.1   phases[2].slots[0].restart_q[0] -> total_q[23]                    22  769.2   2.2  -1.5
  82.1   phases[1].slots[3] regressor_q[1] -> product_q[15]                21  743.2   2.2   1.0
  82.6   phases[1].slots[0] regressor_q[1] -> product_q[15]                23  743.7   2.5   0.4
  83.9   phases[1].slots[1].restart_q[0] -> total_q[23]                    22  769.5   2.8   1.3
  84.1   phases[2].slots[1] regressor_q[1] -> product_q[15]                22  745.8   2.6  -0.2
  84.8   phases[3].slots[1] regressor_q[1] -> product_q[15]                25  747.4   2.5   0.4

All ten are in the estimator: the 8 by 9 bit correlation product and the
24-bit block accumulator with its restart. Logic depth limits them (21 to
25 cells, 750 to 770 ps of cells), not wire or skew. The correction
datapath, which the fixed latency binds, comes after them.

Hold at FF: the worst is +9.3 ps, a scan hop inside the estimator
(``product_q[4]`` to ``product_q[5]``, no cell between), then scan hops
and the inputs ``smp_data`` into the tap copy registers at +9.5 to +9.6
ps. The hops are limited by the flop's clock-to-output against the 8 ps
uncertainty and its hold time, the inputs by the port budget of zero from
the mean clock arrival.

Top
---

Setup at SS::

  slack  startpoint -> endpoint                                          cells  cell   wire  skew
  158.3  u_update.coef_current[0] -> coef_data_launch[7]                   21  675.5   2.4  -2.2
  163.0  u_update.step_base[16] -> coef_data_launch[20]                    22  686.5   3.2   2.6
  163.3  u_update.step_base[16] -> coef_data_launch[21]                    22  686.4   3.2   3.0
  163.4  u_update.step_base[16] -> coef_data_launch[12]                    22  686.5   3.1   2.9
  163.7  u_update.step_base[16] -> coef_data_launch[18]                    22  686.0   3.2   2.9
  165.1  u_update.coef_current[0] -> write_data[26]                        21  669.1   2.7  -2.2
  165.6  u_update.step_base[16] -> coef_data_launch[14]                    22  682.2   2.4  -2.4
  165.8  u_update.coef_current[0] -> write_data[38]                        21  668.6   2.8  -2.2
  165.9  u_update.coef_current[0] -> write_data[14]                        21  668.5   2.7  -2.2
  166.1  u_update.coef_current[0] -> write_data[43]                        21  668.5   2.4  -2.2

All ten are in the update engine's coefficient step: the rounded, shifted
and saturated step added to the current coefficient (``step_base`` and
``coef_current`` into the launch and write registers). Logic depth limits
them (21 and 22 cells, 670 to 690 ps of cells).

Hold at FF::

  slack  startpoint -> endpoint                                          cells  cell   wire  skew
  4.1    u_acc.g_group[0].write_value[28] -> upper[5] (SI)                  0    0.0   0.1   3.3
  4.5    u_acc.g_group[0].write_value[16] -> ...g_word[7].power_value[16]   1   10.5   1.3  11.8
  4.6    ...g_word[11].power_value[24] -> ...g_word[7].power_value[31] (SI)  0    0.0   0.2   3.4
  4.7    u_acc.g_group[0].write_value[1] -> ...g_word[7].power_value[1]     1    8.3   0.2  10.4
  4.7    u_acc.g_group[0].write_value[47] -> upper[0] (SI)                  0    0.0   0.1   5.2
  4.8    u_acc.g_group[0].write_value[18] -> ...g_word[5].power_value[18]   1    8.5   0.4   7.4
  4.8    u_acc.g_group[0].write_value[15] -> ...g_word[5].power_value[15]   1    9.4   0.5   8.6
  5.0    u_acc.g_group[0].write_value[6] -> ...g_word[4].power_value[6]     1    9.0   1.0   9.8
  5.2    ahb_hwdata[4] -> u_ahb.payload_wdata[4]                            2   23.8   0.2    --
  5.2    u_acc.g_group[0].write_value[15] -> ...g_word[4].power_value[15]   1    9.4   0.5   9.3

These are the ends that the hold repair left just above its 5 ps margin
at global routing: copy registers of group 0's accumulators, whose clocks
part high in the tree and come 7 to 12 ps later than their source's, scan
hops between leaves, and the AHB inputs, which have a budget of zero from
the mean ``hclk`` arrival. No SRAM input is among them since the macros'
clock comes ahead of their flops.

Flat
----

Flat timing gives the tile's setup paths again, in each copy (+79.5 ps in
all eight, then +80.0 ps), so the hierarchy adds nothing to setup. Its ten
worst hold paths are the top's own ten above, at the same slack; the
tiles' worst hold inside the block is the tile's +9.3 ps. The worst, +4.1
ps on a scan hop into ``u_acc.g_group[0].upper[5]``, is limited by the
repair's 5 ps margin at global routing less what extraction took back. The
inputs that flat timing reads 8.8 ps earlier (run record *Top hold repair*,
attempt 5), among them ``scan_in`` into ``u_tile0``, which was the worst
end of the whole sign-off runs at +3.5 ps, are no longer among the ten.

At a higher clock
-----------------

The tile's estimator binds first, about 8% of the period away. Its
correlations and block sums are not on the output path, so one more
register stage in the correlator (between the partial products and the
final add) or a carry-select accumulator would move them out of the way
without touching the 8-cycle latency. The correction datapath comes next,
and there the fixed latency leaves only the split of stages 4 to 6 and the
SLVT share (2.7% of the tile's cells now) to trade. At the top, the
coefficient step has about 160 ps left and would take its saturation into
the next register, and the 32-bit snapshot counter and 48-bit additions
behind it would be split into carry halves. Hold would then need the same
treatment as now, at a tree that a shorter period would make relatively
deeper.

Release 2.0
-----------

The same report of the 1.2 GHz grade at 0.833 ns (``make
grade-worst-paths``), with sign-off's parasitics of each level, on the
work build, whose routed DEFs and netlists the clean sign-off run of
commit ``607105e`` rebuilt byte for byte.

Tile, setup at SS::

  slack  startpoint -> endpoint                                          cells  cell   wire  skew
  22.7   phases[3].slots[2].restart_q[0] -> total_q[23]                    22  662.9   2.5   2.7
  24.6   phases[1].slots[4].restart_q[0] -> total_q[22]                    24  668.7   3.2  -0.8
  24.8   phases[2].slots[4].restart_q[0] -> total_q[22]                    24  677.9   3.5   0.3
  25.2   phases[2].slots[1].restart_q[0] -> total_q[23]                    22  674.1   2.8  -0.1
  25.7   phases[3].slots[0] regressor_q[1] -> product_q[15]                20  647.6   2.2   0.4
  27.5   phases[2].slots[1].restart_q[0] -> total_q[22]                    21  658.7   2.7   3.8
  27.7   phases[1].slots[1].restart_q[0] -> total_q[23]                    24  669.5   2.9  -0.9
  27.9   phases[0].slots[1] regressor_q[1] -> product_q[15]                22  643.6   2.8   2.2
  28.4   phases[2].slots[2] regressor_q[1] -> product_q[15]                20  642.9   2.3   5.7
  29.1   phases[3].slots[3].restart_q[0] -> total_q[23]                    21  668.7   3.2   1.4

The same two estimator paths bind as at 1.0 ns, now with 640 to 680 ps of
cells where 1.0 had 745 to 770 with about as many cells: the product and
the block accumulator, mapped for 0.833 ns with SLVT on these cones. The
correction datapath, stage 5 included, is not among the ten.

Tile, hold at FF: +8.8 ps, the input ``smp_data[11]`` into a tap copy
register, then such inputs and scan hops at +9.1 to +9.5 ps, as at 1.0 ns.

Top, setup at SS: +77.4 ps on the last DDC register's scan output, then
the accumulator's 48-bit addition (+77.8 ps) and the 32-bit snapshot
counter (+78.9 ps), then DDC outputs at about +82 ps. The update engine's
coefficient step, the worst at 1.0 ns, is not among the ten.

Top, hold at FF::

  slack  startpoint -> endpoint                                          cells  cell   wire  skew
  3.1    u_acc.g_group[1].previous[22] -> write_value[23] (SI)              0    0.0   0.1  -1.2
  3.4    u_acc.g_group[0].previous[39] -> upper[15]                         1    4.9   0.2   4.2
  3.9    u_update.coef_current[20] -> ...g_key[10].value[10] (SI)           0    0.0   0.1   2.3
  3.9    u_outstage.ddc_data[39] -> ddc_data[56] (SI)                       0    0.0   0.7   9.4
  4.2    ahb_hwdata[14] -> u_ahb.payload_wdata[14]                          2   22.4   0.2    --
  4.3    u_update.write_data[66] -> write_data[82] (SI)                     0    0.0   0.1   1.2
  4.3    u_acc.g_group[1].write_value[15] -> ...g_word[0].power_value[15]   1    7.3   0.5  15.4
  4.6    u_update.coef_data[11] -> ...g_key[0].value[5] (SI)                0    0.0   0.1   2.4
  4.7    ...g_word[2].power_value[1] -> ...g_word[4].power_value[1] (SI)    0    0.0   0.2  -1.0
  4.7    ...g_word[15].power_value[40] -> ...g_word[14].power_value[40] (SI) 0    0.0   0.1   3.5

As at 1.0 ns, these are ends that the repair left just above its 5 ps
margin, less what extraction took back: scan hops, copies into the
accumulators and the AHB inputs.

Flat: setup gives the tile's worst path in all eight copies (+22.7 ps),
so the hierarchy adds nothing to setup, and hold gives the top's ten at
the same slack, +3.1 ps the worst.
