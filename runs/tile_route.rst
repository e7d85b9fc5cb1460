Tile routing and sign-off
=========================

The tile was taken from global routing through detailed routing, filler
cells, extraction and the GDS merge (``make tile-route tile-final``), and
sign-off's logic, timing, layout and deck checks were run on the result.
The first routed layout met timing and passed every check that could run,
but the flow's own drop analysis read 1.6% against the tile's share of
1.0%. The power grid was made denser, and the tile was routed again from
its floorplan with nothing else changed.

Results
-------

The slack and rule figures are sign-off's, with extracted parasitics,
except the router's own estimate at global routing. The drop at TT is an estimate made on the routed tile with the solver and a
switching activity of 0.3 on the inputs, since sign-off's own power and
drop checks could not run (see below).

====================================== ============= ============= =========
figure                                 first grid    dense grid    limit
====================================== ============= ============= =========
setup slack, global route estimate     +66.5 ps      +68.2 ps
worst setup slack, SS                  +76.5 ps      +79.8 ps      0
total negative slack                   0             0             0
worst hold slack, FF                   +8.5 ps       +9.4 ps       0
global route overflow                  0             0             0
router violations, first and last pass 1,142 and 0   1,174 and 0   0
DRC markers judged                     0             0             0
DRC markers in stock rules             15,625        36,116
wire length                            61,379 um     61,788 um
cell area                              2,692.7 um2   2,691.5 um2
utilization                            60.9%         60.9%
static drop, flow, SS, 41.6 mW         1.54%, 1.61%  0.70%, 0.58%  1.0%
static drop, estimate, TT, 61 mW       1.65%, 1.67%  0.62%, 0.59%  1.0%
====================================== ============= ============= =========

Drops are given for VDD, then VSS. The worst setup path is still the
estimator's product, now in another slot::

  setup/func/SS 0.079785 ns, estimator.phases[1].slots[1].correlation.regressor_q[1]
    to estimator.phases[1].slots[1].correlation.product_q[15]
  hold/func/FF 0.009359 ns, estimator.phases[3].slots[0].correlation.product_q[4]
    to estimator.phases[3].slots[0].correlation.product_q[5]/SI

The tree has a latency of 144 to 158 ps and a skew of 14 ps. Hold repair
added 361 buffers at the clock tree step and 121 at global routing.
Detailed routing converged in six passes and took under three seconds, and
the whole flow from synthesis to GDS about a minute.

Static drop
-----------

The first grid had VDD and VSS straps 2.16 um apart on M5 and M6, each net
at a pitch of 4.32 um. Each rail reaches M5 through a stack of three, two
and two cuts where it crosses a strap of its own net, once every 4.32 um of
row, and these stacks and the thin M5 straps carried most of the drop. The
worst cells stood in the south half of the tile (about x = 41 um,
y = 20 um), and the mean drop over all cells was about a quarter of the
worst.

Rebuilding the grid on the routed tile, with the same cells and power,
gave these drops at TT and 61 mW:

============================================== ============
grid                                           VDD, VSS
============================================== ============
first grid                                     1.65%, 1.67%
M6 at half pitch                               1.51%, 1.45%
M5 straps 0.216 um wide                        1.33%, 1.32%
M5 at half pitch                               1.00%, 1.03%
M5 and M6 at half pitch                        0.85%, 0.91%
M5 0.216 um wide, M5 and M6 at half pitch      0.64%, 0.71%
============================================== ============

The last was taken. The straps of the two nets now alternate every
1.08 um on M5 and on M6, and the M6 straps remain the supply pins. The
denser straps took about 15% of the global router's resources (558,903 to
477,676), and its usage rose from 20.1% to 23.5%. Detailed routing needed no more
passes, and the setup slack moved by 3 ps.

Sign-off
--------

``signoff run signoff/mec_tile.toml --only logic,timing,layout,decks``
passed 18 checks on the dense grid: size, equiv, rtl, structure,
crossings, placement, grid, routing, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. Frozen, macros and
antenna had nothing to judge. Power and ir could not run::

  OPEN  power        0 of 1 items passed, 44 s
          error run: the bench does not build: %Error: tb/mec_tb.sv:92:3:
          Reference to 'mec_model' before declaration
  SIGNOFF PARTIAL mec_tile (not signed off): 18 passed; open: power, ir

The bench instantiates the tile's final netlist in the top. In the first
runs the top's RTL set ``TAPS`` on every tile instance, which the netlist
has no parameter for. With that removed, the bench stops at its package,
which the tile's bench files do not list. Both items stand in
``signoff/pending`` with the estimates above.

Views for the top
-----------------

The timing views and the abstract are written from the routed tile
(``6_final``) with its extracted parasitics, one corner a session, from
the constraints without port drivers. The views from the clock tree step,
with the clock port's driver counted in, gave 243 ps for the first arc
below.

=============================================== ========= =========
arc                                             SS        FF
=============================================== ========= =========
``clk`` to ``out_data[0]``, rising, least load  218 ps    124 ps
setup of ``smp_data[0]``                        12 ps     -4 ps
hold of ``smp_data[0]``                         37 ps     31 ps
=============================================== ========= =========

The abstract has the signal pins on M5 at the south and north edges, the
supply pins on M6, and obstructions over the whole die on M1 to M6. In a
small trial design with one tile, the router reached four of its M5 pins
and its clock pin through these obstructions with no violation.

Not checked
-----------

The function checks were not run, since they need the whole bench. The
DRC deck ran on 36 of the die's 50 windows. The drawn metal covers every
pin shape in the GDS (166 on M5, 88 on M6), so no pin shapes were copied.
The flop fanout and the SLVT share were read from the routed database by
a query outside the project's checks: a flop drives at most 18 loads
(``taps[3].phases[3].copy_q[0]``, limit 20), and 438 of 16,456 cells
(2.7%) are SLVT.
