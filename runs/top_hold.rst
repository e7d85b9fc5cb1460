Top hold repair
===============

The routed top of the whole sign-off runs carried 9,480 hold buffers, 29%
of its placed cells, against 482 in the tile for 3,218 flops. This record
finds the cause of each class of repaired end from the paths, and the
script changes that took the count to 1,271 with sign-off hold still met.
The RTL did not change.

Paths before repair
-------------------

The tables come from ``make top-hold-paths`` (``tests/hold_paths.tcl``) on
the tree step's database with its hold repair left out, which needed a
temporary edit of the tree step's hook that was not committed. They hold
every end under the 10 ps repair margin at FF with placement parasitics.
Times are in ps. *Skew* is the capture clock's nominal arrival less the
launch clock's, *derate* the cost of the 5% early and late derates on the
clock paths after the credit for their common part, *credit* that credit,
*launch* the time from the launch clock pin to the end (clock-to-output
and wire), and *apart* the levels of the tree that the two clock paths do
not share. The hold check asks the 8 ps uncertainty and the flop's own
hold time (about 5 ps for ``SI`` and ``D``) on top of skew and derate, and
the repair asked 10 ps more.

Scripts of the whole sign-off runs:

======================== ===== ===== ======= ======= ===== ====== ====== ====== =====
class                    ends  < 0   slack   worst   skew  derate credit launch apart
======================== ===== ===== ======= ======= ===== ====== ====== ====== =====
register to ``SI``       2,843 833   +6.1    -27.8   +0.5  13.0   18.7   30.7   5
port to ``D``            420   393   -32.1   -52.0   --    --     --     --     --
register to SRAM input   244   233   -24.4   -46.7   +25.7 12.1   21.1   67.2   4
register to ``D``        160   2     +8.5    -21.4   -2.8  19.1   11.5   38.6   7
port to tile input       13    4     +7.0    -8.1    --    --     --     --     --
port to ``SI``           7     7     -43.8   -47.0   --    --     --     --     --
======================== ===== ===== ======= ======= ===== ====== ====== ====== =====

With the chains taken by clock leaf and the SRAMs clocked ahead (attempts
1 and 2 below), on the same placement:

======================== ===== ===== ======= ======= ===== ====== ====== ====== =====
class                    ends  < 0   slack   worst   skew  derate credit launch apart
======================== ===== ===== ======= ======= ===== ====== ====== ====== =====
port to ``D``            420   393   -32.0   -51.9   --    --     --     --     --
register to ``SI``       390   140   +4.8    -25.8   +1.2  13.0   18.7   31.8   5
register to ``D``        124   5     +8.8    -18.9   +3.5  16.8   11.6   40.2   7
register to SRAM input   40    1     +8.0    -2.9    -18.5 12.9   15.8   61.4   6
port to tile input       13    4     +7.0    -8.0    --    --     --     --     --
port to ``SI``           7     7     -43.6   -46.9   --    --     --     --     --
======================== ===== ===== ======= ======= ===== ====== ====== ====== =====

Samples, one line per end (common point arrival at FF, levels of the
launch and capture paths below it)::

  scan hop  u_acc...g_word[15].power_value -> ...g_word[8].power_value[26]/SI
            slack -2.8, common at 94.6 ps, 6 and 6 levels apart,
            derate 16.3, clock-to-output and wire 33.2, skew +5.0
  scan hop  u_acc...g_word[1].power_value -> ...g_word[0].power_value[4]/SI
            slack -5.3, common at 62.1 ps, 7 and 7 levels apart,
            derate 19.9, clock-to-output and wire 31.8, skew +2.4
  D pin     u_acc.g_group[1].lower[17] -> u_acc.g_group[1].write_value[17]/D
            slack +8.3, common at 126.7 ps, 4 and 4 levels apart,
            derate 10.4, clock-to-output and wire 39.7, skew +6.8
  SRAM pin  u_acc.snapshot_write_enable -> u_bank_b_snapshot.u_macro/wen_in
            slack -27.8, common at 148.2 ps, 3 and 3 levels apart,
            derate 9.2, clock-to-output and wire 66.2, skew +26.7
  SRAM pin  u_acc.g_group[0].write_value[22] -> u_bank_a_active.u_macro/wdata_in[22]
            slack -25.3, common at 94.6 ps, 6 and 6 levels apart,
            derate 15.7, clock-to-output and wire 79.1, skew +30.7

Causes by class:

- Scan hops. The chains were stitched by location before the tree stood.
  No end under the margin had its two flops on one leaf buffer, and the two
  clock paths parted five levels above the flops, about 110 ps from the
  root at FF. The derates there cost 13 ps, and with the 8 ps uncertainty,
  5 ps of hold time and the 10 ps margin the check asked 36 ps against a
  clock-to-output of 31 ps. A hop inside one leaf shares all but the leaf
  wire and costs under 2 ps of derate. The margin alone made 2,010 of
  the 2,843 scan ends repairs, since they met hold without it, and 205
  further ends of the other classes likewise.
- SRAM inputs. The SRAMs were clocked by their own buffer at the depth of
  the flops, but the buffer's two large clock pins made them about 26 ps
  later than the flops that drive them, and the macro asks about 50 ps of
  hold at FF with its 10% derate.
- ADC inputs (port to ``D``). The inputs have a hold budget of zero from
  the mean clock arrival, and a port's reference path has no common part
  with the capture register's, so the derates on both (about 20 ps at FF)
  and the uncertainty and hold time are uncovered. The capture registers
  also stood about 26 ps behind the mean at FF.
