Top clock tree
==============

The top was taken from synthesis through placement and the clock tree
(``make top-place top-cts``) on the tile's views from its routed layout. The
top's own ``clk`` flops stand in eight chains of 930 to 932 flops and the
``hclk`` flops in one of 85, and every flop drives at most 19 data or enable
pins (``u_acc.sweep_data[35]``). At placement, with ideal clocks, the worst
setup slack at SS was +121.8 ps. Slack below is at SS for setup and at FF for
hold, with placement parasitics.

The tree
--------

The tree builder counts each tile's ``clk`` pin as a sink with the
insertion delay of the tile's view. It reached the tile pins at 193 to
205 ps and the top's own registers at 330 to 349 ps (a few at up to 418 ps),
so the tiles' registers, 130 to 160 ps behind their pin, line up with the
strips' registers::

  [INFO CTS-0901]  Latency 183.6 - 333.9 ps, skew 150.3 ps, largest slew at a register 39.7 ps
  341.71 source latency u_feeder.smp_data[271]$_DFF_P_/CLK ^
 -169.01 target latency u_tile5/clk ^

The SRAMs' clock pins were taken off the net before the tree was built and
joined afterwards to the leaf net whose buffer stood nearest. Bank A's
macros were then clocked at 368 ps and bank B's at 421 ps, behind the flops
around them, because their leaf nets were among the latest of the block.

Scan enable into the AHB slave
------------------------------

After the tree, the only setup misses were paths from ``scan_en`` into the
``SE`` pins of the AHB slave's ``hclk`` flops::

  worst slack max -42.61
  tns max -3246.53
  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_ahb.ahb_hrdata[28]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by hclk)
  Path Group: path delay

In the flow the constraints leave ``scan_en`` free and give its paths ten
``clk`` cycles by a multicycle path. On the way to the ``hclk`` flops the
one-period bound on the ``clk`` to ``hclk`` crossings took precedence, and
once the input delay counted from the tree's mean arrival (about 340 ps),
the 280 um from the pin to the slave no longer fitted. The flow's branch of
the constraints now bounds ``scan_en`` to the ``hclk`` flops at ten ``clk``
periods as well. Sign-off holds ``scan_en`` by case analysis in both modes
and never reads that branch.

Hold
----

Hold was repaired at both corners with a margin of 10 ps. It took 4,383
buffers at the tree step, the most that one repair adds, and left the worst
end at +2.0 ps. Most of the ends were scan hops (``QN`` to ``SI`` with no
logic) and short register-to-register paths between flops on different
branches of a tree about 180 ps deep at FF, where the derates of 5% on the
branches that are not shared cost more than the flop's clock-to-output. The
repair at global routing added about as many again, so the routed top holds
9,184 hold buffers. About 3,500 of them end at ``SI`` pins and about 3,500
at ``D`` pins.

============================== ============== ============== ==============
figure                         placement      tree, first    tree, scan_en
                                                             bounded
============================== ============== ============== ==============
worst setup slack, SS          +121.8 ps      -42.6 ps       +107.9 ps
worst setup slack, ``clk``     +121.8 ps      +134.0 ps      +107.9 ps
total negative slack           0              -3,246.5 ps    0
worst hold slack, FF           ideal clocks   +2.0 ps        +3.3 ps
hold buffers                   0              4,383          4,386
tree latency, SS               ideal          184 to 334 ps  175 to 327 ps
============================== ============== ============== ==============

The last column is the tree of the routed run, whose record is *Top
routing*.

Not checked
-----------

Flat timing through the tiles was not run. The hold at the tile pins relies
on the insertion delay and hold arcs of the tile's views.