- Register to ``D``. Short paths between flops on different branches (the
  accumulators' copy registers); most met hold and were padded only for
  the margin.

Where the buffers went
----------------------

``make top-hold-buffers`` (``tests/hold_buffers.tcl``) classes every hold
buffer by the pin that its chain ends on, through further hold buffers and
the plain buffers behind them.

============================== ============ ============
chain ends on                  before       after
============================== ============ ============
scan input (``SI``)            3,876        236
flop ``D``, ADC capture        1,838        793
flop ``D``, other              1,182        176
SRAM input                     560          0
output port (scan out)         824          55
tile input                     2            3
several kinds                  1,187        5
other                          11           3
total                          9,480        1,271
============================== ============ ============

The repair that the flow calls also went on padding ends that met the
margin. At global routing, before the repair hook of attempt 4 below, it
inserted 1,738 buffers for 68 ends that missed, and the worst end stood at +6.7 ps from
its fourth pass on.

Fixes and attempts
------------------

Each attempt was judged at the tree step without repair and then through
routing, in a clone of the repository. Hold figures at FF, sign-off's where
marked.

1. Chains reordered by clock leaf after the tree (``flow/mec_top/scan_order.tcl``).
   Each chain keeps its flops, its first flop and its last flop, so the
   chain count, lengths and the rule that no chain ends on a synchronizer's
   first stage stay. Hops between leaf nets fell from 4,369 to 803, and
   scan ends under the margin from 2,843 to 390.
2. SRAM clocks taken from higher up the tree (``flow/mec_top/post_cts.tcl``,
   ``SRAM_CLOCK_LEAD`` = 110 ps at SS ahead of the nearest leaf buffer's
   input). The first try hung the SRAM buffers on a net three or four levels
   up and lost about 20 ps of balance on every branch below that net (278
   copy-register ends under the margin, from 110). A tap buffer beside the
   driver of that net now takes the branch, so its wire stays off the
   tree's own net. Setup into and out of the macros had over 500 ps of
   slack at placement. SRAM ends under the margin fell from 244 to 40, the
   worst from -46.7 to -2.9 ps.
3. ADC capture registers on early branches, 30 ps ahead of the mean at SS.
   Taken back: the ADC ends met, but the capture registers then launched
   early into the alignment registers, and 363 of those hops missed by up
   to 35 ps. The port's cost is a property of its zero hold budget with
   derates on a 200 ps tree, and the capture register's clock would have to
   stand beyond the 50 ps that sign-off allows port registers off the mean.
   These ends keep their buffers, two to three each.
4. The platform's hold buffers (``HB1xp67`` to ``HB4xp67``), which the
   pattern that bars its weak cells also bars, freed for the repair after
   the tree alone (freed for every step, placement's repair took them as
   slew buffers). The repair after the tree and at global routing mends
   only the ends that miss (``flow/mec_top/repair.tcl``), with a margin of
   5 ps. The margin is taken from the same run: between the global-route
   estimate and the flow's extracted final layout, hold slack at 12,090 ends
   moved by a median of +0.1 ps, by -3.8 ps at the first percentile and by
   -2.7 ps at worst among ends within 15 ps of the margin.

5. Flat hold. With attempts 1, 2 and 4 the top alone met hold at sign-off
   (+3.7 ps), but flat timing read +0.8 ps at FF on ``scan_in[37]`` into the
   first flop of its chain, and a margin of 8 ps in place of 5 did not help
   (-0.2 ps on the same end, 1,579 buffers). Flat timing counts the port
   budgets from the mean clock arrival over every register, the tiles'
   included, which stood at 173.3 ps at FF against 182.1 ps over the top's
   own registers, so every ``clk`` input lost 8.8 ps of hold there. The
   flow's branch of the top's constraints now asks 9 ps more hold of the
   ``clk`` inputs; sign-off's modes keep the budget of zero. Flat hold rose
   to +4.0 ps in both modes, with 1,474 hold buffers.

6. SRAM clock buffer. The project's clock tree check (``make check-top``)
   read a 150 ps edge at SS on the SRAMs' clock pins (two pins of 25 fF
   each), driven by a buffer of the leaf's size; the whole sign-off runs
   had the same. The platform's largest tree buffer (``BUFx12f``) takes the
   edge to 58 ps, the macros' clock comes earlier, and the hold buffers fell
   from 1,474 to 1,271.

================================= ======= ======= ========= ======== ======== ========
figure                            whole   1 and 2 3 (taken  1, 2, 4  1 to 5   1 to 6,
                                  runs            back)                       clean
================================= ======= ======= ========= ======== ======== ========
ends under 10 ps at the tree      3,687   994     1,397     994      --       --
hold buffers, routed              9,480   5,192   not       1,351    1,474    1,271
                                                  routed
hold at FF, sign-off (ps)         +5.5    --      --        +4.0     +3.6     +4.1
hold at FF, flat (ps)             +3.5    --      --        +0.8     +3.6     +4.1
setup at SS, sign-off (ps)        +138.1  --      --        +140.4   +210.8   +158.8
placed cell area (um2)            4,930   --      --        --       4,270    4,252
================================= ======= ======= ========= ======== ======== ========

The whole runs are those of the record *Whole sign-off runs*. The fourth
column's sign-off figures come from ``signoff run signoff/mec_top.toml
--only slack,electrical,clocks`` on that layout, and its flat hold from the
flow's own parasitics. The fifth column is the second clean run and the
last the fourth, both in the record *Clean sign-off run*.

What limits the rest
--------------------

- 793 buffers on the 392 ADC inputs, for the reason under attempt 3.
- 236 on scan hops between leaves: 803 hops still cross leaves, since a
  chain crosses many leaf groups along its stripe.
- 176 on short register-to-register paths whose clock paths part high in a
  tree about 200 ps deep at FF.

The count is 1,271 against the target of about one buffer for four of the
top's 7,539 registers (under 2,000), and against 482 in the tile.
